# txg clock tree

source flow/txg/setup.tcl
source flow/txg/repair.tcl

# Read the procedures that stand for the router's own commands
source [flow_setting ROUTER_HOOKS tools/router_hooks.tcl]

load_stage 5_place
set layout [flow_setting LAYOUT_DIR build/layout]
set block [ord::get_db_block]
set core_clock [$block findNet clk]
set event_clock [$block findNet ev_clk]

# Estimate clock wires on M5
# The platform's default clock resistance is nearly three times that of M5, where the
# trunk and branches are routed, and would make the builder chain short buffer stages.
set_wire_rc -clock -layer M5

# Price the trunk on the layers that routing will give the clocks
set_routing_layers -signal M2-M7 -clock M4-M7

# Take the macro clock pins off the core clock
# The builder would put the macros on a tree of their own, clocked far from their
# registers; they join the register tree once it stands.
set macro_pins {}
foreach iterm [$core_clock getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_pins $iterm
  }
}
foreach iterm $macro_pins {
  $iterm disconnect
}
puts "layout: [llength $macro_pins] macro clock pins taken off clk"

# Find the branch regions: the four payload slices and the centre
set regions [payload_regions]
set branches {slice0 slice1 centre slice2 slice3}

# Sort the core clock's sinks into the branch regions by their x
set sinks [dict create]
foreach branch $branches {
  dict set sinks $branch {}
}
foreach iterm [$core_clock getITerms] {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set x [to_um $x]
  set found centre
  foreach branch $branches {
    lassign [dict get $regions $branch] x0 x1
    if {$x >= $x0 && $x < $x1} {
      set found $branch
    }
  }
  dict lappend sinks $found $iterm
}

# Put one branch buffer at the middle of its sinks, in the band above the macros
# Each branch net then carries one region's registers and clock gates, and the trunk
# from the clock pin feeds the five branch buffers.
set branch_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set branch_nets {}
foreach branch $branches {
  set members [dict get $sinks $branch]
  set x_sum 0.0
  set y_sum 0.0
  foreach iterm $members {
    lassign [[$iterm getInst] getLocation] x y
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
  }
  set count [llength $members]
  set x [expr {round($x_sum / $count)}]
  set y [expr {round($y_sum / $count)}]
  set net [odb::dbNet_create $block clk_$branch]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $branch_master clk_${branch}_buffer]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $core_clock
  [$buffer findITerm Y] connect $net
  foreach iterm $members {
    $iterm disconnect
    $iterm connect $net
  }
  lappend branch_nets $net
  puts [format "layout: branch %-6s %5d sinks, buffer at %.1f %.1f um" $branch $count [to_um $x] [to_um $y]]
}

# Feed each branch's clock gates from a buffer of their own, beside them
# Left on the branch net, a clock gate far from the branch buffer ends a long wire that
# also carries the branch's large buffers: the return gate at the die's south edge reached
# 71 ps of clock-pin slew at TT on the centre branch, and a lane gate of slice 2 62 ps,
# against 60 (run eco-csp). The feed buffer hangs on the trunk beside the branch buffers
# before the tree is built, so the builder balances the gated trees through it.
# Release 1.0's layout was built without it (CLOCK_GATE_FEED 0).
if {[flow_setting CLOCK_GATE_FEED 1]} {
  set feed_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  foreach branch $branches net $branch_nets {
    set gates {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend gates $iterm
      }
    }
    if {[llength $gates] == 0} {
      continue
    }
    set x_sum 0.0
    set y_sum 0.0
    foreach iterm $gates {
      lassign [[$iterm getInst] getLocation] x y
      set x_sum [expr {$x_sum + $x}]
      set y_sum [expr {$y_sum + $y}]
    }
    set x [expr {round($x_sum / [llength $gates])}]
    set y [expr {round($y_sum / [llength $gates])}]
    set feed_net [odb::dbNet_create $block clk_${branch}_gates]
    $feed_net setSigType CLOCK
    set buffer [odb::dbInst_create $block $feed_master clk_${branch}_gates_buffer]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $core_clock
    [$buffer findITerm Y] connect $feed_net
    foreach iterm $gates {
      $iterm disconnect
      $iterm connect $feed_net
    }
    puts [format "layout: branch %-6s %2d clock gates fed by a buffer at %.1f %.1f um" $branch \
      [llength $gates] [to_um $x] [to_um $y]]
  }
}
global_connect
detailed_placement

# Build the trunk, the branches and the gated trees in one pass
# The builder keeps the five branch buffers and balances through them, so each branch
# and each gated tree below it reaches its registers at the same time. The event clock
# gets its own small tree from its pin at the west end.
build_clock_tree 55 -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} -root_buf BUFx16f_ASAP7_75t_L \
  -apply_ndr none
