# ============================================================================
# maglic_prf_common.toml - sign-off settings that every level shares
# ============================================================================

# The mutation check meets its bar only when a model checker proves mutant 9
# (res_chirp without reset) equivalent within 28 s of processor time. The
# proof used 10 to 15 s idle and up to 21 s under load, and a release run
# once lost it (run r41), so the command's time-outs are tripled.
patience = 3

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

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
