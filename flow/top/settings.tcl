# voq_engine layout settings

# Outline: partitions 2x2 about the spine
set partition_master voq_pipe
set edge_channel 5.4
set middle_channel 10.8
set spine_height 41.04

# Routing
set signal_layers M2-M7
set clock_layers M4-M7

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
set m7_pitch 10.8
set mesh_pitch 25.0
set bump_pitch 50.0

# Placement
set place_density 0.6
set tap_distance 25

# Scan chains by clock, none through a synchronizer
set synchronizer_modules {sync_2ff reset_sync}
set scan_chains {core_clk {16 17 18} fabric_clk {19}}