report_cts

# Find the driver of a net
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Straighten the trunk above the branch buffers
# The builder may leave a trunk buffer beside its driver, or on the far side of it, and
# run a long wire to its loads. On release 1.1.2's layout at a density of 0.70 the trunk to
# slice 2 ran east, west and east again over some 360 um, and its last span of about 150 um,
# routed with detours, clocked slice 2's branch about 48 ps after the mean at SS and 59 ps
# at FF in sign-off's extraction, where the builder's estimate had it 20 to 35 ps after
# (run port-skew-1.1.2). Each trunk buffer moves, from the root down, to the middle between
# its driver and the centre of its loads, so that a long span is cut into two halves and
# the wire's delay, which grows with the square of its length, is about halved. The port
# stage below gives a stage more to port registers that this leaves early.
# Release 1.1.2's layout of run signoff-1.1.2b was built without it, nor the late port
# leaves of the port stage (CLOCK_TRUNK_STRAIGHTEN 0).
if {[flow_setting CLOCK_TRUNK_STRAIGHTEN 1]} {
  # The trunk: the builder's buffers from the clock port down to the branch buffers and
  # the clones that it makes of them
  set trunk {}
  set nets [list $core_clock]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
          continue
        }
        # The builder's trunk nets end in _clk; its branch nets name the branch
        set out [[$inst findITerm Y] getNet]
        if {![string match clknet_*_clk [$out getName]]} {
          continue
        }
        lappend trunk $inst
        lappend next $out
      }
    }
    set nets $next
  }
  for {set pass 1} {$pass <= 2} {incr pass} {
    set longest 0
    foreach inst $trunk {
      # The root, fed by the port, stays
      set driver [driver_of [[$inst findITerm A] getNet]]
      if {$driver eq "NULL"} {
        continue
      }
      lassign [$driver getLocation] driver_x driver_y
      set x_sum 0.0
      set y_sum 0.0
      set count 0
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        lassign [[$iterm getInst] getLocation] x y
        set x_sum [expr {$x_sum + $x}]
        set y_sum [expr {$y_sum + $y}]
        incr count
      }
      if {$count == 0} {
        continue
      }
      lassign [$inst getLocation] x y
      set load_x [expr {$x_sum / $count}]
      set load_y [expr {$y_sum / $count}]
      set span [expr {abs($x - $load_x) + abs($y - $load_y)}]
      set longest [expr {max($longest, $span)}]
      $inst setLocation [expr {round(($driver_x + $load_x) / 2.0)}] [expr {round(($driver_y + $load_y) / 2.0)}]
    }
    puts [format "layout: trunk pass %d, %d buffers, longest span to the loads' centre before it %.1f um" \
      $pass [llength $trunk] [to_um $longest]]
  }
  global_connect
  detailed_placement
}

# Split each leaf whose registers stand on both sides of a macro
# The builder clusters registers by distance and does not see a macro between them, so
# the routed leaf runs round the macro: two leaves of 32 registers round slice 1's last
# payload macro reached 69 ps of clock-pin slew at TT against 60 (run signoff-1.1). A
# second buffer of the leaf's kind, fed from the same net, takes the registers on the
# far side of the macro from the leaf's buffer.
# Release 1.0's layout was built without it (CLOCK_LEAF_SPLIT 0).
set macro_boxes {}
if {[flow_setting CLOCK_LEAF_SPLIT 1]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macro_boxes [$inst getBBox]
    }
  }
}
set split_leaves 0
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]]} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    continue
  }
  set driver_x [lindex [$driver getLocation] 0]
  foreach box $macro_boxes {
    set west {}
    set east {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      if {$y < [$box yMin] || $y > [$box yMax]} {
        continue
      }
      if {$x < [$box xMin]} {
        lappend west $iterm
      } elseif {$x > [$box xMax]} {
        lappend east $iterm
      }
    }
    if {[llength $west] == 0 || [llength $east] == 0} {
      continue
    }
    set far [expr {$driver_x < [$box xMin] ? $east : $west}]
    set sum_x 0
    set sum_y 0
    foreach iterm $far {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set name "[$driver getName]_far"
    set buffer [odb::dbInst_create $block [$driver getMaster] $name]
    set far_net [odb::dbNet_create $block "[$net getName]_far"]
    $far_net setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $far_net
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $far_net
    }
    $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $buffer setPlacementStatus PLACED
    puts [format "layout: leaf %s split at a macro, %d of its registers on %s" [$net getName] \
      [llength $far] $name]
    incr split_leaves
    break
  }
}
puts "layout: $split_leaves clock leaves split at a macro"

