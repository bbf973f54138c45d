# Floorplan and scan check

source flow/lib.tcl
source checks/pending.tcl
set platform [flow_setting PLATFORM_DIR build/platform]
source $platform/files.tcl
read_lef $platform_tech_lef
read_lef $platform_cell_lef_lvt
read_lef $platform_cell_lef_slvt
read_lef $platform_cell_lef_rvt
foreach lef $platform_macro_lef {
  read_lef $lef
}
set layout [flow_setting LAYOUT_DIR build/layout]
set stage [flow_setting CHECK_STAGE 5_place]
read_db $layout/$stage.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0

# Print one item and count it when it fails
proc item {name passed detail} {
  global failures
  puts [format "%-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr failures
  }
}

# Tell whether two boxes overlap, with a margin in microns around the first
proc overlaps {box other margin} {
  set margin [to_dbu $margin]
  expr {[$box xMin] - $margin < [$other xMax] && [$other xMin] < [$box xMax] + $margin &&
        [$box yMin] - $margin < [$other yMax] && [$other yMin] < [$box yMax] + $margin}
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[to_um [$core dx]] * [to_um [$core dy]]}]
set macros [instances_of fake*]

# Check the outline's aspect
set aspect [expr {double([$die dx]) / [$die dy]}]
item outline [expr {abs($aspect - 6.0) <= 0.3}] [format "die %.3f x %.3f um, aspect %.2f (6 +- 0.3)" \
  [to_um [$die dx]] [to_um [$die dy]] $aspect]

# Check the starting utilization
set macro_area 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [to_um [$box dx]] * [to_um [$box dy]]}]
}
set start [odb::dbDoubleProperty_find $block start_cell_area]
if {$start eq "NULL"} {
  item utilization 0 "the database holds no measured cell area of synthesis"
} else {
  set percent [expr {100.0 * ([$start getValue] + $macro_area) / $core_area}]
  set figure [format "%.1f%%" $percent]
  set detail "$figure of the core at start (50 +- 2)"
  if {abs($percent - 50.0) > 2.0 && [listed_miss start_utilization $figure]} {
    puts [format "%-4s %-22s %s" MISS utilization "$detail, listed in signoff/pending as start_utilization"]
  } else {
    item utilization [expr {abs($percent - 50.0) <= 2.0}] $detail
  }
}
set placed_area 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set placed_area [expr {$placed_area + [to_um [$box dx]] * [to_um [$box dy]]}]
}
puts [format "info utilization now %.1f%% with taps and repair" [expr {100.0 * $placed_area / $core_area}]]

# Check the macros' count, grid and placement
set grid [$tech getManufacturingGrid]
set off_grid {}
set outside {}
set overlapping {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend off_grid [$inst getName]
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps $box [$other getBBox] -0.001]} {
      lappend overlapping [$inst getName]
    }
  }
}
item macro_count [expr {[llength [instances_of fakeram_256x128]] == 16 && [llength $macros] == 21}] \
  "[llength [instances_of fakeram_256x128]] payload macros, [llength $macros] in all (16, 21)"
item macro_grid [expr {[llength $off_grid] == 0 && [llength $outside] == 0 && [llength $overlapping] == 0}] \
  "[llength $off_grid] off the manufacturing grid, [llength $outside] outside the core, [llength $overlapping] overlapping"

