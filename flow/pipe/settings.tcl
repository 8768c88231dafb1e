# voq_pipe layout settings

# Outline
set start_utilization 0.52
set aspect_ratio 1.5

# Routing
set signal_layers M2-M6
set clock_layers M4-M6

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

# Placement
set place_density 0.68
set tap_distance 25

# Scan chains by clock, none through a synchronizer
set synchronizer_modules {sync_2ff reset_sync}
set scan_chains {core_clk {0 1 2} fabric_clk {3}}
