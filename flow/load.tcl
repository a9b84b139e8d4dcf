# ============================================================================
# load.tcl - kit views and parasitics for every stage
# ============================================================================

set_thread_count $::env(FLOW_THREADS)
source flow/join_regions.tcl

# Physical views
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)

# Timing views at the slow corner
read_liberty $::env(CELL_LIB_SLOW)
read_liberty $::env(SRAM_LIB_SLOW)