# Check the payload macros' orientation and order
set wrong {}
set channels {}
foreach slice {0 1 2 3} {
  set banks {}
  foreach inst [instances_of fakeram_256x128] {
    if {[regexp {slice\D*(\d+)\D} [$inst getName] -> index] && $index == $slice} {
      lappend banks [list [[$inst getBBox] xMin] $inst]
    }
  }
  set expected {MY R0 MY R0}
  set position 0
  set previous ""
  foreach pair [lsort -integer -index 0 $banks] {
    set inst [lindex $pair 1]
    set box [$inst getBBox]
    if {[$inst getOrient] ne [lindex $expected $position] || [$box yMin] - [$core yMin] > [to_dbu 0.27]} {
      lappend wrong [$inst getName]
    }
    if {$position % 2 == 1} {
      lappend channels [to_um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
    }
    set previous $inst
    incr position
  }
}
item macro_orientation [expr {[llength $wrong] == 0}] \
  "[llength $wrong] payload macros not standing MY, R0, MY, R0 on the south edge"
set least [tcl::mathfunc::min {*}$channels]
item macro_channels [expr {$least >= 14.0}] [format "narrowest of %d pin channels %.3f um (at least 14)" [llength $channels] $least]

# Check that slices 0 and 1 lie west of the centre and slices 2 and 3 east of it
set regions [payload_regions]
set edges {}
foreach region {slice0 slice1 centre slice2 slice3} {
  lappend edges {*}[dict get $regions $region]
}
item slice_order [expr {$edges eq [lsort -real $edges]}] [format "west to east: %s" [join [lmap value $edges {format %.1f $value}] " "]]

# Check that the register files stand upright in the centre
lassign [dict get $regions centre] centre_x0 centre_x1
set astray {}
foreach inst [instances_of fakeregfile_*] {
  set box [$inst getBBox]
  if {[to_um [$box xMin]] < $centre_x0 || [to_um [$box xMax]] > $centre_x1 || [$inst getOrient] ni {R0 MY}} {
    lappend astray [$inst getName]
  }
}
item register_files [expr {[llength $astray] == 0}] "[llength $astray] of 5 outside the centre or not upright"

# Check the keep-outs and the rows beside macros
set keep_out 1.0
set crowded {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  foreach macro $macros {
    if {[overlaps [$macro getBBox] [$inst getBBox] [expr {$keep_out - 0.001}]]} {
      lappend crowded [$inst getName]
    }
  }
}
set short_rows 0
set rows_in_keep_out 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[to_um [$box dx]] < 14.0} {
    incr short_rows
  }
  foreach macro $macros {
    if {[overlaps [$macro getBBox] $box [expr {$keep_out - 0.001}]]} {
      incr rows_in_keep_out
    }
  }
}
item keep_out [expr {[llength $crowded] == 0 && $rows_in_keep_out == 0}] \
  "[llength $crowded] cells and $rows_in_keep_out rows within $keep_out um of a macro"
item short_rows [expr {$short_rows == 0}] "$short_rows rows under 14 um"

# Check that M5 straps reach every macro's M4 supply stripes
set unfed {}
foreach net_name {VDD VSS} {
  set vias {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        continue
      }
      set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
      if {[[$via getBottomLayer] getName] eq "M4"} {
        lappend vias [$wire getBox]
      }
    }
  }
  foreach inst $macros {
    set count 0
    foreach box $vias {
      if {[overlaps [$inst getBBox] $box 0]} {
        incr count
      }
    }
    if {$count == 0} {
      lappend unfed "[$inst getName] $net_name"
    }
  }
}
item macro_supply [expr {[llength $unfed] == 0}] "[llength $unfed] macro supplies without an M4 to M5 via [lrange $unfed 0 2]"

# Check that no M5 strap lies within 1 um outside a macro's pin edge
set crowded_pins {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} {
        continue
      }
      foreach inst $macros {
        set box [$inst getBBox]
        if {[$wire yMax] <= [$box yMin] || [$wire yMin] >= [$box yMax]} {
          continue
        }
        if {[$inst getOrient] eq "R0"} {
          set near [expr {[$wire xMax] > [$box xMin] - [to_dbu 1.0] && [$wire xMin] < [$box xMin]}]
        } else {
          set near [expr {[$wire xMin] < [$box xMax] + [to_dbu 1.0] && [$wire xMax] > [$box xMax]}]
        }
        if {$near} {
          lappend crowded_pins [$inst getName]
        }
      }
    }
  }
}
item pin_access [expr {[llength $crowded_pins] == 0}] "[llength $crowded_pins] M5 straps within 1 um outside a macro's pin edge [lrange $crowded_pins 0 2]"

