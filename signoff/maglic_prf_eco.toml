# ============================================================================
# maglic_prf_eco.toml - sign-off configuration of the clip-marking revision
# ============================================================================

include = ["signoff/maglic_prf.limits.toml", "signoff/maglic_prf_supply.toml"]
name    = "maglic_prf_eco"
design  = "build/maglic_prf_eco/src/design.json"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc  = ["constraints/maglic_prf_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/maglic_prf_shift.sdc"]
