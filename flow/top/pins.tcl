# voq_engine pin placement

# Each pipe's descriptors and results on the die edge beside its own edge
set west_span $edge_channel-[expr {$edge_channel + $partition_width}]
set east_span [expr {$die_width - $edge_channel - $partition_width}]-[expr {$die_width - $edge_channel}]
set_io_pin_constraint -region bottom:$west_span -pin_names [get_ports p0_*]
set_io_pin_constraint -region bottom:$east_span -pin_names [get_ports p1_*]
set_io_pin_constraint -region top:$west_span -pin_names [get_ports p2_*]
set_io_pin_constraint -region top:$east_span -pin_names [get_ports p3_*]

# Flow-status cells and the core clock on the north edge about the middle channel
set middle [expr {$die_width / 2}]
set_io_pin_constraint -region top:[expr {$middle - 24}]-[expr {$middle + 24}] \
  -pin_names [get_ports {fs_valid fs_data[*] fs_credit core_clk core_rst_n}]

# AHB-Lite, the fabric clock, the other reset and scan on the west edge of the spine
set spine_bottom [expr {$edge_channel + $partition_height}]
set_io_pin_constraint -region left:$spine_bottom-[expr {$spine_bottom + $spine_height}] \
  -pin_names [get_ports {ahb_* fabric_clk fabric_rst_n scan_en test_mode scan_in[*] scan_out[*]}]

# Keep pins off the straps that reach the die edge: M5 in the channels, and
# M6 and M7 everywhere, so the pins stay on M4 and M5.
set exclusions {}
for {set x $m5_offset} {$x < $die_width} {set x [expr {$x + $strap_pitch}]} {
  foreach edge {top bottom} {
    lappend exclusions -exclude $edge:[expr {$x - 0.2}]-[expr {$x + 0.5}]
  }
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks {*}$exclusions
