# ============================================================================
# maglic_prf.toml - sign-off configuration of the peak refiner
# ============================================================================

include = "signoff/maglic_prf.limits.toml"
design  = "design.json"

[files]
synth = "build/maglic_prf/synth/maglic_prf.v"
def   = "build/maglic_prf/final/maglic_prf.def"
gds   = "build/maglic_prf/final/maglic_prf.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc  = ["constraints/maglic_prf_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/maglic_prf_shift.sdc"]
