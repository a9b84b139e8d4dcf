# ============================================================================
# maglic_prf_150.toml - sign-off configuration of the 150 MHz grade
# ============================================================================

include = ["signoff/maglic_prf_150.limits.toml", "signoff/maglic_prf_supply.toml", "signoff/maglic_prf_common.toml"]
name    = "maglic_prf_150"
design  = "design_150.json"

# The 150 MHz grade: the same RTL at a 6.667 ns core period, in the frozen
# outline and pins of the 133 MHz grade

[files]
synth = "build/maglic_prf_150/synth/maglic_prf.v"
def   = "build/maglic_prf_150/final/maglic_prf.def"
gds   = "build/maglic_prf_150/final/maglic_prf.gds"

# Both modes read the grade's core period

[[mode]]
name = "func"
sdc  = ["constraints/maglic_prf_func.sdc"]
vars = { CORE_PERIOD = "6.667" }

[[mode]]
name = "shift"
sdc  = ["constraints/maglic_prf_shift.sdc"]
vars = { CORE_PERIOD = "6.667" }

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

[timing]
max_fanout   = 8

# Scan pins take 40% of the period in both modes. Chains 0 to 6 are timed on
# clk_core (2.667 ns here) and chain 7 on clk_reg, which gives it 8 ns
# in functional mode.

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 2.667]
output_ns = [0.0, 2.667]
driver    = "sg13g2_buf_2"
load_ff   = 46

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["tgt_tdata[6]"]
reason = "record bit 6 is reserved and reads 0 in the base revision; the clip-marking change sets it (interface, record format)"
