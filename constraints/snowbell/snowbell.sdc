# snowbell constraints, read by func.sdc, shift.sdc and flow.sdc with sdc_mode set

source /opt/signoff/sdc.tcl

if {![info exists sdc_mode]} {
  set sdc_mode func
}

# Clocks
if {$sdc_mode eq "shift"} {
  set clk_period 40.0
  set pclk_period 40.0
} else {
  set clk_period 8.695
  set pclk_period 20.0
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 0.5 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
# The hand-off views are written without drivers, because write_timing_model would count the
# clock ports' driver into every arc.
if {![info exists abstract_view] || !$abstract_view} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# Ingress and credits
set ingress [get_ports {ts_data[*] ts_chan[*] ts_sop ts_valid}]
set credits [get_ports {ts_credit[*]}]
set egress [get_ports {tx_data[*]}]
if {$sdc_mode eq "shift"} {
  set ingress_max [expr {0.25 * $clk_period}]
  set credit_max [expr {0.25 * $clk_period}]
  set egress_max [expr {0.25 * $clk_period}]
} else {
  set ingress_max 3.5
  set credit_max 3.5
  set egress_max 3.9
}
set_input_delay {*}$core_clock -max $ingress_max $ingress
set_input_delay {*}$core_clock -min 0.0 $ingress
set_output_delay {*}$core_clock -max $credit_max $credits
set_output_delay {*}$core_clock -min 0.0 $credits

# Egress
set_output_delay {*}$core_clock -max $egress_max $egress
set_output_delay {*}$core_clock -min 0.0 $egress

# APB
set apb_in [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_out [get_ports {prdata[*] pready pslverr}]
if {$sdc_mode eq "shift"} {
  set apb_max [expr {0.25 * $pclk_period}]
} else {
  set apb_max 10.0
}
set_input_delay {*}$apb_clock -max $apb_max $apb_in
set_input_delay {*}$apb_clock -min 0.0 $apb_in
set_output_delay {*}$apb_clock -max $apb_max $apb_out
set_output_delay {*}$apb_clock -min 0.0 $apb_out

# Test
set test_share [expr {0.25 * $clk_period}]
set test_in [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set test_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max $test_share $test_in
set_input_delay {*}$core_clock -min 0.0 $test_in
set_output_delay {*}$core_clock -max $test_share $test_out
set_output_delay {*}$core_clock -min 0.0 $test_out

# Chain 8 shifts the pclk flops
set apb_test_share [expr {0.25 * $pclk_period}]
set_input_delay {*}$apb_clock -max $apb_test_share [get_ports {scan_in[8]}]
set_input_delay {*}$apb_clock -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_clock -max $apb_test_share [get_ports {scan_out[8]}]
set_output_delay {*}$apb_clock -min 0.0 [get_ports {scan_out[8]}]

# Resets
set resets [get_ports {rst_n presetn}]
if {$sdc_mode eq "shift"} {
  set_input_delay {*}$core_clock -max $test_share [get_ports rst_n]
  set_input_delay {*}$core_clock -min 0.0 [get_ports rst_n]
  set_input_delay {*}$apb_clock -max [expr {0.25 * $pclk_period}] [get_ports presetn]
  set_input_delay {*}$apb_clock -min 0.0 [get_ports presetn]
} else {
  # rst_n and presetn assert asynchronously and are released through reset synchronisers, so
  # only the time to the synchronisers and to the flops they reset is bounded.
  set_max_delay 8.0 -ignore_clock_latency -from $resets
  # Their hold check is meaningless for an asynchronous assertion.
  set_false_path -hold -from $resets
}

# Crossings between clk and pclk
# The two clocks are asynchronous. Every crossing goes through a two-flop synchroniser or a
# held register that a synchronised handshake qualifies, so the data path is bounded by
# one synchroniser period rather than timed against either clock.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Same bound in the other direction.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold is not checked across the asynchronous crossing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Same for the other direction.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
