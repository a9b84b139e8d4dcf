# ============================================================================
# settings_rect.mk - derivative in a rectangular outline, settings that differ
# ============================================================================

# The 133 MHz grade's netlist, clocks and targets in a slot 900 um high. Its
# levels and folders are its own; every setting not named here is the 133
# MHz grade's.
export LEVEL         = maglic_prf_rect
export DESIGN_JSON   = design.json
export CORE_PERIOD   = 7.5

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# A rectangle of the slot's height, snapped down to whole rows, with two
# columns of four banks against its north edge (specification, section 13)
export OUTLINE_SHAPE      = rect
export OUTLINE_HEIGHT_MAX = 900.00

# Width of the trial, which the frozen outline replaces
export OUTLINE_WIDTH      = 1853.76
export FROZEN_OUTLINE     = flow/frozen_outline_rect.txt

# Every channel opens at both ends, so nets between the west strip and the
# strip between the columns pass through the west column's channels: 71 at
# the middle of the channel between banks 2 and 3, beside its own 75, in the
# routed trial, whose global route had overflowed there by one or two
# tracks in two of five runs (run r35). The channel is sized for them too.
export CHANNEL_PASS_NETS  = 72

# Growth from the scan netlist to the routed block, spares included, on the
# derivative's own trials: 640,472 to 642,220 um2 over 574,129 um2 (run
# r35), against the L's 1.132. It sizes the regions and the strips and
# projects the floorplan's utilization.
export AREA_GROWTH        = 1.117

# Units of the strip west of banks 0 to 3 and east of banks 4 to 7; the
# strip between the columns and the band below them hold the rest
export STRIP_WEST_UNITS   = u_fit u_format u_regs
export STRIP_EAST_UNITS   = u_ingress

# Pins eight vertical tracks apart, as on the L; the snapshot pins 10 um
# apart on the east edge
export PIN_STEP           = 3.84
export SNAP_PIN_STEP      = 10.0

export FLOORPLAN_BROKEN   = tests/cases/floorplan_broken_rect.def tests/cases/floorplan_tall_rect.def

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# The second chip's TopMetal2 grid has the first chip's width, pitch and
# offsets from the block's origin; only the feed points differ
export SUPPLY_POINTS      = signoff/maglic_prf_rect_supply.toml

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The ingress's region (specification, section 13.4): the whole east strip
# with a box of the band at its foot. Of the arrangements weighed in run
# r38 it alone met the late-change density with the band's lanes at 124% of
# their rule; the corner below the snapshot pins needed 93 um of the band
# (128%) and left the zoom +0.03 ns, and the band's east end alone could not
# be placed (143%). Its cells grew by 1.273 inside the trial's strip, the
# tree's and repair's cells among them, 26,675 um2 over 20,956 um2 of the
# scan netlist (run r37), and its spares join it at the late-change
# provision's density.
export INGRESS_ARRANGEMENT = strip
export INGRESS_GROWTH      = 1.273
export INGRESS_BAND_MAX    = 1000

# The clip-marking pools of the 133 MHz grade, with the repeater stations
# along the band below the columns
export SPARE_POOLS        = flow/spare_pools_rect.txt

# The regions cover the strip between the columns and the band below them,
# so cells added by repair and the tree join the region that they are placed
# in: left out, the legalizer moved the lanes' leaf buffers across the west
# column, and global route overflowed there by 11,149 (run r34)
export NEW_CELLS_JOIN_REGIONS = 1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# clk_core stands at the middle of the strip between the columns, where the
# SRAM branch's two legs to the columns are equal, 0.81 mm each against the
# L's 1.06 to 1.13 mm. The lead was 1.25 ns at slow with the L's branch,
# over the 1.2 ns bound, and 1.14 to 1.27 ns with a slower root buffer,
# which also raised the pins' slew (run r35). A delay cell of about 0.25 ns
# ahead of the root buffer brings it to the window's middle.
export CTS_SRAM_DELAY_CELL = sg13g2_dlygate4sd1_1

# ----------------------------------------------------------------------------
# Routed repair
# ----------------------------------------------------------------------------

# Only leaf drivers whose loads are all clock pins move to their loads. A
# driver that also fed buffers of the tree, moved to the centre of its
# loads, delayed its branches by up to 1.3 ns on the estimated wires, and
# the same pass's hold repair then padded 546 endpoints with 1,204 buffers,
# five of them on the reset trunk, for a recovery miss of -1.66 ns
# (run r38)
export ECO_LEAF_MOVE = registers
