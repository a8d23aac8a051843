# ============================================================
# elmvale_dpd_func.sdc  Functional mode constraints
# ============================================================

# ------------------------------------------------------------
# Clocks
# ------------------------------------------------------------

create_clock -name clk      -period 8.0128 [get_ports clk]
create_clock -name ring_clk -period 52.083 [get_ports ring_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------
# Mode
# ------------------------------------------------------------

# Function runs with the test inputs low: clock gates obey their
# enables, the reset synchronizers are in use and scan flops load D.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.05 [all_outputs]

# ------------------------------------------------------------
# Modem and security interfaces (clk)
# ------------------------------------------------------------

source /opt/signoff/sdc.tcl
set clk_outside  [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

set modem_inputs  [get_ports {modem_start modem_valid modem_data[*] sec_valid sec_data[*]}]
set modem_outputs [get_ports {modem_ready modem_busy modem_error sec_ready}]

set_input_delay  {*}$clk_outside -max 3.2 $modem_inputs
set_input_delay  {*}$clk_outside -min 0.0 $modem_inputs
set_output_delay {*}$clk_outside -max 3.6 $modem_outputs
set_output_delay {*}$clk_outside -min 0.0 $modem_outputs

# ------------------------------------------------------------
# Converter interfaces (clk)
# ------------------------------------------------------------

set dac_outputs [get_ports {dac_i[*] dac_q[*]}]
set obs_inputs  [get_ports {obs_i[*] obs_q[*]}]

set_output_delay {*}$clk_outside -max 3.6 $dac_outputs
set_output_delay {*}$clk_outside -min 0.0 $dac_outputs
set_input_delay  {*}$clk_outside -max 4.0 $obs_inputs
set_input_delay  {*}$clk_outside -min 0.0 $obs_inputs

# ------------------------------------------------------------
# Register ring (ring_clk)
# ------------------------------------------------------------

set ring_inputs  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]

set_input_delay  {*}$ring_outside -max 20.0 $ring_inputs
set_input_delay  {*}$ring_outside -min 0.0  $ring_inputs
set_output_delay {*}$ring_outside -max 20.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0  $ring_outputs

# ------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------

# The chains load nothing in function, but their last flops are
# functional registers whose outputs leave by scan_out. Chain 15 holds
# the ring node and runs on ring_clk.
set scan_inputs       [get_ports {scan_in[*]}]
set clk_scan_outputs  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                                  scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
                                  scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set ring_scan_outputs [get_ports {scan_out[15]}]

set_input_delay  {*}$clk_outside  -max 3.2 $scan_inputs
set_input_delay  {*}$clk_outside  -min 0.0 $scan_inputs
set_output_delay {*}$clk_outside  -max 3.6 $clk_scan_outputs
set_output_delay {*}$clk_outside  -min 0.0 $clk_scan_outputs
set_output_delay {*}$ring_outside -max 3.6 $ring_scan_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_scan_outputs

# ------------------------------------------------------------
# Resets
# ------------------------------------------------------------

# rst_n and ring_rst_n are asynchronous and enter two-flop reset
# synchronizers of their own domain, and the ring node samples rst_n
# through its own synchronizer. Bound the pin to first stage delay to
# one clk period and drop hold, which means nothing for such an input.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ------------------------------------------------------------
# Register access crossing
# ------------------------------------------------------------

# clk and ring_clk are asynchronous, and ring accesses need clk running.
# Request and acknowledge cross by two-flop synchronizers. The ring node
# loads the command, address and write data one ring_clk cycle before it
# raises the request, and dpd_regs uses them two clk edges after its
# synchronizer first samples the request, at least 68 ns after their
# launch. dpd_regs loads the read
# data at the edge that raises the acknowledge, and the ring node takes
# it two ring_clk edges after its synchronizer first samples the
# acknowledge, at least 104 ns after its launch. Both hold until the
# access ends. A bound of 16 ns leaves at least 52 ns of each window,
# which covers the clock insertion delays without counting on the
# request's or acknowledge's own path delay. Hold between unrelated
# clocks is dropped.
set_max_delay 16.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 16.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
