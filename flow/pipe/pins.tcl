# voq_pipe pin placement

# Pins stay between the memory groups and off the M5 straps.
set pin_left [expr {2 * $state_width + 2 * $macro_halo + 2.0}]
set pin_right [expr {$die_width - $pin_left}]
set middle [expr {$die_width / 2}]
set third [expr {($pin_right - $pin_left) / 3}]

# Descriptor edge: enqueue, admission, dequeue from west to east
set_io_pin_constraint -region bottom:$pin_left-[expr {$pin_left + $third}] \
  -pin_names [get_ports {enq_valid enq_data[*]}]
set_io_pin_constraint -region bottom:[expr {$pin_left + $third}]-[expr {$pin_right - $third}] \
  -pin_names [get_ports {adm_ready adm_valid adm_data[*]}]
set_io_pin_constraint -region bottom:[expr {$pin_right - $third}]-$pin_right \
  -pin_names [get_ports {deq_valid deq_data[*]}]
set_io_pin_constraint -region bottom:$pin_left-$pin_right -pin_names [get_ports {enq_ready deq_ready}]

# Spine edge: clocks, resets and scan in the middle
set_io_pin_constraint -region top:[expr {$middle - 6}]-[expr {$middle + 6}] \
  -pin_names [get_ports {scan_in[*] scan_en test_mode fabric_rst_n fabric_clk core_clk core_rst_n scan_out[*]}]

# Spine edge: events, pool deltas and profile writes west of the middle
set_io_pin_constraint -region top:$pin_left-[expr {$middle - 7}] \
  -pin_names [get_ports {prof_wen prof_waddr[*] prof_wdata[*] prof_busy evt_ready evt_valid evt_data[*] pool_valid pool_id[*] pool_delta[*]}]

# Spine edge: pool state and configuration east of the middle
set_io_pin_constraint -region top:[expr {$middle + 7}]-$pin_right \
  -pin_names [get_ports {pool_full[*] cfg_ready cfg_wen cfg_waddr[*] cfg_wdata[*]}]

# Keep pins off the M5 straps.
set exclusions {}
for {set x $m5_offset} {$x < $die_width} {set x [expr {$x + $strap_pitch}]} {
  foreach edge {top bottom} {
    lappend exclusions -exclude $edge:[expr {$x - 0.2}]-[expr {$x + 0.5}]
  }
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks {*}$exclusions
