`verilator_config
// ============================================================================
// lint.vlt - lint waivers for the lane alone
// ============================================================================

// Kit cell models
lint_off -file "*/ihp-sg13g2/libs.ref/*"
lint_off -rule SPECIFYIGN -file "*/ihp-sg13g2/libs.ref/*"

// Shared constants that only other units read
lint_off -rule UNUSEDPARAM -file "*/rtl/prf_pkg.sv"
