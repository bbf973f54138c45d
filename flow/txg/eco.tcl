# txg routed ECO

source flow/txg/setup.tcl
source flow/txg/repair.tcl

# Read the procedures that stand for the router's own commands
source [flow_setting ROUTER_HOOKS tools/router_hooks.tcl]

set ::clock_tree_built 1
load_stage 7_route
set layout [flow_setting LAYOUT_DIR build/layout]
set platform [flow_setting PLATFORM_DIR build/platform]
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# Let repair spend area on the last picoseconds
# The repair weighs area against period and stopped short of the target with a quarter of
# the core still free (run port-clocks), so the ECO prices period higher.
price_period [flow_setting ECO_AREA_PER_PERIOD 10]

proc corner_slack {corner delay} {
  set worst 1e30
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# Take the worst slacks of the extracted layout
proc worst_slacks {label} {
  global platform_rcx_rules
  extract_for_timing $platform_rcx_rules
  set setup 1e30
  set hold 1e30
  foreach corner {slow fast} {
    set corner_setup [corner_slack $corner max]
    set corner_hold [corner_slack $corner min]
    puts [format "layout: %s, %s corner, worst setup slack %.1f ps, worst hold slack %.1f ps" \
      $label $corner $corner_setup $corner_hold]
    set setup [expr {min($setup, $corner_setup)}]
    set hold [expr {min($hold, $corner_hold)}]
  }
  return [list $setup $hold]
}

# Describe each net by its pins and their places
proc net_shapes {} {
  set shapes [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]/[$inst getLocation]/[$inst getOrient]
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

# Fillers of each threshold voltage
set fillers {}
foreach flavor {L SL R} {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}

# Mend in rounds until nothing is left or the rounds run out
# One round left a hold end at 0.4 ps on the first routed layout, and a second round on a
# copy cleared it. With the port registers clocked at the mean (run port-clocks), two
# rounds left setup at -0.02 ps at the slow corner and a third took it to +1.0 ps, so three
# rounds are the default; a round with nothing to mend changes nothing.
set rounds [flow_setting ECO_ROUNDS 3]

# Keep a setup margin over sign-off's view
# With a margin of 2 ps the repair stopped at +1.0 to +1.3 ps at the slow corner (run
# port-clocks), so a few picoseconds of difference between this stage's extraction and
# sign-off's would decide the run; the stage now repairs up to 10 ps.
set setup_margin [flow_setting ECO_SETUP_MARGIN 10]

# Keep a hold margin over sign-off's view
# On the release layout (run grid-d) this stage read +4.4 ps of hold at the fast corner
# and sign-off -0.7 ps on one end, so hold is mended up to 10 ps here.
set hold_margin [flow_setting ECO_HOLD_MARGIN 10]
set timing_misses 0
set markers 0
for {set round 1} {$round <= $rounds} {incr round} {
  puts "layout: ECO round $round of $rounds"
  # Find what is left to mend
  lassign [worst_slacks "routed"] setup hold
  set markers [count_route_violations]
  puts "layout: routed database has $markers router violations"
  set timing_misses [expr {$setup < $setup_margin || $hold < $hold_margin}]

  # Count slew and capacitance violations, the scan enable tree too
  catch {unset_case_analysis [get_ports scan_en]}
  set rule_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  read_sdc [flow_setting FLOW_SDC constraints/txg_func.sdc]
  puts "layout: $rule_misses slew and capacitance violations"
  set timing_misses [expr {$timing_misses || $rule_misses > 0}]

  # Mend timing with new and resized cells, then route their nets again
  # Unchanged cells are locked while the new ones are legalized, and every net whose pins
  # changed or moved loses its wires, so the router takes it up again.
  if {$timing_misses} {
    puts "layout: repairing timing and limits on the extracted layout"
    set before [net_shapes]
    set masters [dict create]
    foreach inst [$block getInsts] {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    remove_fillers
    global_route -start_incremental
    repair_all_nets -slew_margin 10
    repair_timing -setup -setup_margin $setup_margin
    repair_hold -hold_margin $hold_margin -max_buffer_percent 30
    set locked {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] \
          && [$inst getPlacementStatus] eq "PLACED"} {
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
        set net [$block findNet $name]
        set wire [$net getWire]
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
  } elseif {$markers > 0} {
    puts "layout: mending $markers router violations"
    set markers [mend_route_violations]
  } else {
    puts "layout: nothing to mend"
    break
  }
  if {!$timing_misses} {
    break
  }
}

# Mend what the last round's new buffers and wires broke of slew and capacitance
source flow/txg/eco_limits.tcl
puts "layout: $markers router violations left"

# Write the stage and the final database before extraction
check_placement
save_stage 8_eco
write_db $layout/final.odb
write_def $layout/final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fillers] $layout/final.v
puts "layout: wrote final.odb, final.def and final.v"

# Report the final timing
worst_slacks "after the ECO"
report_tns -max -digits 1
report_tns -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $layout/8_eco_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format end > $layout/8_eco_hold.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $layout/8_eco_paths.rpt
report_design_area
