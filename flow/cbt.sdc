# cbt constraints: modes func and shift for sign-off, and the flow's own with the test ports free

if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {flow func shift}} {
  error "cbt.sdc: unknown mode $mode"
}

# Clocks
if {$mode eq "shift"} {
  set clk_period 50.0
  set reg_clk_period 50.0
} else {
  set clk_period 8.70
  set reg_clk_period 40.0
}

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 1.0 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]

# Test mode
# test_mode only bypasses the reset synchronisers and is held for the whole of a mode. The flow times
# with it low, and leaves scan_en free so that shift paths get hold repair.
if {$mode in {flow func}} {
  set_case_analysis 0 [get_ports test_mode]
}
# Shift holds every scan flop in shift and every clock gate open.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set reg_clk_edge [at_mean_arrival reg_clk]

# Sample input, north edge
set sample_in [get_ports {smp_valid smp_first smp_data[*]}]
set_input_delay {*}$clk_edge -min 0.0 $sample_in
set_input_delay {*}$clk_edge -max 3.5 $sample_in
set_output_delay {*}$clk_edge -min 0.0 [get_ports smp_ready]
set_output_delay {*}$clk_edge -max 3.5 [get_ports smp_ready]

# Displacement output, south edge
set displacement_out [get_ports {disp_valid disp_data[*] disp_beam[*] disp_fault}]
set_output_delay {*}$clk_edge -min 0.0 $displacement_out
set_output_delay {*}$clk_edge -max 3.9 $displacement_out
set_input_delay {*}$clk_edge -min 0.0 [get_ports disp_ready]
set_input_delay {*}$clk_edge -max 3.9 [get_ports disp_ready]

# Register port, south edge
set register_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_clk_edge -min 0.0 $register_in
set_input_delay {*}$reg_clk_edge -max 18.0 $register_in
set_output_delay {*}$reg_clk_edge -min 0.0 $register_out
set_output_delay {*}$reg_clk_edge -max 18.0 $register_out

# Test ports, south edge
# Chain 7 holds the reg_clk registers, so its scan ports take reg_clk. scan_en and test_mode are timed
# from clk, and their paths into the reg_clk domain fall under the crossing bound below.
set clk_test_budget [expr {0.2 * $clk_period}]
set reg_clk_test_budget [expr {0.2 * $reg_clk_period}]
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$clk_edge -min 0.0 $clk_scan_in
set_input_delay {*}$clk_edge -max $clk_test_budget $clk_scan_in
set_output_delay {*}$clk_edge -min 0.0 $clk_scan_out
set_output_delay {*}$clk_edge -max $clk_test_budget $clk_scan_out
set_input_delay {*}$reg_clk_edge -min 0.0 [get_ports {scan_in[7]}]
set_input_delay {*}$reg_clk_edge -max $reg_clk_test_budget [get_ports {scan_in[7]}]
set_output_delay {*}$reg_clk_edge -min 0.0 [get_ports {scan_out[7]}]
set_output_delay {*}$reg_clk_edge -max $reg_clk_test_budget [get_ports {scan_out[7]}]
set_input_delay {*}$clk_edge -min 0.0 $test_controls
set_input_delay {*}$clk_edge -max $clk_test_budget $test_controls

# Resets
# rst_n passes three flops without reset before it resets the core, so it is an asynchronous input. It is
# bounded by one clk period and has no hold check.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
set_false_path -hold -from [get_ports rst_n]
# reg_rst_n likewise passes three flops without reset in each domain before it resets either side of the
# handshake. It is bounded by one clk period, the shorter of the two destinations, and has no hold check.
set_max_delay -ignore_clock_latency -from [get_ports reg_rst_n] $clk_period
set_false_path -hold -from [get_ports reg_rst_n]

# Register handshake crossings
# The four-phase handshake keeps the request bundle steady for two synchroniser cycles of clk after the
# request level rises, so a path from reg_clk to clk gets one clk period and no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] $clk_period
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# The read data and the acknowledge level are held for two synchroniser cycles of reg_clk, so a path from
# clk to reg_clk gets one reg_clk period and no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] $reg_clk_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
