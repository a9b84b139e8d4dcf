# ============================================================================
# views.tcl - timing model of the routed block at one corner
# ============================================================================

# One corner a session: with several loaded, a model can take another
# corner's delays. The constraints have no driving cells, which would be
# counted into every arc of the model.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(VIEW_CELL_LIB)
read_liberty $::env(VIEW_SRAM_LIB)
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name $::env(DESIGN)_$::env(VIEW_CORNER) -cell_name $::env(DESIGN) \
  $::env(STAGE_OUT)/$::env(DESIGN)_$::env(VIEW_CORNER).lib