# Check each pin against the pin files
set pin_dir [flow_setting PIN_DIR flow/txg]
set misplaced {}
set out_of_order {}
set named 0
foreach edge {north south west east} {
  set previous -1
  foreach {region port} [read_pin_order $pin_dir/pins_$edge.txt] {
    incr named
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
      lappend misplaced $port
      continue
    }
    set box [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getBox]
    lassign [dict get $regions $region] low high
    switch $edge {
      north {set on_edge [expr {[$box yMax] == [$die yMax]}]; set along [to_um [$box xCenter]]}
      south {set on_edge [expr {[$box yMin] == [$die yMin]}]; set along [to_um [$box xCenter]]}
      west  {set on_edge [expr {[$box xMin] == [$die xMin]}]; set along [to_um [$box yCenter]]}
      east  {set on_edge [expr {[$box xMax] == [$die xMax]}]; set along [to_um [$box yCenter]]}
    }
    if {!$on_edge || $along < $low || $along > $high} {
      lappend misplaced $port
    }
    if {$along <= $previous} {
      lappend out_of_order $port
    }
    set previous $along
  }
}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
item pin_sides [expr {[llength $misplaced] == 0 && $named == $signal_ports}] \
  "$named of $signal_ports ports named, [llength $misplaced] off their edge or region [lrange $misplaced 0 4]"
item pin_order [expr {[llength $out_of_order] == 0}] \
  "[llength $out_of_order] ports not past the port before them on their edge [lrange $out_of_order 0 4]"

# Check that nothing is drawn or routed above M7
set top [[$tech findLayer M7] getRoutingLevel]
set high_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top} {
    lappend high_layers [$layer getName]
  }
}
set high_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > $top} {
        incr high_shapes
      }
    }
  }
}
set max_layer [$block getMaxRoutingLayer]
item routing_layers [expr {$max_layer > 0 && $max_layer <= $top && $high_shapes == 0}] \
  "signal layers up to level $max_layer (M7 is $top), $high_shapes supply shapes above M7, platform layers above M7: [join $high_layers {, }]"

# Measure the grid's share of the tracks
# A track counts by the length of it, inside the core, over which a strap is within
# spacing reach, as the grid table of the hand-off counts it. Straps that end at a
# register file's outline take only that part of a track.
foreach {layer limit} {M5 15.0 M6 15.0 M7 25.0} {
  set tech_layer [$tech findLayer $layer]
  set vertical [expr {[$tech_layer getDirection] eq "VERTICAL"}]
  set track_grid [$block findTrackGrid $tech_layer]
  set tracks [expr {$vertical ? [$track_grid getGridX] : [$track_grid getGridY]}]
  set low [expr {$vertical ? [$core xMin] : [$core yMin]}]
  set high [expr {$vertical ? [$core xMax] : [$core yMax]}]
  set along_low [expr {$vertical ? [$core yMin] : [$core xMin]}]
  set along_high [expr {$vertical ? [$core yMax] : [$core xMax]}]
  set least_width [$tech_layer getWidth]
  set straps {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $tech_layer} {
          continue
        }
        set width [expr {$vertical ? [$wire getDX] : [$wire getDY]}]
        set length [expr {$vertical ? [$wire getDY] : [$wire getDX]}]
        if {$length > $width} {
          set reach [expr {[$tech_layer getSpacing $width] + $least_width / 2}]
          set from [expr {max($along_low, $vertical ? [$wire yMin] : [$wire xMin])}]
          set to [expr {min($along_high, $vertical ? [$wire yMax] : [$wire xMax])}]
          if {$vertical} {
            lappend straps [list [expr {[$wire xMin] - $reach}] [expr {[$wire xMax] + $reach}] $from $to]
          } else {
            lappend straps [list [expr {[$wire yMin] - $reach}] [expr {[$wire yMax] + $reach}] $from $to]
          }
        }
      }
    }
  }
  set total 0
  set touched 0
  set taken 0
  foreach track $tracks {
    if {$track < $low || $track > $high} {
      continue
    }
    incr total
    set spans {}
    foreach strap $straps {
      lassign $strap near far from to
      if {$track > $near && $track < $far && $to > $from} {
        lappend spans [list $from $to]
      }
    }
    if {[llength $spans] == 0} {
      continue
    }
    incr touched
    set end ""
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span from to
      if {$end eq "" || $from > $end} {
        set taken [expr {$taken + $to - $from}]
        set end $to
      } elseif {$to > $end} {
        set taken [expr {$taken + $to - $end}]
        set end $to
      }
    }
  }
  set share [expr {$total ? 100.0 * $taken / ($total * double($along_high - $along_low)) : 100.0}]
  item grid_$layer [expr {$total > 0 && $share <= $limit}] \
    [format "straps take %.1f%% of %d tracks by length, %d tracks touched (at most %.0f%%)" $share $total $touched $limit]
}

