# voq_pipe layout settings

# Outline
# Release 1.3 sized the die for 52% starting utilization at 1.5:1. Later
# releases keep that outline, so that each one drops into the same place.
set die_width 109.296
set die_height 73.44

# Memories
set state_master fakeregfile_128x64
set profile_master fakeregfile_32x46
set memory_masters [list $state_master $profile_master]
set macro_halo 2.0
set pin_strip 1.8
set edge_margin 0.96

# Power grid
set strap_pitch 5.4
set m5_offset 0.3
set m6_offset 0.513

# M5 strap pitch over each memory. The profile memory draws more than a state
# memory on a third of its area, so its straps stand twice as dense.
set memory_strap_pitch [dict create $state_master 1.0 $profile_master 0.5]

# Placement
set place_density 0.68
set tap_distance 25
set port_buffer BUFx2_ASAP7_75t_R

# Scan chains by clock, none through a synchronizer
set synchronizer_modules {sync_2ff reset_sync}
set scan_chains {core_clk {0 1 2} fabric_clk {3}}

# Scan chain order
# A link whose capture leaf is clocked later than its launch leaf, by more
# than the allowance in ps at the fast corner, costs this many um of link
# length for each ps beyond it.
set scan_order_skew_allowance 2.0
set scan_order_lateness_cost 4.0

# Clock tree
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_max_skew 40
set clock_cluster_size 20
set memory_clock_buffer BUFx16f_ASAP7_75t_R
set memory_clock_levels 2
set clock_buffer_reach 1.5

# Repair scope
# The placer's repair passes run at overflows of 0.3 and 0.18, while the
# cells still stand spread. Here they pay: without them the partition's
# routed estimate lost 7.5 ps of setup and gained 300 hold buffers.
set placement_repair_overflow 1
# Buffers against switching neighbours serve no sign-off check: it holds the
# libraries' slew, capacitance and fanout limits and times no crosstalk.
set neighbour_repair 0

# Spare cells
# Groups at the units where late changes are likeliest, each on the clock of
# most of the unit's registers, then coverage groups on core_clk until every
# point of the standard-cell area lies within the reach. The reach leaves
# 3 um below the plan's 30 um for the width of a group and legalization.
set spare_unit_groups {
  decide u_wred.* {} change
  decide u_admission.* u_admission.u_results.* change
  results u_admission.u_results.* {} coverage
  events u_watermark.u_events.* {} coverage
}
set spare_default_clock core_clk
set spare_reach 27
# The partition's logic reaches the die edge at its pins, so no strip along
# the edge is left out.
set spare_edge_strip 0.0

# Repair margins
set setup_margin 20
# Hold margin from measurement (make hold-margin): on the endpoints within
# 50 ps of failing the flow's hold slack after routing read at most 5.5 ps
# above the sign-off's on release 1.1's layouts (run r16), and at most 3.6 ps
# on release 1.2's (run r20), once the change stage took the port budgets from
# the extracted wires. Endpoints further out differ by up to 10 ps, about 4%
# of their long arrivals, and hold repair never brings them near the margin.
set hold_margin 6

# Routing
set signal_layers M2-M6
set clock_layers M4-M6
set routing_adjustment 0.25
set route_rounds 3

# Abstract: shapes near the edge as drawn, and the rest closed
set abstract_edge_detail 1.0

# Fill, decaps first
set fill_cells {DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*}

# IR estimate: cells at this activity, memories at the specification's figures in watts
set supply_voltage 0.7
set ir_activity 0.2
set memory_power {fakeregfile_128x64 4.0e-3 fakeregfile_32x46 1.5e-3}
