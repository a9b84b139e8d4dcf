# ============================================================================
# mode_sdc.tcl - one mode's constraints written out flat
# ============================================================================

# The clocks' mean arrivals become numbers, so that the written file needs
# none of the project's helper files
source flow/load.tcl
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
write_sdc $::env(STAGE_OUT)/$::env(DESIGN)_$::env(VIEW_MODE).sdc