# Check the chains against their written order and the netlist
set chain_file [flow_setting CHAIN_FILE $layout/scan_chains.txt]
if {![file exists $chain_file]} {
  item scan_chains 0 "$chain_file is missing"
} else {
  set channel [open $chain_file]
  set chains [dict create]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^chain (\d+) } $line -> chain]} {
      dict set chains $chain {}
    } elseif {$line ne "" && [string index $line 0] ne "#"} {
      dict lappend chains $chain $line
    }
  }
  close $channel
  set broken {}
  set lengths {}
  set listed [dict create]
  dict for {chain flops} $chains {
    set expected "scan_in\[$chain\]"
    foreach name $flops {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
      if {$inst eq "NULL" || [$inst findITerm SI] eq "NULL"} {
        lappend broken "$name missing"
        break
      }
      lassign [source_of [[$inst findITerm SI] getNet]] source inverters
      if {$source ne $expected || $inverters % 2} {
        lappend broken "$name in chain $chain"
        break
      }
      dict set listed [$inst getName] $chain
      set expected [$inst getName]
    }
    lassign [source_of [[$block findBTerm "scan_out\[$chain\]"] getNet]] source inverters
    if {$source ne $expected || $inverters % 2} {
      lappend broken "scan_out\[$chain\]"
    }
    lappend lengths [llength $flops]
  }
  set synchronizers [synchronizer_names]
  set unchained 0
  set synchronized 0
  set wrong_clock 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[dict exists $listed $name]} {
      set port [clock_port [[$inst findITerm CLK] getNet]]
      if {$port ne ([dict get $listed $name] == 15 ? "ev_clk" : "clk")} {
        incr wrong_clock
      }
      if {[in_synchronizer $inst $synchronizers]} {
        incr synchronized
      }
    } elseif {[string match SDF* $master] || ([string match DFF* $master] && ![in_synchronizer $inst $synchronizers])} {
      incr unchained
    }
  }
  set passed [expr {[dict size $chains] == 16 && [llength $broken] == 0 && $unchained == 0}]
  item scan_chains $passed \
    "[dict size $chains] chains (16) of [join $lengths /] flip-flops, [llength $broken] broken [lrange $broken 0 2], $unchained flip-flops outside"
  item scan_domains [expr {$wrong_clock == 0 && $synchronized == 0}] \
    "$wrong_clock chained flip-flops on the other clock (chain 15 is ev_clk), $synchronized synchronizer flip-flops chained"
  set scan_enable [[$block findBTerm scan_en] getNet]
  set reached 0
  set missed 0
  foreach inst [$block getInsts] {
    set se [$inst findITerm SE]
    if {$se ne "NULL" && [string match SDF* [[$inst getMaster] getName]]} {
      lassign [source_of [$se getNet]] source inverters
      if {$source eq "scan_en" && $inverters % 2 == 0} {
        incr reached
      } else {
        incr missed
      }
    }
  }
  set tree [list $scan_enable]
  set largest 0
  set direct 0
  for {set index 0} {$index < [llength $tree]} {incr index} {
    set loads 0
    foreach iterm [[lindex $tree $index] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
        lappend tree [[$inst findITerm Y] getNet]
      } elseif {$index == 0 && [string match SDF* [[$inst getMaster] getName]]} {
        incr direct
      }
    }
    set largest [expr {max($largest, $loads)}]
  }
  item scan_enable [expr {$missed == 0 && $direct == 0 && $largest <= 100}] \
    "$reached scan enables reached, $missed not; tree of [llength $tree] nets, $direct flip-flops on the port's own net, largest fanout $largest (at most 100)"
}

puts "floorplan check: $failures failed"
exit [expr {$failures > 0}]
