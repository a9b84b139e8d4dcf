# ============================================================================
# load_corners.tcl - kit views at the slow and fast corners
# ============================================================================

set_thread_count $::env(FLOW_THREADS)
source flow/join_regions.tcl

# Physical views
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)

# Setup is repaired at the slow corner and hold at both. The SRAM has no
# view at -40 C, so its -55 C view stands in at the fast corner.
define_corners slow fast
set ::flow_corners {slow fast}
read_liberty -corner slow $::env(CELL_LIB_SLOW)
read_liberty -corner slow $::env(SRAM_LIB_SLOW)
read_liberty -corner fast $::env(CELL_LIB_FAST)
read_liberty -corner fast $::env(SRAM_LIB_FAST)
