# Layout hooks

# Clock tree with a bound on skew
proc build_clock_tree {root_buffer buffers max_skew cluster_size} {
  clock_tree_synthesis -root_buf $root_buffer -buf_list $buffers -max_skew $max_skew \
    -sink_clustering_size $cluster_size -apply_ndr none
}

# Setup and hold repair on extracted wires, every net priced exactly, routing
# each round again
proc repair_routed {setup_margin hold_margin rules} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules -exact]
}

# Partition abstract: shapes within the given distance of the edge as drawn,
# not grown, and the rest of each layer closed. Grown shapes covered pins.
proc write_partition_abstract {lef edge_detail} {
  write_abstract_lef -bloat_factor 0 -edge_detail $edge_detail $lef
}

# Repair for the libraries' and constraints' limits alone: no buffers for
# switching neighbours on nets into or over hardened blocks, on resets or on
# long wires, which the router's own timing counts and no limit asks for.
proc repair_limits_only {} {
  set_signoff_parts -noise_cures 0
}
