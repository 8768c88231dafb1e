# voq_pipe constraints

if {![info exists scan_shift]} {
  set scan_shift 0
}
if {![info exists port_drivers]} {
  set port_drivers 1
}

# Core clock
set core_period [expr {$scan_shift ? 10000 : 1000}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Fabric clock
set fabric_period [expr {$scan_shift ? 10000 : 1250}]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 38 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register files ship a typical view only, so they take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# Drivers and loads
if {$port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# Port budgets
if {$scan_shift} {
  set descriptor_budget 4000
  set admission_budget 4000
  set spine_core_budget 4000
  set spine_fabric_budget 4000
  set core_scan_budget 4000
  set fabric_scan_budget 4000
} else {
  set descriptor_budget 500
  set admission_budget 450
  set spine_core_budget 600
  set spine_fabric_budget 750
  set core_scan_budget 400
  set fabric_scan_budget 500
}

# Descriptors
set descriptor_inputs [get_ports {enq_valid enq_data[*] deq_valid deq_data[*]}]
set_input_delay {*}$core -max $descriptor_budget $descriptor_inputs
set_input_delay {*}$core -min 0 $descriptor_inputs
set_output_delay {*}$core -max $descriptor_budget [get_ports {enq_ready deq_ready}]
set_output_delay {*}$core -min 0 [get_ports {enq_ready deq_ready}]

# Admission results
set admission_outputs [get_ports {adm_valid adm_data[*]}]
set_output_delay {*}$core -max $admission_budget $admission_outputs
set_output_delay {*}$core -min 0 $admission_outputs
set_input_delay {*}$core -max $admission_budget [get_ports adm_ready]
set_input_delay {*}$core -min 0 [get_ports adm_ready]

# Spine ports on the core clock
set spine_core_inputs [get_ports {evt_ready pool_full[*] cfg_wen cfg_waddr[*] cfg_wdata[*] cfg_ready}]
set spine_core_outputs [get_ports {evt_valid evt_data[*] pool_valid pool_id[*] pool_delta[*]}]
set_input_delay {*}$core -max $spine_core_budget $spine_core_inputs
set_input_delay {*}$core -min 0 $spine_core_inputs
set_output_delay {*}$core -max $spine_core_budget $spine_core_outputs
set_output_delay {*}$core -min 0 $spine_core_outputs

# Spine ports on the fabric clock
set spine_fabric_inputs [get_ports {prof_wen prof_waddr[*] prof_wdata[*]}]
set_input_delay {*}$fabric -max $spine_fabric_budget $spine_fabric_inputs
set_input_delay {*}$fabric -min 0 $spine_fabric_inputs
set_output_delay {*}$fabric -max $spine_fabric_budget [get_ports prof_busy]
set_output_delay {*}$fabric -min 0 [get_ports prof_busy]

# Scan chains
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$core -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$fabric -max $fabric_scan_budget [get_ports {scan_in[3]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$fabric -max $fabric_scan_budget [get_ports {scan_out[3]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[3]}]

# Scan controls reach registers of both clocks. The layout flow sets its own
# budget for the scan enable.
if {![info exists scan_enable_budget]} {
  set scan_enable_budget [list $core_scan_budget $fabric_scan_budget]
}
set scan_enable [get_ports scan_en]
set_input_delay {*}$core -max [lindex $scan_enable_budget 0] $scan_enable
set_input_delay {*}$core -min 0 $scan_enable
set_input_delay {*}$fabric -max [lindex $scan_enable_budget 1] -add_delay $scan_enable
set_input_delay {*}$fabric -min 0 -add_delay $scan_enable
set test_control [get_ports test_mode]
set_input_delay {*}$core -max $core_scan_budget $test_control
set_input_delay {*}$core -min 0 $test_control
set_input_delay {*}$fabric -max $fabric_scan_budget -add_delay $test_control
set_input_delay {*}$fabric -min 0 -add_delay $test_control

# The tester switches scan_en on the shift edge that clocks both domains, so
# each register takes it against its own clock. Bound the copy launched by the
# other clock by the shift period, not by the crossing bound below.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks fabric_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks fabric_clk]

# Raw resets are asynchronous and only reach the reset synchronizers and the
# outputs that they gate. Bound them to one core period instead of a clocked
# budget, and drop hold because the synchronizers take care of release.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# The clocks are asynchronous and every crossing goes through a synchronizer
# or a held register whose enable is synchronized. Bound the data path to one
# core period so that held data settles before the enable arrives, and drop hold.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
