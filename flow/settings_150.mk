# ============================================================================
# settings_150.mk - settings of the 150 MHz grade that differ, by stage
# ============================================================================

export LEVEL         = maglic_prf_150
export DESIGN_JSON   = design_150.json
export CORE_PERIOD   = 6.667

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The placement gate is 5% of the period with ideal clocks
export SETUP_WNS_LIMIT    = -0.333

# Growth of the logic from placement to routing with this grade's smaller
# tree and the sizing down after it: 628,486 um2 placed and 651,511 um2
# routed on the base of run r30 under the corner model (1.037; run r26 had
# 1.030 with nominal capacitance and no setup margin)
export GROWTH_AFTER_PLACE = 1.037
# Growth from the scan netlist to the routed block, spares included, on the
# grade's own gated base: 644,317 um2 over about 580,400 um2 (runs, r25)
export AREA_GROWTH        = 1.110

# The ingress region at 42%, so that the change's wiring beside the grade's
# larger flag pool finds tracks: at 45% the changed revision's global route
# read two tracks over there that the base did not (run r22)
export INGRESS_DENSITY    = 0.42

# The zoom left to the placer: its 70,759 um2 at 6.667 ns in the region
# south of lane 3 stopped global placement, and free it places itself there
# (runs, r25)
export ZOOM_REGION        = 0

# A strip of 12 um in front of each channel mouth holds no cell: the nets
# that leave a channel and turn along the bank's edge crowded the corner of
# bank 3 by one track in three of the grade's runs (run r22)
export CHANNEL_MOUTH_KEEPOUT = 12

# The band in front of each mouth at 40% instead of 50%: with the gated RTL,
# repair buffers of the fitter and the write enables stood at bank 3's corner
# and the read data leaving the channel between banks 2 and 3 read two
# tracks over at global route (runs, r25)
export CHANNEL_MOUTH_DENSITY = 0.24

# Read data registers farther than 100 um from their SRAM pin go back to
# its front after global placement. Global placement left 40 of them that
# far, and with repair buffers between, bank 5's bit 31 net reached 434 to
# 742 um and the routed repair buffered it to a setup miss of 2.3 to 4.3 ns
# (run r43). With the registers at their pins the longest net is 98 um.
export READ_REGISTER_REACH = 100

# Reset trees of sized buffers by region
export RESET_TREE         = planned

# The grade's own spare pools, derived from its patch, with three spare
# types that its patch would otherwise take as two cells each
export SPARE_POOLS        = flow/spare_pools_150.txt
export SPARE_DIRECT_TYPES = nor2b_1 and2_1 a21o_1
# Since the event counts' mend, the register file's patch cone took an
# a221oi_1, which no pool holds (run r43), so the patch is mapped without it
CLIP_DONT_USE             = sg13g2_a221oi_1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Leaves of 8 sinks, the library's fanout limit: the spare flops are sinks
# from the start, so no leaf takes a flop later. The spread is bounded to
# about 5% of the period, so that the gated branches are balanced.
export CTS_LEAF_SINKS     = 8
export CTS_MAX_SKEW       = 0.35
# The registers that drive the SRAM inputs stand early on this tree, by
# 0.2 to 0.3 ns, and a 1 ns lead covers the macro's input hold: two buffers
# behind their leaves restore it
export CTS_SRAM_INPUT_STAGES = 2
# No delay cell ahead of the branch, whose legs are 1.06 to 1.13 mm: the
# grade's lead is 1.06 to 1.10 ns without it (run r43)
export CTS_SRAM_DELAY_CELL =
# Leaves may span 120 um, so that they fill to 8 sinks: at 60 um the tree
# of the trial had 1,565 buffers in 1,103 leaves of 4 sinks on average
export CTS_LEAF_DIAMETER  = 120
# After setup repair every path keeps 0.1 ns and gives the rest of its slack
# to smaller cells: 1,900 um2 (0.16 points) for 0.05 ns of setup (run r22).
# Without it the gated RTL routed at 53.5% and 54.2% (runs, r25).
export CTS_RECOVER_POWER  = 100
export CTS_RECOVER_MARGIN = 0.1
# The grade's clock cells stay where the tree builder puts them: its drop
# was 0.35% and 0.36% with clock cells in the rails fed from one side (run
# r43), and with them moved out its global route overflowed a channel by
# one track and read -0.57 ns (run r46)
export CTS_FEED_REACH     =

# ----------------------------------------------------------------------------
# Routed repair
# ----------------------------------------------------------------------------

# The first routed layout that meets every margin gives its setup slack over
# 0.25 ns back as smaller cells, and the next pass times that on its own
# extraction. The tree stage's sizing down found nothing to take back on a
# netlist that still failed setup by 0.11 ns on estimated wires, and the
# routed layout grew to 660,064 um2 of cells, 53.8% against the window's
# 53.7% (run r43). Sized down so in its third pass, the same layout gave
# back 6,258 um2 and routed at 653,966 um2, 53.3%, with 0.231 ns of setup
# and 0.052 ns of hold at sign-off (run r46). Two passes
# more than the other grade leave room for the pass that times it and one
# repair after.
export ECO_RECOVER_MARGIN = 0.25
export ECO_PASSES         = 6

# ----------------------------------------------------------------------------
# Late change
# ----------------------------------------------------------------------------

# The write data pins' provision at 6.667 ns: the mapped patch's measured
# cost of 1.2 ns (run r18) and 0.8 ns for spares further away
export LATE_PIN_SLACK_MIN = 2.0

