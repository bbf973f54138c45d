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
