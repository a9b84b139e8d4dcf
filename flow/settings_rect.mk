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

# The regions cover the strip between the columns and the band, and the
# tree builder keeps its buffers out of every region: they gathered in the
# west strip, a branch crossed the block up to four times, and the register
# tree's spread was 1.86 ns at the tree (0.83 ns routed), with the port
# registers' skew at 0.499 ns against 0.5 ns. With the regions hidden while
# it runs, the spread is 0.34 ns at the tree (run r38).
export CTS_HIDE_REGIONS    = 1

# clk_core stands at the middle of the strip between the columns, where the
# SRAM branch's two legs to the columns are equal, 0.81 mm each. The trial's
# register tree, with its crossings, ran 1.80 ns deep and a delay cell ahead
# of the branch held the lead at 1.01 ns (run r35). The tree built with the
# regions hidden is about 0.5 ns shallower, and the lead without the delay
# cell reads 0.96 ns at the tree (run r38).
export CTS_SRAM_DELAY_CELL =

# The derivative keeps its tree where the builder put it: its worst clock
# cell stands 125 um from the strap of a rail fed from one side, and its
# drop is 0.14% and 0.23% (run r43)
export CTS_FEED_REACH      =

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
