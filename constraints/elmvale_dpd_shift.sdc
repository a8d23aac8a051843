# ============================================================
# elmvale_dpd_shift.sdc  Scan shift mode constraints
# ============================================================

# ------------------------------------------------------------
# Clocks
# ------------------------------------------------------------

create_clock -name clk      -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------
# Mode
# ------------------------------------------------------------

# Shift holds both test inputs high: every clock gate passes its
# clock, the reset pins bypass their synchronizers and each scan flop
# loads its chain predecessor.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.05 [all_outputs]

# ------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------

source /opt/signoff/sdc.tcl
set clk_outside  [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Chains 0 to 14 hold clk registers, chain 15 the ring node.
set clk_scan_inputs   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                                  scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
                                  scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_scan_outputs  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                                  scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
                                  scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set ring_scan_inputs  [get_ports {scan_in[15]}]
set ring_scan_outputs [get_ports {scan_out[15]}]

set_input_delay  {*}$clk_outside  -max 10.0 $clk_scan_inputs
set_input_delay  {*}$clk_outside  -min 0.0  $clk_scan_inputs
set_output_delay {*}$clk_outside  -max 10.0 $clk_scan_outputs
set_output_delay {*}$clk_outside  -min 0.0  $clk_scan_outputs
set_input_delay  {*}$ring_outside -max 10.0 $ring_scan_inputs
set_input_delay  {*}$ring_outside -min 0.0  $ring_scan_inputs
set_output_delay {*}$ring_outside -max 10.0 $ring_scan_outputs
set_output_delay {*}$ring_outside -min 0.0  $ring_scan_outputs

# ------------------------------------------------------------
# Functional ports
# ------------------------------------------------------------

set clk_inputs   [get_ports {modem_start modem_valid modem_data[*] sec_valid sec_data[*]}]
set clk_outputs  [get_ports {modem_ready modem_busy modem_error sec_ready dac_i[*] dac_q[*]}]
set obs_inputs   [get_ports {obs_i[*] obs_q[*]}]
set ring_inputs  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]

set_input_delay  {*}$clk_outside  -max 3.2  $clk_inputs
set_input_delay  {*}$clk_outside  -min 0.0  $clk_inputs
set_output_delay {*}$clk_outside  -max 3.6  $clk_outputs
set_output_delay {*}$clk_outside  -min 0.0  $clk_outputs
set_input_delay  {*}$clk_outside  -max 4.0  $obs_inputs
set_input_delay  {*}$clk_outside  -min 0.0  $obs_inputs
set_input_delay  {*}$ring_outside -max 20.0 $ring_inputs
set_input_delay  {*}$ring_outside -min 0.0  $ring_inputs
set_output_delay {*}$ring_outside -max 20.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0  $ring_outputs

# ------------------------------------------------------------
# Resets
# ------------------------------------------------------------

# In test mode the reset pins drive the internal resets directly, but
# they stay asynchronous to both clocks. Bound the pin to register
# delay to one functional clk period and drop hold, which means
# nothing for such an input.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ------------------------------------------------------------
# Register access crossing
# ------------------------------------------------------------

# The two clocks stay unrelated in shift. The handshake and its held
# data keep the functional bound of 16 ns, which the held data's windows
# exceed by more in shift, one ring_clk period and two clk periods (120
# ns) for the command, address and write data and two ring_clk periods
# (80 ns) for the read data. Hold between the clocks is dropped as in
# function.
set_max_delay 16.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 16.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
