# ============================================================================
# maglic_prf_rect_eco.toml - clip-marking revision of the rectangular derivative
# ============================================================================

include = ["signoff/maglic_prf_rect_eco.limits.toml", "signoff/maglic_prf_rect_supply.toml", "signoff/maglic_prf_common.toml"]
name    = "maglic_prf_rect_eco"
design  = "build/maglic_prf_rect_eco/src/design.json"

# The synthesized netlist is the patched RTL's, with the units whose RTL did
# not change taken from the base's synthesis, as the ECO keeps them

[files]
synth = "build/maglic_prf_rect_eco/synth/maglic_prf_ref.v"
def   = "build/maglic_prf_rect_eco/final/maglic_prf.def"
gds   = "build/maglic_prf_rect_eco/final/maglic_prf.gds"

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
# Frozen base
# ----------------------------------------------------------------------------

# The change rewires the base's spare cells in metal and vias alone: every
# cell, its place and the fill are the base's, and so are the pins, their
# order, the outline and the clock tree

[frozen]
start = "build/maglic_prf_rect/final/maglic_prf.def"
keep  = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]

# ----------------------------------------------------------------------------
# Goals of the change
# ----------------------------------------------------------------------------

# Spares put to use count as added cells; their number, which the sign-off
# command does not give, is held to 250 by the project's target check

[[goal]]
figure = "eco_cells_added_or_moved"
value  = "cells_added + cells_moved"
max    = 250

[[goal]]
figure = "eco_nets_rerouted"
value  = "nets_rerouted"