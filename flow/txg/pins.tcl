# txg pin placement

source flow/txg/setup.tcl
load_stage 2_macros
set block [ord::get_db_block]
set die [$block getDieArea]
set die_x1 [to_um [$die xMax]]
set die_y1 [to_um [$die yMax]]
set regions [payload_regions]
dict for {name span} $regions {
  puts [format "layout: region %-7s %9.3f to %9.3f um" $name {*}$span]
}

# Place each edge's ports in file order, spread evenly over their region
# North and south pins use M5, west and east pins M4 above the payload macros.
suppress_message PPL 70
foreach {edge layer} {north M5 south M5 west M4 east M4} {
  set order [read_pin_order flow/txg/pins_$edge.txt]
  set count [dict create]
  foreach {region port} $order {
    dict incr count $region
  }
  set index [dict create]
  foreach {region port} $order {
    if {[$block findBTerm $port] eq "NULL"} {
      error "layout: pins_$edge.txt names $port, which is not a port"
    }
    dict incr index $region
    lassign [dict get $regions $region] low high
    set along [expr {$low + ($high - $low) * ([dict get $index $region] - 0.5) / [dict get $count $region]}]
    switch $edge {
      north {set location [list $along $die_y1]}
      south {set location [list $along 0]}
      west  {set location [list 0 $along]}
      east  {set location [list $die_x1 $along]}
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
  }
  puts "layout: placed [expr {[llength $order] / 2}] pins on the $edge edge"
}

# Fail on any port that no pin file names
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "layout: ports without a place in the pin files: $unplaced"
}

save_stage 3_pins
