# voq_engine layout settings

# Outline: partitions 2x2 about the spine
set partition_master voq_pipe
set edge_channel 5.4
set middle_channel 10.8
set spine_height 41.04

# Memories
set state_master fakeregfile_128x64
set memory_masters [list $state_master]
set macro_halo 2.0
set pin_strip 1.8
set status_gap 21.6

# Power grid
set strap_pitch 5.4
set m5_offset 0.3
set m6_offset 0.513
set m7_width 0.544
set m7_spacing 0.544
set m7_pitch 5.4
set m7_offset 1.0
set partition_m7_spacing 0.128
set partition_m7_pitch 1.344
set partition_m7_offset 0.6
set mesh_width 2.0
set mesh_pitch 6.25
set memory_strap_pitch [dict create $state_master 1.0]

# Bumps
set bump_pitch 50.0
set bump_size 16.0
set source_rows 9
set source_size 1.6

# Placement
set place_density 0.6
set tap_distance 25
set port_buffer BUFx2_ASAP7_75t_R

# Unit regions, which guide global placement. The bus interface takes the
# spine's west end up to the first event pins, each event region reaches this
# far past its pins, and the packer stands this far below the north edge.
set bus_width 22.0
set region_reach 4.0
set packer_reach 40.0
# A logic cell joins the region of the registers within this many levels
set logic_depth 4

# Scan chains by clock, none through a synchronizer
set synchronizer_modules {sync_2ff reset_sync}
set scan_chains {core_clk {16 17 18} fabric_clk {19}}

# Scan chain order
# A link whose capture leaf is clocked later than its launch leaf, by more
# than the allowance in ps at the fast corner, costs this many um of link
# length for each ps beyond it.
set scan_order_skew_allowance 2.0
set scan_order_lateness_cost 4.0

# Scan enable tree
# A group buffer drives at most 44 scan enable pins within a 20 um square. At
# SS a pin takes up to 1.2 fF and the wire 0.17 fF/um, so a group loads its
# BUFx12f with about 75 fF at most, where the buffer's slew is near 100 ps.
# That is a third of the kit's 320 ps slew limit and a fifth of its 369 fF
# capacitance limit. A trunk buffer drives at most 12 group buffers (2.2 fF
# each) within a 48 um square. It takes the signal from another trunk buffer
# at most 60 um away, because a single net along the 190 um spine would reach
# close to 200 ps of slew in its wire alone. The stage stops where a pin of
# the tree is over half the kit's slew limit on estimated wires.
set scan_tree_group_buffer BUFx12f_ASAP7_75t_R
set scan_tree_group_size 44
set scan_tree_group_box 20.0
set scan_tree_trunk_buffer BUFx12f_ASAP7_75t_R
set scan_tree_trunk_size 12
set scan_tree_trunk_box 48.0
set scan_tree_trunk_reach 60.0
set scan_tree_branch_buffer BUFx4_ASAP7_75t_R
set scan_tree_slew_target 160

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
# cells still stand spread. At the top they added 3,765 buffers, of which
# 2,239 stayed, all on nets under half their limits (run r16); at 0 the
# netlist stays as synthesized until detailed placement repairs what the
# placed design needs.
set placement_repair_overflow 0
# Buffers against switching neighbours serve no sign-off check: it holds the
# libraries' slew, capacitance and fanout limits and times no crosstalk.
set neighbour_repair 0

# Spare cells
# Groups at the units where late changes are likeliest, each on the clock of
# most of the unit's registers, then coverage groups on core_clk until every
# point of the standard-cell area lies within the reach. The reach leaves
# 3 um below the plan's 30 um for the width of a group and legalization.
set spare_unit_groups {
  registers u_ahb_regs.* {} coverage
  bridge u_cfg_bridge.* {} coverage
  packer u_fs_packer.* {} coverage
  merge u_status_merge.* {} coverage
}
set spare_default_clock core_clk
set spare_reach 27
# The strip between the partitions' keep-outs and the die edge takes edge
# groups, without flip-flops: flip-flops there drew the clock tree out to the
# die's corners and took 355 more hold buffers.
set spare_edge_strip $edge_channel

# Repair margins
set setup_margin 20
# Hold margin from measurement (make hold-margin): on the endpoints within
# 50 ps of failing the flow's hold slack after routing read at most 6.0 ps
# above the sign-off's on release 1.1's layouts (run r16), and at most 3.3 ps
# on release 1.2's (run r20), once the change stage took the port budgets from
# the extracted wires. Endpoints further out differ by up to 23 ps, about 4%
# of their long arrivals, and hold repair never brings them near the margin.
set hold_margin 6

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set routing_adjustment 0.25
set route_rounds 3

# Fill, decaps first
set fill_cells {DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*}

# IR estimate: cells at this activity, memories at the specification's figures in watts
set supply_voltage 0.7
set ir_activity 0.2
set memory_power {fakeregfile_128x64 4.0e-3}
