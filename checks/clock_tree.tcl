# Clock skew and insertion delay

source checks/open_layout.tcl
set block [open_layout clock_tree [flow_setting CHECK_LAYOUT build/layout/final.odb]]
set sdc [flow_setting CHECK_SDC constraints/txg_func.sdc]
if {![file exists $sdc]} {
  item clock_tree 0 "$sdc is missing"
  finish "clock tree"
}
read_sdc $sdc
set_propagated_clock [all_clocks]

# Take parasitics from a SPEF, from the routed wires, or from placement
set spef [flow_setting CHECK_SPEF ""]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$spef ne ""} {
  if {![file exists $spef]} {
    item clock_tree 0 "$spef is missing"
    finish "clock tree"
  }
  puts "clock tree: parasitics from $spef"
  read_spef $spef
} elseif {$routed} {
  puts "clock tree: extracting the routed wires"
  define_process_corner -ext_model_index 0 X
  if {[catch {extract_parasitics -ext_model_file $platform_rcx_rules} message]} {
    item clock_parasitics 0 "extraction refused the layout ($message), figures below estimated from placement"
    estimate_parasitics -placement
  } else {
    # Read the extracted values back for both corners
    # The extraction annotates one corner only, and the arrivals then mixed a slow corner
    # without wires into the figures.
    set spef_channel [file tempfile spef_copy clock_tree.spef]
    close $spef_channel
    write_spef $spef_copy
    read_spef $spef_copy
    file delete $spef_copy
    item clock_parasitics 1 "extracted from the routed wires"
  }
} else {
  puts "clock tree: no routed wires, parasitics estimated from placement"
  estimate_parasitics -placement
}

# Report each clock's sinks at the slow corner
# Bounds: skew at most 10% of the clock's period, insertion delay at most half of it.
# Every macro is on the core clock. Times are in the libraries' unit, picoseconds.
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
set macro_clock_pins {}
foreach master [lsort -unique $macro_masters] {
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name==$master"]] {
    if {[get_property $pin is_clock] && [get_property $pin direction] eq "input"} {
      lappend macro_clock_pins $pin
    }
  }
}
puts "clock tree: [llength $macro_clock_pins] macro clock pins"
foreach clock_name [flow_setting CHECK_CLOCKS {clk ev_clk}] {
  set clock [get_clocks -quiet $clock_name]
  if {$clock eq ""} {
    item clock_tree_$clock_name 0 "the constraints define no clock $clock_name"
    continue
  }
  set period [get_property $clock period]
  set port_loads [llength [get_pins -quiet -of_objects [get_nets -of_objects [get_ports $clock_name]] -filter "direction==input"]]
  set sinks [all_registers -clock $clock -clock_pins]
  if {$clock_name eq "clk"} {
    set sinks [concat $sinks $macro_clock_pins]
  }
  if {[llength $sinks] == 0} {
    item clock_tree_$clock_name 0 "no register is clocked by $clock_name"
    continue
  }
  if {$port_loads > 50} {
    item clock_tree_$clock_name 0 "no clock tree: the port drives $port_loads of [llength $sinks] sinks"
    continue
  }

  # Collect the latest rising arrivals at the clock pins
  set arrivals {}
  foreach pin $sinks {
    lappend arrivals [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest earliest_pin
  lassign [lindex $arrivals end] latest latest_pin
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + [lindex $arrival 0]}]
  }
  set mean [expr {$sum / [llength $arrivals]}]
  set skew [expr {$latest - $earliest}]
  puts [format "clock tree: %s %d sinks, arrival %.1f to %.1f ps, mean %.1f ps" $clock_name [llength $arrivals] $earliest $latest $mean]
  puts "clock tree: $clock_name earliest $earliest_pin, latest $latest_pin"
  item clock_skew_$clock_name [expr {$skew <= 0.10 * $period}] [format "%.1f ps (at most %.1f, 10%% of %.1f)" $skew [expr {0.10 * $period}] $period]
  item clock_insertion_$clock_name [expr {$latest <= 0.50 * $period}] [format "%.1f ps, mean %.1f (at most %.1f, half of %.1f)" $latest $mean [expr {0.50 * $period}] $period]
}
finish "clock tree"
