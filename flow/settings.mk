# ============================================================================
# settings.mk - implementation flow settings by stage
# ============================================================================

export DESIGN        = maglic_prf
export FLOW_THREADS ?= 6

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------

# The 133 MHz grade. GRADE=150 reads flow/settings_150.mk after this file,
# which names the other grade's level, design description and core period
# and the settings by stage that differ.
export LEVEL         = maglic_prf
export DESIGN_JSON   = design.json
export CORE_PERIOD   = 7.5

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

# The technology and cell views are the flow platform's copies of the kit's,
# which sign-off reads too: the kit's own technology LEF names via rules
# that sign-off's copy lacks, so a DEF made with it cannot be read there.
export KIT_REF       = $(PDK_ROOT)/ihp-sg13g2/libs.ref
export PLATFORM_DIR  = $(FLOW_HOME)/platforms/ihp-sg13g2
export TECH_LEF      = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export CELL_LEF      = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export SRAM_LEF      = $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
export CELL_LIB_SLOW = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export SRAM_LIB_SLOW = $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
export CELL_LIB_TYP  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export SRAM_LIB_TYP  = $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
# The SRAM has no view at -40 C: its -55 C view stands in at the fast corner
export CELL_LIB_FAST = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export SRAM_LIB_FAST = $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
export SRAM_MASTER   = RM_IHPSG13_1P_256x32_c2_bm_bist
export LAYER_RC      = $(PLATFORM_DIR)/setRC.tcl

# Each corner's parasitic model is the sign-off's: the kit's extraction at
# nominal with capacitance scaled by the corner's factor and resistance
# unscaled (specification, section 14.1). The estimates of every layout
# stage take the platform's layer values so scaled.
export CAP_FACTOR_slow = 1.12
export CAP_FACTOR_typ  = 1
export CAP_FACTOR_fast = 0.88

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

export SDC_FUNC       = constraints/maglic_prf_func.sdc
export SDC_SOURCE_DIR = /opt/signoff

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Scan flops are kept out so that every register maps to a plain flop, which
# the scan swap replaces one for one. The kit's only flop with a set pin is a
# scan flop that its library bars, so a register that resets to 1 is built
# as a clear flop holding the complement. Delay cells are left for hold repair.
# Units that keep their borders, proved one by one
export SYNTH_UNITS    = prf_ingress prf_bank prf_select prf_lane prf_array_ctrl prf_zoom \
                        prf_fit prf_format prf_regs

export SYNTH_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate* \
                        sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export PLACE_SITE         = CoreSite
# The L of the CFAR chip: a square with its northeast quadrant removed, the
# banks in one column in each arm. The derivative sets its own shape.
export OUTLINE_SHAPE      = L
export TARGET_UTIL        = 0.53
# The specification's window of 53% +- 0.7% of the free area. With the
# outline frozen, the floorplan holds the projected figure to it.
export UTIL_TOLERANCE     = 0.007
export MACRO_HALO         = 5.0
# Core margins are whole sites in x and whole rows in y
export CORE_MARGIN_X      = 3.84
export CORE_MARGIN_Y      = 3.78

# Area growth from the scan netlist to the routed block (clock tree, scan_en
# tree, repair buffers, resizing and the spare pools), as measured on the
# gated RTL's trial (runs, r25): 646,033 um2 routed, spares included, over
# 570,917 um2 synthesized with scan flops. Run r11, before the spare pools,
# had 1.118. The scan swap itself is counted exactly.
export AREA_GROWTH        = 1.132

# Part of that growth still to come after placement (clock tree, hold
# buffers, repair on routed wires), by which the floorplan check projects the
# placed logic to the routed one; spare cells do not grow. Measured on the
# base of run r30 under the corner model and the derived margins: 607,053
# um2 of placed logic and 638,660 um2 routed (1.052). Run r26 had 1.058 with
# nominal capacitance and a setup margin of 0.4 ns.
export GROWTH_AFTER_PLACE = 1.052

# Share of the Metal3 and Metal5 tracks across a channel that the nets
# leaving the channel may take; the rest serves the channel's own cells.
export CHANNEL_TRACK_USE  = 0.5
# Nets that pass through a channel without a pin in it: none where every
# channel opens at one end only
export CHANNEL_PASS_NETS  = 0
# Cell density in the channels. At 0.45 (64.26 um) the mouth of each channel
# overflowed by one or two tracks once the tree and hold cells were in; 0.40
# gives 71.82 um and S stays 1,518.72 um (runs, r09).
export CHANNEL_DENSITY    = 0.40

# The die, rows, banks and pins as frozen with the RTL, which every grade's
# floorplan takes
export FROZEN_OUTLINE     = flow/frozen_outline.txt

# Pin layers and the snapshot pins' reach from the notch's inner corner, as
# the floorplan check holds them. The frozen pins stand eight vertical
# tracks (3.84 um) apart.
export PIN_LAYER_HOR      = Metal3
export PIN_LAYER_VER      = Metal4
export SNAP_PIN_REACH     = 200

