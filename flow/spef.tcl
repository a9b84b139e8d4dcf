# ============================================================================
# spef.tcl - extract the routed layout at one corner
# ============================================================================

# Runs in an OpenROAD session of its own for each corner. The kit's flow
# rules hold one process model; the slow and fast corners scale it by the
# factors in flow/settings.mk.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(SPEF_DEF)

define_process_corner -ext_model_index 0 $::env(SPEF_CORNER)
set factor $::env(SPEF_FACTOR)
adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_OUT)
