# Change list that takes the hold buffers off a path that needs them

source flow/open.tcl
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $::env(IN)].spef
}

# Find the first fast hold path, worst first, that runs through hold buffers
set chosen {}
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 200 -sort_by_slack] {
  foreach point [get_property $path points] {
    set owner [join [lrange [split [get_full_name [get_property $point pin]] /] 0 end-1] /]
    if {[regexp {^hold\d+$} $owner] && $owner ni $chosen} {
      lappend chosen $owner
    }
  }
  if {[llength $chosen]} {
    break
  }
}
if {![llength $chosen]} {
  error "no fast hold path runs through a hold buffer"
}

# Write a removal of each
set file [open $::env(OUT) w]
puts $file "# The hold buffers of the path to [get_full_name [get_property $path endpoint]]"
foreach name $chosen {
  puts $file "remove_buffer $name"
}
close $file
puts "wrote $::env(OUT) for [llength $chosen] hold buffers, slack [get_property $path slack] ps"
