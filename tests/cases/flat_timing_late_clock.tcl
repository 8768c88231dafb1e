# Top netlist with a late core clock into one partition

foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
link_design voq_engine

# Put sixteen buffers ahead of the last partition's core clock pin, about
# 250 ps at the slow corner
for {set stage 0} {$stage < 16} {incr stage} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins u_pipe3/core_clk] \
    -buffer_name late_clock -net_name late_clock_net
}
puts "u_pipe3/core_clk behind 16 buffers"

write_verilog $::env(OUT)
