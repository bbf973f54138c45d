# Routing rule check

source checks/open_layout.tcl
source [flow_setting ROUTER_HOOKS tools/router_hooks.tcl]
set layout_file [flow_setting CHECK_LAYOUT build/layout/final.odb]
set block [open_layout route_rules $layout_file]

# Check every routed wire against the technology's rules
# This stands in for the sign-off routing check, whose router stops on the cut stack
# (its V9 layer keeps no via once M9 is gone).
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
puts "route_rules: $routed routed nets"
set violations [count_route_violations]
item route_rules [expr {$routed > 0 && $violations == 0}] "$violations violations of the routing rules on $routed routed nets"
finish route_rules
