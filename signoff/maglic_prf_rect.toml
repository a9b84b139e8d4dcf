# ============================================================================
# maglic_prf_rect.toml - sign-off configuration of the rectangular derivative
# ============================================================================

include = ["signoff/maglic_prf_rect.limits.toml", "signoff/maglic_prf_rect_supply.toml", "signoff/maglic_prf_common.toml"]
name    = "maglic_prf_rect"
design  = "design.json"
[files]
synth = "build/maglic_prf_rect/synth/maglic_prf.v"
def   = "build/maglic_prf_rect/final/maglic_prf.def"
gds   = "build/maglic_prf_rect/final/maglic_prf.gds"

# Both modes read the grade's core period

[[mode]]
name = "func"
sdc  = ["constraints/maglic_prf_func.sdc"]
vars = { CORE_PERIOD = "7.5" }

[[mode]]
name = "shift"
sdc  = ["constraints/maglic_prf_shift.sdc"]
vars = { CORE_PERIOD = "7.5" }

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

[timing]
max_delay_ns = 7.5
max_fanout   = 8

# Scan pins take 40% of the period in both modes. Chains 0 to 6 are timed on
# clk_core (3.0 ns here) and chain 7 on clk_reg, which gives it 8 ns
# in functional mode.

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "sg13g2_buf_2"
load_ff   = 46

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["tgt_tdata[6]"]
reason = "record bit 6 is reserved and reads 0 in the base revision; the clip-marking change sets it (interface, record format)"
