# Port registers at the mean clock arrival
#
# Sourced by cts.tcl once the tree stands and the hold classes are mended. The port budgets
# count from the mean clock arrival at the registers, and the sign-off clock check holds the
# registers on port paths to within 5% of the period of that mean. The builder balances the
# gated trees against the free branches only coarsely: the gated trees end about 70 ps after
# the free ones, so the mean lies late and the free port registers early. An early capture
# register of an input shortens its port budget by as much (the ready input of the payload
# stream missed setup at the slow corner by 13.7 ps in run lr-signoff, with its capture
# registers 71 ps before the mean).
#
# Each register on a port path of the core clock that the tree clocks earlier than the mean
# by more than the tolerance gets its clock from a new buffer stage below its leaf buffer,
# shared by the port registers of that leaf net. Stages are added one at a time, and the
# arrivals timed again, until none is early or the stage count reaches its bound.

set block [ord::get_db_block]
set port_clock_tolerance [flow_setting PORT_CLOCK_TOLERANCE_PS 15.0]
set port_clock_rounds [flow_setting PORT_CLOCK_ROUNDS 3]

# Ports whose timing counts from the core clock's mean arrival
# The clocks, the resets and the scan ports are not budgeted ports of the functional mode.
set skipped_ports {clk ev_clk rst_n ev_rst_n scan_en}

proc port_register_pins {skipped} {
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni $skipped && ![string match scan_in* $name]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_out* [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  # Capture registers of the inputs and launch registers of the outputs
  # One timed path per end: the end of each path from an input, the start of each path
  # to an output.
  set cells [dict create]
  set ends {}
  foreach path [find_timing_paths -path_delay max -from $inputs -endpoint_path_count 1 -group_path_count 1000000] {
    lappend ends [get_property $path endpoint]
  }
  foreach path [find_timing_paths -path_delay max -to $outputs -endpoint_path_count 1 -group_path_count 1000000] {
    lappend ends [get_property $path startpoint]
  }
  foreach pin $ends {
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    dict set cells [get_full_name $cell] $cell
  }
  set pins {}
  dict for {name cell} $cells {
    # Flip-flops only: the macros and the clock gates keep their own rules
    if {![regexp {^(SDF|DFF|ASYNC_DFF)} [get_property $cell ref_name]]} {
      continue
    }
    set clock_pin [get_pins -quiet -of_objects $cell -filter "direction==input&&is_clock"]
    if {[llength $clock_pin] != 1} {
      continue
    }
    # Registers of the core clock only
    set clocks [get_property $clock_pin clocks]
    if {[llength $clocks] == 1 && [get_full_name $clocks] eq "clk"} {
      lappend pins $clock_pin
    }
  }
  return $pins
}

proc load_timing {} {
  set ::clock_tree_built 1
  read_sdc [flow_setting FLOW_SDC constraints/txg_func.sdc]
  estimate_parasitics -placement
}

load_timing
set port_pins [port_register_pins $skipped_ports]
puts "layout: [llength $port_pins] registers on port paths of clk"

# Feed late port leaves from one stage higher
# The builder's wire estimate takes a long trunk as faster than it routes, so a branch at
# a far end of the strip can clock its port registers late: slice 2's completion input
# registers 48 ps after the mean at SS and 59 ps at FF in sign-off on release 1.1.2's
# layout, where the estimate here had them 23 and 35 ps after (run port-skew-1.1.2). A leaf
# buffer with port registers more than the late tolerance after the mean leaves its net
# and hangs on the net that feeds that net's driver, one stage higher. The rounds below
# give a stage back to any port register that this leaves early.
set port_clock_late [flow_setting PORT_CLOCK_LATE_PS 30.0]
if {![flow_setting CLOCK_TRUNK_STRAIGHTEN 1]} {
  set port_clock_late 1e9
}
set reference [lindex [at_mean_arrival clk] end]
set mean [get_property [get_pins $reference] arrival_max_rise]
set late_leaves [dict create]
foreach pin $port_pins {
  if {[get_property $pin arrival_max_rise] > $mean + $port_clock_late} {
    set iterm [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm CLK]
    dict incr late_leaves [[$iterm getNet] getName]
  }
}
set lifted 0
dict for {net_name count} $late_leaves {
  set leaf [driver_of [$block findNet $net_name]]
  if {$leaf eq "NULL" || ![string match BUF* [[$leaf getMaster] getName]]} {
    continue
  }
  set input [[$leaf findITerm A] getNet]
  set parent [driver_of $input]
  # A parent that feeds this leaf alone would be left driving nothing
  if {$parent eq "NULL" || ![string match BUF* [[$parent getMaster] getName]] || [llength [$input getITerms]] < 3} {
    puts "layout: leaf $net_name ($count port registers late) kept: no stage above it to skip"
    continue
  }
  set above [[$parent findITerm A] getNet]
  [$leaf findITerm A] disconnect
  [$leaf findITerm A] connect $above
  incr lifted
  puts "layout: leaf $net_name ($count port registers more than $port_clock_late ps late) fed from [$above getName], above [$parent getName]"
}
puts "layout: $lifted late port leaves fed one stage higher (mean [format %.1f $mean] ps)"
if {$lifted > 0} {
  detailed_placement
  load_timing
}

set added 0
for {set round 1} {$round <= $port_clock_rounds} {incr round} {
  # The mean, as the port constraints take it
  set reference [lindex [at_mean_arrival clk] end]
  set mean [get_property [get_pins $reference] arrival_max_rise]

  # Group the early port registers by their leaf net
  set early [dict create]
  set early_count 0
  set earliest $mean
  foreach pin $port_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival < $mean - $port_clock_tolerance} {
      set iterm [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm CLK]
      dict lappend early [[$iterm getNet] getName] $pin
      incr early_count
      set earliest [expr {min($earliest, $arrival)}]
    }
  }
  puts [format "layout: round %d, mean arrival %.1f ps at %s, %d port registers on %d leaf nets more than %.1f ps early (earliest %.1f ps)" \
    $round $mean $reference $early_count [dict size $early] $port_clock_tolerance $earliest]
  if {$early_count == 0} {
    break
  }

  # One new stage per leaf net, of the leaf driver's own cell, at the registers' centre
  dict for {net_name pins} $early {
    set driver [driver_of [$block findNet $net_name]]
    set master [[$driver getMaster] getName]
    set x_sum 0.0
    set y_sum 0.0
    foreach pin $pins {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
      set x_sum [expr {$x_sum + $x}]
      set y_sum [expr {$y_sum + $y}]
    }
    set x [expr {[to_um [expr {round($x_sum / [llength $pins])}]]}]
    set y [expr {[to_um [expr {round($y_sum / [llength $pins])}]]}]
    insert_buffer -buffer_cell $master -load_pins $pins -location [list $x $y] \
      -buffer_name port_clock_buffer -net_name port_clock
    incr added
  }
  foreach net [$block getNets] {
    if {[string match port_clock* [$net getName]]} {
      $net setSigType CLOCK
    }
  }
  detailed_placement
  load_timing
}
puts "layout: $added port clock buffers added"