# The floorplan check's deliberately broken layout of this shape
export FLOORPLAN_BROKEN   = tests/cases/floorplan_broken.def

# Scan twins, swapped right after the floorplan
export SCAN_SWAP          = sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2 \
                            sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2
export SCAN_READY         = sg13g2_sdfbbp_1

# Tracks on the cells' grid: 0.48 um in x and 0.42 um in y on Metal1 to Metal5
export TRACK_PITCH_X      = 0.48
export TRACK_PITCH_Y      = 0.42

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# The rails' drop between straps is far below 1.5% at any pitch that keeps
# two straps of each net over every bank, so the pitch follows the banks.
export RAIL_WIDTH         = 0.44
export STRAP_TM1_WIDTH    = 2.2
export STRAP_TM1_PITCH    = 151.2
export STRAP_TM1_OFFSET   = 20.0
export STRAP_M5_WIDTH     = 2.0
export STRAP_M5_PITCH     = 20.0
export STRAP_M5_OFFSET    = 4.0

# The chip's grid, which the block assumes: TopMetal2 stripes east-west,
# 10 um wide, VDD and VSS alternating 50.4 um apart, each net every 100.8 um
# from the block's origin. TopVia2 joins them to the TopMetal1 straps where
# a stripe crosses a strap of its own net, and only there is the block fed.
export CHIP_TM2_WIDTH      = 10.0
export CHIP_TM2_PITCH      = 100.8
export CHIP_TM2_VDD_OFFSET = 25.2
export CHIP_TM2_VSS_OFFSET = 75.6

# Feed points of the level's sign-off, written from its routed DEF
export SUPPLY_POINTS       = signoff/maglic_prf_supply.toml

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Uniform density of the placer. The cells placed freely (fitter, repair)
# share what the regions leave, and with the zoom's region 0.60 was under
# what that space needs (GPL-0302, runs, r25).
export PLACE_DENSITY      = 0.62
export INGRESS_DENSITY    = 0.45
# Cells added by repair and the tree stay out of the regions, which leave
# room between them in the L
export NEW_CELLS_JOIN_REGIONS = 0
# The zoom in a region of its own, south of lane 3 and the east column
export ZOOM_REGION        = 1
export CHANNEL_MOUTH_DEPTH   = 36.0
export CHANNEL_MOUTH_DENSITY = 0.30
# No strip kept free of cells in front of the mouths in this grade
export CHANNEL_MOUTH_KEEPOUT = 0
export SCAN_CHAINS_CORE   = 7
export SCAN_CHAINS_REG    = 1
export SCAN_BAND          = 40.0
export TIMING_DERATE      = 0.05
export SETUP_WNS_LIMIT    = -0.375
export PLACE_SEED         = 1
export REPAIR_SLEW_MARGIN = 30
export REPAIR_CAP_MARGIN  = 20
# Each switching port meets one of these first
export PORT_BUFFER        = sg13g2_buf_4

# Reset trees: 'repair' buffers the reset nets for fanout, slew and load
# alone; 'planned' builds trees of sized buffers by region, RESET_TREE_FANOUT
# loads a buffer and one size a level from buf_1 at the clear pins, which
# recovery leaves room for (specification, section 10.4)
export RESET_TREE         = repair
export RESET_TREE_FANOUT  = 8
export RESET_TREE_BUFFERS = sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16

