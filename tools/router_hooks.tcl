# Router hooks

# Count the rule violations on the routed database
# The router checks its own wires again without moving them.
proc count_route_violations {} {
  detailed_route -check_only
  return [detailed_route_num_drvs]
}

# Mend the violations that a route left and return how many remain
proc mend_route_violations {} {
  return [finish_route]
}

# Build the clock tree under the tree builder's own slew limit, in ps
proc build_clock_tree {max_slew args} {
  clock_tree_synthesis {*}$args -max_slew $max_slew
}

# Route in detail, stopping with violations left after a time limit in seconds
proc route_in_detail {time_limit args} {
  detailed_route {*}$args -droute_time_limit $time_limit
}

# Extract the routed wires for timing alone
proc extract_for_timing {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# Extract the routed wires, keeping the nets that touch another net's metal
proc extract_with_faults {rules} {
  extract_parasitics -ext_model_file $rules -allow_connection_faults
}

# Price the period against area in timing repair: the percent of area that 1% of the
# period is worth far from the target
proc price_period {percent} {
  set_opt_config -area_per_period $percent
}
