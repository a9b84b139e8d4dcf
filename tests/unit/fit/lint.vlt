// ============================================================================
// lint.vlt - lint waivers for the fitter and zoom units
// ============================================================================

`verilator_config

// Truncation drops the low bits of each result on purpose
lint_off -rule UNUSEDSIGNAL -file "*/prf_fit_mac.sv" -match "*'product'*"
lint_off -rule UNUSEDSIGNAL -file "*/prf_fit_mac.sv" -match "*'total_shifted'*"
lint_off -rule UNUSEDSIGNAL -file "*/prf_fit_convert.sv" -match "*'aligned'*"
lint_off -rule UNUSEDSIGNAL -file "*/prf_fit_to_int.sv" -match "*'shift'*"

// A partial remainder is below the divisor, so its top bit is always clear
lint_off -rule UNUSEDSIGNAL -file "*/prf_fit_div.sv" -match "*'trial'*"

// An x operand is in bank A or B, so bit 5 of its code alone names the bank
lint_off -rule UNUSEDSIGNAL -file "*/prf_fit.sv" -match "*'x'*"

// The seeds already carry the one-or-two decision
lint_off -rule UNUSEDSIGNAL -file "*/prf_fit.sv" -match "*'seed_two'*"

// The package serves every unit; one unit uses a few of its constants
lint_off -rule UNUSEDPARAM -file "*/prf_pkg.sv"

// A range position keeps bits 23:6 of a frequency
lint_off -rule UNUSEDSIGNAL -file "*/prf_fit.sv" -match "*'seed_middle'*"


// The clock gate cell's port list stands in a file of another name
lint_off -rule DECLFILENAME -file "*/cell_ports.sv"