# Spare cells: the pools of the late change and the general pattern
export SPARE_POOLS          = flow/spare_pools.txt
export SPARE_GRID_PITCH     = 250.0
export SPARE_GRID_CLEARANCE = 40.0
export SPARE_TIE_CELL       = sg13g2_tielo
export SPARE_TIE_LOADS      = 8

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Leaves of at most 6 sinks, two under the library's fanout limit of 8
export CTS_LEAF_SINKS    = 6
export CTS_LEAF_DIAMETER = 60
export CTS_BUFFERS       = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_ROOT_BUFFER   = sg13g2_buf_16
# No bound on skew: the builder may spend spread on paths
export CTS_MAX_SKEW      =
# Clock nets keep the default width and spacing: the channel mouths have no
# tracks to spare for wider rules
export CTS_NDR           = none
# The SRAM branch: two levels of strong buffers
export CTS_SRAM_BUFFER   = sg13g2_buf_16
# A buffer ahead of the branch's root in this grade: with the clock cells
# out of the rails fed from one side (CTS_FEED_REACH), the register leaves
# arrive about 30 ps later, and the lead read 1.163 to 1.205 ns against the
# window's 1.2 ns; with the buffer it reads 1.013 to 1.051 ns (run r46)
export CTS_SRAM_DELAY_CELL = sg13g2_buf_2
# The L's regions leave room between them, and its tree is built around them
export CTS_HIDE_REGIONS  = 0
# Buffers behind the leaves of the registers that drive the SRAM inputs,
# none in this grade
export CTS_SRAM_INPUT_STAGES = 0
export CTS_SRAM_INPUT_BUFFER = sg13g2_buf_4
# Clock slew at register pins at the slow corner; 0.272 ns there gave
# 189 ps at the typical corner, over sign-off's 150 ps (runs, r10). The
# corner model reads slow clock wires 7.5% slower than the nominal one did,
# so the aim of 0.2 ns becomes 0.215 (specification, section 14.3).
export CTS_CLOCK_SLEW    = 0.215
# Hold is repaired with 0.03 ns in hand. A margin of 0.1 ns everywhere
# doubled the hold cells, most of them on scan paths in the channels, and
# overflowed the channel mouths (runs, r09).
export CTS_SETUP_MARGIN  = 0.0
export CTS_HOLD_MARGIN   = 0.03
# No sizing down for area after the tree in this grade
export CTS_RECOVER_POWER  =
export CTS_RECOVER_MARGIN = 0.0
# Clock cells stand in no stretch of rail fed from one side: the tree stage
# legalizes them out of such stretches, and a clock leaf driver that a
# routed repair pass moves to its loads stops short of them. West of the
# east bank column each VSS rail is fed only from the strap at x = 931 um,
# 142 um from its end, and with four clock buffers at that end one rail's
# drop was 1.55% against the grid's aim of 1.5% (run r43). On that layout,
# with its sign-off's powers, the same cells moved to within 75.6 um of the
# strap (half the pitch, the farthest any cell stands in a rail fed from
# both sides) still gave 1.46%, and moved onto the strap 0.40%.
export CTS_FEED_REACH     = 0

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Capacity held back per layer. More on Metal2 leaves too few vertical tracks
# for the bank buses that run south beside the west column.
export ROUTE_LAYERS       = Metal2-Metal5
export ROUTE_ADJUST_M2    = 0.3
export ROUTE_ADJUST_M3    = 0.3
export ROUTE_ADJUST_UPPER = 0.1

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

export ANTENNA_DIODE       = sg13g2_antennanp
export ANTENNA_MARGIN      = 10
export DROUTE_BOTTOM_LAYER = Metal1
export DROUTE_TOP_LAYER    = Metal5
export DROUTE_END_ITER     = 64
# Fill cells only: the kit's decap cells break Metal1 spacing beside wires
export FILL_CELLS          = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export RCX_RULES           = $(PLATFORM_DIR)/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Timing repair on the routed layout
# ----------------------------------------------------------------------------

# Margins of the routed repair, one rule for both grades: the flow's
# residual against sign-off and the clip-marking revision's cost, each
# rounded up to 10 ps. The flow's own loss after its repair is not a term:
# passes repeat until the layout meets the margins on its own extraction
# (specification, section 14.3).
export ECO_SETUP_MARGIN = 0.21
export ECO_HOLD_MARGIN  = 0.05
export ECO_PASSES       = 4
# No sizing down on the routed layout in this grade
export ECO_RECOVER_MARGIN =
# Register clock pins over this slew at the slow corner get a stronger or
# nearer leaf driver. Release 1.3's layout read 0.173 ns here under the
# corner model and 0.122 ns at the typical corner, which this aim keeps
# (specification, section 14.3).
export ECO_CLOCK_SLEW   = 0.17
# A leaf driver still over the aim at its largest size moves to its loads:
# all such drivers (all), or only those whose loads are all clock pins
# (registers)
export ECO_LEAF_MOVE    = all

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

export SDC_SHIFT        = constraints/maglic_prf_shift.sdc
export LAYOUT_TECH      = $(PLATFORM_DIR)/sg13g2.lyt
export CELL_GDS         = $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
export SRAM_GDS         = $(KIT_REF)/sg13g2_sram/gds/$(SRAM_MASTER).gds

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# Microns per pixel, about 700 pixels across the die
export PICTURE_RESOLUTION = 2.5

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# Wall-clock budget of each proof in seconds, and the proofs that run side
# by side within the flow's thread count
export EQUIV_BUDGET       = 1800
export EQUIV_JOBS         = 2
export EQUIV_THREADS      = 3

# ----------------------------------------------------------------------------
# Clip-marking change on the spares
# ----------------------------------------------------------------------------

# Longest wire that a spare drives without a repeater. The buf_4 repeaters
# drove up to 491 um with at most 0.18 ns of slew at the slow corner (runs,
# r18).
export SPARE_REACH = 400

# Spare types beyond the x1 set that patch cells map onto as they are
export SPARE_DIRECT_TYPES =

# Provision at the write data pins of the ingress: slack from every
# startpoint, the write enable's included, that the mapped change may take
# (specification, section 9.1)
export LATE_PIN_SLACK_MIN = 3.0
