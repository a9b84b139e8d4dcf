# ============================================================================
# maglic_prf_func.sdc - functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The speed grade sets the core period (specification, speed grades)
set core_period $::env(CORE_PERIOD)

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg  -period 20.0 [get_ports clk_reg]

set_clock_uncertainty -setup 0.22 [get_clocks clk_core]
set_clock_uncertainty -hold  0.05 [get_clocks clk_core]
set_clock_uncertainty -setup 0.60 [get_clocks clk_reg]
set_clock_uncertainty -hold  0.05 [get_clocks clk_reg]

# Ideal until the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan enable and test mode are low in functional operation. This closes the
# scan muxes, lets the clock gates follow their enables and puts each reset
# synchronizer output back on its second stage.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# Clock spine and reset tree leaves
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_reg}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {rst_core_n rst_reg_n}]

# Snapshot gatherer abutting the notch, 100 um of wire (17 fF) and a buffer input
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {snap_tvalid snap_tdata[*] snap_tlast}]
set_load 0.020 [get_ports snap_tready]

# Target consumer across the die, one 500 um repeater segment (87 fF) and a repeater input
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports tgt_tready]
set_load 0.090 [get_ports {tgt_tvalid tgt_tdata[*] tgt_tlast}]

# Register host beside the south edge, 250 um of wire (43 fF) and a buffer input
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_load 0.046 [get_ports {reg_ack reg_rdata[*] reg_irq}]

# Test pins routed from the south edge like the register port
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {scan_en test_mode scan_in[*]}]
set_load 0.046 [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Snapshot stream (clk_core)
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set outside [at_mean_arrival clk_core]

set_input_delay  {*}$outside -max 3.0 [get_ports {snap_tvalid snap_tdata[*] snap_tlast}]
set_input_delay  {*}$outside -min 0.0 [get_ports {snap_tvalid snap_tdata[*] snap_tlast}]
set_output_delay {*}$outside -max 3.0 [get_ports snap_tready]
set_output_delay {*}$outside -min 0.0 [get_ports snap_tready]

# ----------------------------------------------------------------------------
# Target stream (clk_core)
# ----------------------------------------------------------------------------

# tgt_tready is not registered at the boundary. It drives the output
# register's load enable, so it has the period less 3.75 ns and the 0.22 ns
# uncertainty inside (3.53 ns at 7.5 ns, 2.70 ns at 6.667 ns).
set_input_delay  {*}$outside -max 3.75 [get_ports tgt_tready]
set_input_delay  {*}$outside -min 0.0  [get_ports tgt_tready]
set_output_delay {*}$outside -max 3.75 [get_ports {tgt_tvalid tgt_tdata[*] tgt_tlast}]
set_output_delay {*}$outside -min 0.0  [get_ports {tgt_tvalid tgt_tdata[*] tgt_tlast}]

# ----------------------------------------------------------------------------
# Scan chains 0 to 6 (clk_core)
# ----------------------------------------------------------------------------

# The scan pins carry no data here but stay connected to the chains, so they
# get the tester's share of 40% of the period rather than an exception.
set scan_share [format %.3f [expr {0.4 * $core_period}]]

set_input_delay  {*}$outside -max $scan_share [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay  {*}$outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$outside -max $scan_share [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# ----------------------------------------------------------------------------
# Register port (clk_reg)
# ----------------------------------------------------------------------------

set outside [at_mean_arrival clk_reg]

set_input_delay  {*}$outside -max 9.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay  {*}$outside -min 0.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$outside -max 9.0 [get_ports {reg_ack reg_rdata[*] reg_irq}]
set_output_delay {*}$outside -min 0.0 [get_ports {reg_ack reg_rdata[*] reg_irq}]

# ----------------------------------------------------------------------------
# Scan chain 7 (clk_reg)
# ----------------------------------------------------------------------------

set_input_delay  {*}$outside -max 8.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max 8.0 [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# First stages of the level synchronizers, and the core's copy of the
# configuration word, which loads after the synchronized request rises
set sync_inputs [get_pins -hierarchical {*meta_q*/D}]
set word_inputs [get_pins -hierarchical {*cfg_limit*/D *cfg_threshold*/D}]

# Register side into the core. The clocks are asynchronous, so the path is
# bounded to one core period without clock latency and hold is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_reg] -to [concat $sync_inputs $word_inputs]
set_false_path -hold -from [get_clocks clk_reg] -to [concat $sync_inputs $word_inputs]

# Core into the register side, bounded the same way for the same reason.
# The event counts clear at the core's start-up, at least five core periods
# after the core reset state falls through the reset tree and three before
# it rises. This bound keeps the clear and the rise in that order at the
# register side, so the clear lands inside its hold-off.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to $sync_inputs
set_false_path -hold -from [get_clocks clk_core] -to $sync_inputs

# ----------------------------------------------------------------------------
# Asynchronous reset inputs
# ----------------------------------------------------------------------------

# Each reset input reaches only its reset synchronizer, which asserts at once
# and releases two edges later. The release is bounded to one core period and
# has no removal check, because the second stage absorbs a late first stage.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

set_max_fanout 8 [current_design]

# Output ports drive the chip's wiring, so their slew is held to 10% of the
# core period rather than the library's limit.
set_max_transition [expr {0.1 * $core_period}] [all_outputs]
