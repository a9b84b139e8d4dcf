# maglic_prf_rect512_eco: limits of the derivative with four 512-word banks,
# clip-marking revision, from the specification

kind  = "block"
kit   = "ihp-sg13g2"
cells = 64000               # ceiling: twice the 32,000-cell estimate

[limits]
ir_drop_pct = 3             # static drop on each rail

[routing]
top_layer        = "Metal5"     # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"  # TopMetal2 belongs to the chip

# Functional mode

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 7.5
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name           = "clk_reg"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.port]]
name      = "snap_*"
modes     = ["func"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name      = "tgt_*"
modes     = ["func"]
input_ns  = [0.0, 3.75]
output_ns = [0.0, 3.75]

[[timing.port]]
name      = "reg_*"
modes     = ["func"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Scan shift mode

[[timing.clock]]
name           = "clk_core"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name           = "clk_reg"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.6]

# Throughput of four-iteration peaks, from the workload run

[[goal]]
figure = "bench_peaks_per_s"
min    = 39000

# Power on the workload run at the typical corner, with every idle unit
# clock-gated: 12% under the 39.41 mW of the ungated units

[[goal]]
figure = "power_mw"
max    = 34.7
