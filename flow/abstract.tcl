# ============================================================================
# abstract.tcl - LEF abstract of the routed block
# ============================================================================

source flow/load.tcl
read_db $::env(STAGE_IN)

# The abstract blocks the layers that the block uses over its outline;
# the notch stays outside it
write_abstract_lef -bloat_occupied_layers $::env(STAGE_OUT)/$::env(DESIGN).lef