# Give the capture registers of a tight input one stage of useful skew
# The port delay counts from the late arrival at the mean register, and the capture register
# is timed at its early arrival, so the derates take about 30 ps from every input path on
# top of the tree's spread. The ready input of the payload stream fans out to the transmit
# output registers and the read pointer, and its tree of buffers leaves no room for that.
# A capture register whose input path has less setup slack than the margin, and whose own
# paths keep the margin plus a stage's delay, is clocked one stage later, as long as it stays
# within the window of the mean that the port registers must keep.
set skew_setup_margin [flow_setting PORT_SKEW_SETUP_MARGIN_PS 40.0]
set skew_stage_ps [flow_setting PORT_SKEW_STAGE_PS 25.0]
set skew_window [expr {0.05 * [get_property [get_clocks clk] period] - 7.0}]
set reference [lindex [at_mean_arrival clk] end]
set mean [get_property [get_pins $reference] arrival_max_rise]
set later [dict create]
set later_count 0
foreach pin $port_pins {
  set cell [get_cells -of_objects $pin]
  set data_slack 1e30
  foreach data [get_pins -of_objects $cell -filter "direction==input"] {
    if {[get_property $data is_clock]} {
      continue
    }
    set slack [get_property $data slack_max]
    if {$slack ne "" && $slack < $data_slack} {
      set data_slack $slack
    }
  }
  if {$data_slack >= $skew_setup_margin} {
    continue
  }
  set launch_slack 1e30
  foreach output [get_pins -of_objects $cell -filter "direction==output"] {
    set slack [get_property $output slack_max]
    if {$slack ne "" && $slack < $launch_slack} {
      set launch_slack $slack
    }
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$launch_slack < $skew_setup_margin + $skew_stage_ps || $arrival + $skew_stage_ps > $mean + $skew_window} {
    puts [format "layout: %s kept: input slack %.1f ps, own slack %.1f ps, arrival %.1f ps" \
      [get_full_name $cell] $data_slack $launch_slack $arrival]
    continue
  }
  set iterm [[sta::sta_to_db_inst $cell] findITerm CLK]
  dict lappend later [[$iterm getNet] getName] $pin
  incr later_count
}
puts [format "layout: %d capture registers on %d leaf nets clocked one stage later (mean %.1f ps)" \
  $later_count [dict size $later] $mean]
dict for {net_name pins} $later {
  set master [[[driver_of [$block findNet $net_name]] getMaster] getName]
  set x_sum 0.0
  set y_sum 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
  }
  set x [to_um [expr {round($x_sum / [llength $pins])}]]
  set y [to_um [expr {round($y_sum / [llength $pins])}]]
  insert_buffer -buffer_cell $master -load_pins $pins -location [list $x $y] \
    -buffer_name port_skew_buffer -net_name port_skew
}
foreach net [$block getNets] {
  if {[string match port_skew* [$net getName]]} {
    $net setSigType CLOCK
  }
}
global_connect