# Give each clock gate far from the buffer that drives it a buffer of that kind beside it
# The builder leaves some clock gates on upper nets of the tree, among large buffers; one
# 80 um from its driver reached 68 ps of clock-pin slew at TT with the gates fed as above
# (run eco-gf). The second buffer hangs on the driver's input net, so the gate keeps its
# number of stages.
set fed_gates 0
if {[flow_setting CLOCK_GATE_FEED 1]} {
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  foreach gate $gates {
    set iterm [$gate findITerm CLK]
    set net [$iterm getNet]
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    lassign [$gate getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= [to_dbu 30.0]} {
      continue
    }
    set name "[$driver getName]_gate$fed_gates"
    set buffer [odb::dbInst_create $block [$driver getMaster] $name]
    set gate_net [odb::dbNet_create $block "[$net getName]_gate$fed_gates"]
    $gate_net setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $gate_net
    $iterm disconnect
    $iterm connect $gate_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "layout: clock gate %s, %.1f um from %s, fed by %s" [$gate getName] \
      [to_um [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] [$driver getName] $name]
    incr fed_gates
  }
}
if {$split_leaves > 0 || $fed_gates > 0} {
  global_connect
  detailed_placement
}

# Tell whether a register's clock net comes from clk through buffers alone
proc is_plain_leaf {net} {
  while {$net ne "NULL"} {
    if {[$net getName] eq "clk"} {
      return 1
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Collect the ungated registers with their leaf nets
set leaves {}
set checked [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set name [$net getName]
  if {![dict exists $checked $name]} {
    dict set checked $name [is_plain_leaf $net]
  }
  if {[dict get $checked $name]} {
    lassign [$inst getLocation] x y
    lappend leaves [list $x $y $net]
  }
}
puts "layout: [llength $leaves] ungated registers to hang macros by"

# Hang each macro on the register tree with a leaf buffer of its own
# The buffer copies the leaf driver of the nearest ungated register and hangs on the same
# parent net, so the macro is clocked as that register is. It stands beside the macro's
# clock pins, because a leaf net stretched to the pin edge would detour round the macro.
set macro_clocks [dict create]
set macro_buffers [dict create]
foreach iterm $macro_pins {
  dict lappend macro_clocks [$iterm getInst] $iterm
}
dict for {macro iterms} $macro_clocks {
  lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
  set best NULL
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf x y net
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  set leaf_driver [driver_of $best]
  set parent [[$leaf_driver findITerm A] getNet]
  set name [string map {. _ \\ "" [ _ ] _} [$macro getName]]
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] ${name}_clock_buffer]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  set box [$macro getBBox]
  set side [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax]) ? -1 : 1}]
  set x [expr {$side < 0 ? [$box xMin] - [to_dbu 3.0] : [$box xMax] + [to_dbu 1.0]}]
  $buffer setLocation $x [expr {$pin_y - [to_dbu 0.27]}]
  $buffer setPlacementStatus PLACED
  dict set macro_buffers $macro $buffer
  puts [format "layout: %s clocked from %s by %s, like %s" [$macro getName] [$parent getName] \
    [$buffer getName] [$leaf_driver getName]]
}
global_connect
detailed_placement

# Mend the large hold classes in the tree and the chains
source flow/txg/cts_hold.tcl
global_connect
detailed_placement

# Clock the port registers at the mean arrival that the port budgets count from
source flow/txg/port_clocks.tcl
detailed_placement

# Read the constraints again with the tree built
# Port delays now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc [flow_setting FLOW_SDC constraints/txg_func.sdc]
estimate_parasitics -placement

# Report the tree before repair
report_clock_skew -digits 1
report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair slew and capacitance, setup at the slow corner and hold at the fast one
# The hold margin covers the gap between estimated and extracted wires.
repair_all_nets -slew_margin 20
repair_timing -setup -setup_margin 5
repair_hold -hold_margin 5 -max_buffer_percent 30
detailed_placement
check_placement

# Report the repaired timing at each corner
proc corner_slack {corner delay} {
  set worst 1e30
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

estimate_parasitics -placement
foreach corner {slow fast} {
  puts [format "layout: %s corner, worst setup slack %.1f ps, worst hold slack %.1f ps" $corner \
    [corner_slack $corner max] [corner_slack $corner min]]
}
report_tns -max -digits 1
report_tns -min -digits 1
report_clock_skew -digits 1
report_clock_latency -digits 1
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $layout/6_cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format end > $layout/6_cts_hold.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $layout/6_cts_paths.rpt
report_design_area

save_stage 6_cts
