# Port buffers

# List the ports that switch and meet anything but a buffer or an inverter.
# Clock ports are left to the tree, and unread or tied ports never switch.
proc bare_ports {} {
  global block
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set bare {}
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getSigType] ne "SIGNAL" || $net eq "NULL" || [$port getName] in $clock_ports} {
      continue
    }
    set masters [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
    if {[lsearch -regexp $masters {^TIE}] >= 0} {
      continue
    }
    if {[lsearch -regexp -not $masters {^(BUF|INV)}] >= 0} {
      lappend bare $port
    }
  }
  return $bare
}
