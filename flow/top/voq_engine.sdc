# voq_engine constraints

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
  set status_budget 4000
  set ahb_input_budget 4000
  set ahb_output_budget 4000
  set core_scan_budget 4000
  set fabric_scan_budget 4000
} else {
  set descriptor_budget 450
  set admission_budget 400
  set status_budget 550
  set ahb_input_budget 500
  set ahb_output_budget 600
  set core_scan_budget 400
  set fabric_scan_budget 500
}

# Descriptors
set descriptor_inputs [get_ports {p*_enq_valid p*_enq_data[*] p*_deq_valid p*_deq_data[*]}]
set_input_delay {*}$core -max $descriptor_budget $descriptor_inputs
set_input_delay {*}$core -min 0 $descriptor_inputs
set_output_delay {*}$core -max $descriptor_budget [get_ports {p*_enq_ready p*_deq_ready}]
set_output_delay {*}$core -min 0 [get_ports {p*_enq_ready p*_deq_ready}]

# Admission results
set admission_outputs [get_ports {p*_adm_valid p*_adm_data[*]}]
set_output_delay {*}$core -max $admission_budget $admission_outputs
set_output_delay {*}$core -min 0 $admission_outputs
set_input_delay {*}$core -max $admission_budget [get_ports {p*_adm_ready}]
set_input_delay {*}$core -min 0 [get_ports {p*_adm_ready}]

# Flow-status cells
set_output_delay {*}$core -max $status_budget [get_ports {fs_valid fs_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {fs_valid fs_data[*]}]
set_input_delay {*}$core -max $status_budget [get_ports fs_credit]
set_input_delay {*}$core -min 0 [get_ports fs_credit]

# AHB-Lite
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric -max $ahb_input_budget $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max $ahb_output_budget $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Scan chains: four per pipe, then the top's own, the last of each group on the fabric clock
set core_scan_inputs {}
set core_scan_outputs {}
set fabric_scan_inputs {}
set fabric_scan_outputs {}
for {set chain 0} {$chain < 20} {incr chain} {
  if {$chain % 4 == 3} {
    lappend fabric_scan_inputs "scan_in\[$chain\]"
    lappend fabric_scan_outputs "scan_out\[$chain\]"
  } else {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
  }
}
set_input_delay {*}$core -max $core_scan_budget [get_ports $core_scan_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core -max $core_scan_budget [get_ports $core_scan_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$fabric -max $fabric_scan_budget [get_ports $fabric_scan_inputs]
set_input_delay {*}$fabric -min 0 [get_ports $fabric_scan_inputs]
set_output_delay {*}$fabric -max $fabric_scan_budget [get_ports $fabric_scan_outputs]
set_output_delay {*}$fabric -min 0 [get_ports $fabric_scan_outputs]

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

# Core reset
# core_rst_n is asynchronous and reaches only the core reset synchronizers and
# the outputs that they gate. Bound it to one core period instead of a
# clocked budget, and drop hold because the synchronizers retime its release.
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# Fabric reset
# fabric_rst_n is the AHB-Lite reset. It clears the address-phase flag
# directly, so that a transfer in the first cycle after the release is taken,
# and its release must therefore come within the AHB input budget after a
# fabric_clk edge. Recovery and removal are timed at the flag and at the fabric
# reset synchronizers like any AHB input.
set fabric_reset [get_ports fabric_rst_n]
set_input_delay {*}$fabric -max $ahb_input_budget $fabric_reset
set_input_delay {*}$fabric -min 0 $fabric_reset

# The assertion is asynchronous, and the partitions take it at their own
# synchronizers. Bound it to one core period, as for core_rst_n, and drop
# hold. The bound counts from the port and so includes the input delay.
set fabric_reset_bound [expr {$ahb_input_budget + 1000}]
set_max_delay $fabric_reset_bound -ignore_clock_latency -fall_from $fabric_reset
set_false_path -hold -fall_from $fabric_reset

# The release also reaches the fabric reset's synchronizer in the core clock
set_max_delay $fabric_reset_bound -ignore_clock_latency -rise_from $fabric_reset -to [get_clocks core_clk]
set_false_path -hold -rise_from $fabric_reset -to [get_clocks core_clk]

# The clocks are asynchronous and every crossing goes through a synchronizer
# or a held register whose enable is synchronized. Bound the data path to one
# core period so that held data settles before the enable arrives, and drop hold.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
