# Last slew and capacitance round of the ECO
#
# Sourced by eco.tcl after its rounds, in the same session. Each ECO round measures first
# and then mends, so what the last round's new buffers and wires break is never measured:
# on the layout of run signoff-final the third round left two buffer inputs over the slew
# limit (0.377 and 0.353 ns against 0.32 ns at SS), and sign-off's electrical check failed
# on them. This round measures the extracted layout once more and, while slew or
# capacitance is over its limit, gives the driver of each such net the next stronger cell
# of its kind in place, legalizes it with every other cell held, and routes the changed nets
# again. It ends by printing what is left. Design repair with a wider margin was tried
# first: its new buffers were legalized away from their nets, and two violations became
# four, then five.

set limit_rounds [flow_setting ECO_LIMIT_ROUNDS 3]
# A driver of this drive or more is not made stronger; the wire is split instead
set strong_drive 4
set split_buffer BUFx4f_ASAP7_75t_L

proc count_rule_misses {} {
  global platform_rcx_rules
  extract_for_timing $platform_rcx_rules
  catch {unset_case_analysis [get_ports scan_en]}
  set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  read_sdc [flow_setting FLOW_SDC constraints/txg_func.sdc]
  return $misses
}

# Pins over their slew or capacitance limit, with scan_en free as in count_rule_misses
proc rule_violators {} {
  catch {unset_case_analysis [get_ports scan_en]}
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  read_sdc [flow_setting FLOW_SDC constraints/txg_func.sdc]
  set pins {}
  foreach line [split $text "\n"] {
    if {[string match *VIOLATED* $line]} {
      lappend pins [lindex $line 0]
    }
  }
  return [lsort -unique $pins]
}

# The next stronger cell of the same kind: same name but for the drive, which grows
proc stronger_master {master} {
  if {![regexp {^(.*)x(\d+)(f?)_(ASAP7_75t_[A-Z]+)$} $master -> base drive fast flavor]} {
    return ""
  }
  set best ""
  set best_drive 1e9
  foreach cell [get_lib_cells -quiet */${base}x*_${flavor}] {
    set name [get_name $cell]
    if {[regexp {^(.*)x(\d+)(f?)_(ASAP7_75t_[A-Z]+)$} $name -> other_base other other_fast other_flavor]
        && $other_base eq $base && $other_flavor eq $flavor} {
      if {$other > $drive && $other < $best_drive} {
        set best $name
        set best_drive $other
      }
    }
  }
  return $best
}

set rule_misses [count_rule_misses]
for {set limit_round 1} {$rule_misses > 0 && $limit_round <= $limit_rounds} {incr limit_round} {
  puts "layout: limits round $limit_round: $rule_misses slew and capacitance violations"
  # A weak driver gets a stronger cell; a load at the end of a long wire from a strong
  # driver gets a buffer of its own half way along the wire
  set drivers [dict create]
  set far_loads {}
  foreach name [rule_violators] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      set cell [get_cells -of_objects $driver]
      set master [get_property $cell ref_name]
      if {[regexp {x(\d+)f?_ASAP7} $master -> drive] && $drive >= $strong_drive
          && [get_property $pin direction] eq "input"} {
        lappend far_loads [list $pin $cell]
      } else {
        dict set drivers [get_full_name $cell] $cell
      }
    }
  }
  set before [net_shapes]
  remove_fillers
  global_route -start_incremental
  set resized {}
  dict for {name cell} $drivers {
    set master [get_property $cell ref_name]
    set stronger [stronger_master $master]
    if {$stronger eq ""} {
      puts "layout: $name ($master) has no stronger cell of its kind"
      continue
    }
    replace_cell $cell [get_lib_cells */$stronger]
    lappend resized [sta::sta_to_db_inst $cell]
    puts "layout: $name from $master to $stronger"
  }
  foreach far $far_loads {
    lassign $far pin cell
    lassign [[sta::sta_to_db_inst $cell] getLocation] x0 y0
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    # A wire that passes a macro goes round it, so the buffer stands beside the macro's
    # nearer long edge rather than legalized next to the load
    foreach macro [$block getInsts] {
      if {![[$macro getMaster] isBlock]} {
        continue
      }
      set box [$macro getBBox]
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        set core [$block getCoreArea]
        set above [expr {[$box yMax] + [to_dbu 1.0]}]
        set below [expr {[$box yMin] - [to_dbu 1.0]}]
        if {$below < [$core yMin] || ($above <= [$core yMax] && $above - $y < $y - $below)} {
          set y $above
        } else {
          set y $below
        }
      }
    }
    set x [to_um $x]
    set y [to_um $y]
    set count_before [llength [$block getInsts]]
    insert_buffer -buffer_cell $split_buffer -load_pins $pin -location [list $x $y] \
      -buffer_name limit_buffer -net_name limit_net
    foreach inst [$block getInsts] {
      if {[string match limit_buffer* [$inst getName]] && [lsearch -exact $resized $inst] < 0
          && [$inst getPlacementStatus] ne "LOCKED"} {
        lappend resized $inst
      }
    }
    puts [format "layout: %s gets a buffer at %.1f %.1f um, half way from %s" [get_full_name $pin] $x $y [get_full_name $cell]]
  }
  if {[llength $resized] == 0} {
    global_route -end_incremental
    filler_placement $fillers
    break
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $resized $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set after [net_shapes]
  set touched 0
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr touched
    }
  }
  puts "layout: $touched nets changed, their wires removed"
  global_route -end_incremental
  route_in_detail [flow_setting ROUTE_TIME_LIMIT 5400] -output_drc $layout/8_eco_drc.rpt
  filler_placement $fillers
  global_connect
  set markers [detailed_route_num_drvs]
  set rule_misses [count_rule_misses]
}
puts "layout: $rule_misses slew and capacitance violations left"
