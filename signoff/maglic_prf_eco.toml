# ============================================================================
# maglic_prf_eco.toml - sign-off configuration of the clip-marking revision
# ============================================================================

include = ["signoff/maglic_prf.limits.toml", "signoff/maglic_prf_supply.toml"]
name    = "maglic_prf_eco"
design  = "build/maglic_prf_eco/src/design.json"

# The synthesized netlist is the patched RTL's, with the units whose RTL did
# not change taken from the base's synthesis, as the ECO keeps them
[files]
synth = "build/maglic_prf_eco/synth/maglic_prf_ref.v"
def   = "build/maglic_prf_eco/final/maglic_prf.def"
gds   = "build/maglic_prf_eco/final/maglic_prf.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc  = ["constraints/maglic_prf_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/maglic_prf_shift.sdc"]

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

[timing]
max_delay_ns = 7.5
max_fanout   = 8

# Clock and reset drivers, the chip's clock spine and reset tree leaves

[[timing.port]]
name     = "clk_*"
driver   = "sg13g2_buf_8"

[[timing.port]]
name     = "rst_*"
modes    = ["func"]
driver   = "sg13g2_buf_4"

# Functional ports, drivers and loads as the SDC states them

[[timing.port]]
name     = "snap_*"
modes    = ["func"]
driver   = "sg13g2_buf_2"
load_ff  = 20

[[timing.port]]
name     = "tgt_*"
modes    = ["func"]
driver   = "sg13g2_buf_4"
load_ff  = 90

[[timing.port]]
name     = "reg_*"
modes    = ["func"]
driver   = "sg13g2_buf_2"
load_ff  = 46

# Scan pins take 40% of the period in both modes. Chains 0 to 6 are timed on
# clk_core and chain 7 on clk_reg, which gives it 8 ns in functional mode.

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "sg13g2_buf_2"
load_ff   = 46

# Shift: the tester drives and strobes every pin at 40% of the period

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver    = "sg13g2_buf_2"
load_ff   = 46

[[timing.port]]
name      = "snap_*"
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = "tgt_*"
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver    = "sg13g2_buf_4"
load_ff   = 90

[[timing.port]]
name      = "reg_*"
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver    = "sg13g2_buf_2"
load_ff   = 46

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.cfg_req_q", "u_regs.cfg_ack_q", "u_regs.core_alive_q", "u_regs.gray_peak_q", "u_regs.gray_error_q", "u_regs.gray_record_q"]
reason = "configuration request and acknowledge, the core's reset state and the Gray-coded event counts, each bit into a two-stage prf_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.hold_word_q"]
reason = "the hold word loads only while no request is open, and the core takes it on the rising edge of the synchronized request"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_reg_n"]
modes  = ["func"]
reason = "asynchronous reset inputs, each released through its own two-stage reset synchronizer. The shift mode holds both at 1 and has no such crossing."

[[crossing]]
scheme = "static"
from   = ["scan_en", "test_mode"]
reason = "tester controls, constant within each mode"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable register field reaches above bit 15 (interface, register map); the upper write data bits are ignored"


# ----------------------------------------------------------------------------
# Inserted logic
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"

# ----------------------------------------------------------------------------
# Frozen base
# ----------------------------------------------------------------------------

# The change rewires the base's spare cells in metal and vias alone: every
# cell, its place and the fill are the base's, and so are the pins, their
# order, the outline and the clock tree

[frozen]
start = "build/maglic_prf/final/maglic_prf.def"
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
