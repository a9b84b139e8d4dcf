# maglic_prf_150_eco: limits of the 150 MHz speed grade, clip-marking revision,
# from the specification

kind  = "block"
kit   = "ihp-sg13g2"
cells = 64000               # ceiling: twice the 32,000-cell estimate

[limits]
ir_drop_pct = 3             # static drop on each rail

[routing]
top_layer        = "Metal5"     # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"  # TopMetal2 belongs to the chip

# Functional mode: the core clock at 150 MHz, every other figure as in the
# 133 MHz grade. Crossing bounds are one core period in both modes.

[timing]
max_delay_ns = 6.667

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 6.667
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

# Throughput of four-iteration peaks, from the workload run at 6.667 ns: at
# most 3,400 cycles a peak

[[goal]]
figure = "bench_peaks_per_s"
min    = 44100

# The outline and pins of the 133 MHz grade, frozen: a square box of side
# 1,498.56 um

[[goal]]
figure = "die_area_um2"
min    = 2245600
max    = 2245800

# Power on the workload run at the typical corner, with every idle unit
# clock-gated: 12% under the 42.49 mW of the ungated units

[[goal]]
figure = "power_mw"
max    = 37.4
