# Change list that slows the worst setup path

source flow/open.tcl

# Find the first net on the worst path that a logic gate drives
set path [lindex [find_timing_paths -path_delay max -sort_by_slack] 0]
set chosen ""
foreach point [get_property $path points] {
  set pin [get_property $point pin]
  if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  if {![get_property $cell is_sequential] && ![get_property $cell is_buffer]} {
    set chosen [get_full_name [get_nets -of_objects $pin]]
    break
  }
}
if {$chosen eq ""} {
  error "no gate on the worst setup path"
}

# Write two buffers at that net's driver
set file [open $::env(OUT) w]
puts $file "# Two buffers on $chosen, on the worst setup path"
puts $file "insert_buffer $chosen BUFx2_ASAP7_75t_R"
puts $file "insert_buffer $chosen BUFx2_ASAP7_75t_R"
close $file
puts "wrote $::env(OUT) for net $chosen, slack [get_property $path slack] ps"
