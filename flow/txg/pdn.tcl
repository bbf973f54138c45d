# txg power grid

source flow/txg/setup.tcl
load_stage 3_pins
set block [ord::get_db_block]

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Size each strap layer from its track pitch and its share of the tracks
# A VDD and VSS pair per pitch; share is the tracks they block over the tracks of one pitch.
# The vertical layers take nearly their limits (15% and 25%), because the supply enters only
# at the long edges and must cross half the strip's height, while the wide buses run east to
# west on M4 and M6. M6 keeps 13%, and the straps over the register files bring it near 14%.
set straps [dict create]
foreach {layer width share} {M5 0.120 0.14 M6 0.288 0.13 M7 0.544 0.24} {
  set track_pitch [to_um [[[ord::get_db_tech] findLayer $layer] getPitch]]
  set blocked [expr {2 * [tracks_blocked $layer $width]}]
  set tracks [expr {int(ceil($blocked / $share))}]
  set pitch [expr {$tracks * $track_pitch}]
  dict set straps $layer [list $width $pitch]
  puts [format "layout: %s straps %.3f um wide at %.3f um, %d of %d tracks, %.1f%%" \
    $layer $width $pitch $blocked $tracks [expr {100.0 * $blocked / $tracks}]]
}

# Build the core grid: rails on M1 and M2, straps on M5, M6 and M7
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach layer {M5 M6} {
  lassign [dict get $straps $layer] width pitch
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset [expr {$pitch / 4}] \
    -spacing [expr {$pitch / 2 - $width}] -snap_to_grid
}

# Run M7 north to south onto both long edges, where the supply enters
lassign [dict get $straps M7] width pitch
add_pdn_stripe -grid core -layer M7 -width $width -pitch $pitch -offset [expr {$pitch / 4}] \
  -spacing [expr {$pitch / 2 - $width}] -snap_to_grid -extend_to_boundary

# Join the layers; V6 cuts at 78 nm pitch keep the deck's V6 spacing
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# Join the core's M5 straps, which run over every macro, to its M4 supply stripes
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo 0
add_pdn_connect -grid macros -layers {M4 M5}

# Keep M5 straps out of each macro's pin access: a band from 1 um outside its pin edge to
# 0.2 um inside, blocked while the grid is built
# A strap 0.4 um outside a register file's pins, with its vias, left the router unable to
# reach them cleanly.
set blocked {}
foreach inst [instances_of fake*] {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set x0 [expr {[$box xMin] - [to_dbu 1.0]}]
    set x1 [expr {[$box xMin] + [to_dbu 0.2]}]
  } else {
    set x0 [expr {[$box xMax] - [to_dbu 0.2]}]
    set x1 [expr {[$box xMax] + [to_dbu 1.0]}]
  }
  lappend blocked [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M5] $x0 [$box yMin] $x1 [$box yMax]]
}
pdngen
foreach obstruction $blocked {
  odb::dbObstruction_destroy $obstruction
}
# Add straps over the register files, three in each gap between the core's
# Each file draws 6.6 mW through 16.8 um to 33.6 um of height. At the core's pitches a single
# M5 strap took a file's whole current from its M4 stripes, and the static drop at the file
# was twice that of the cells around it. The new straps have the core's widths, so they reuse
# the vias that the grid already has at such crossings.
proc strap_centres {layer_name low high} {
  set centres {}
  foreach net_name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} {
          continue
        }
        set vertical [expr {[$wire getDY] > [$wire getDX]}]
        set from [expr {$vertical ? [$wire yMin] : [$wire xMin]}]
        set to [expr {$vertical ? [$wire yMax] : [$wire xMax]}]
        if {min($to, $high) - max($from, $low) > ($high - $low) / 2} {
          set centre [expr {$vertical ? ([$wire xMin] + [$wire xMax]) / 2 : ([$wire yMin] + [$wire yMax]) / 2}]
          lappend centres [list $centre $net_name]
        }
      }
    }
  }
  return [lsort -integer -index 0 -unique $centres]
}

proc via_between {net_name lower upper box} {
  lassign $box x0 y0 x1 y1
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] || [$wire xMin] < $x0 || [$wire xMax] > $x1 || [$wire yMin] < $y0 || [$wire yMax] > $y1} {
        continue
      }
      set via [$wire getBlockVia]
      if {$via eq "NULL"} {
        continue
      }
      if {[[$via getBottomLayer] getName] eq $lower && [[$via getTopLayer] getName] eq $upper} {
        return $via
      }
    }
  }
  error "layout: no $lower to $upper via of $net_name inside $box"
}

set m5_width [to_dbu [lindex [dict get $straps M5] 0]]
set m6_width [to_dbu [lindex [dict get $straps M6] 0]]
set m5_grid [lsort -integer [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]]
set m6_grid [lsort -integer [[$block findTrackGrid [[ord::get_db_tech] findLayer M6]] getGridY]]
set added 0

# Split each gap between core straps into four, so three straps go in each
# The two nearer a core strap take its net.
proc gap_straps {centres grid} {
  set straps {}
  foreach low [lrange $centres 0 end-1] high [lrange $centres 1 end] {
    foreach quarter {1 2 3} {
      set position [expr {[lindex $low 0] + ([lindex $high 0] - [lindex $low 0]) * $quarter / 4}]
      set index [lsearch -integer -sorted -bisect $grid $position]
      set track [lindex $grid $index]
      if {$index + 1 < [llength $grid] && [lindex $grid [expr {$index + 1}]] - $position < $position - $track} {
        set track [lindex $grid [expr {$index + 1}]]
      }
      lappend straps [list $track [lindex [expr {$quarter < 3 ? $low : $high}] 1]]
    }
  }
  return $straps
}

foreach inst [instances_of fakeregfile_*] {
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set inside [list $x0 $y0 $x1 $y1]
  set around [list [expr {$x0 - [to_dbu 20]}] $y0 [expr {$x1 + [to_dbu 20]}] $y1]
  if {[$inst getOrient] eq "R0"} {
    set band [list [expr {$x0 - [to_dbu 1.0]}] [expr {$x0 + [to_dbu 0.2]}]]
  } else {
    set band [list [expr {$x1 - [to_dbu 0.2]}] [expr {$x1 + [to_dbu 1.0]}]]
  }

  # Find the file's supply stripes on M4
  set stripes [dict create VDD {} VSS {}]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net_name [expr {[$mterm getSigType] eq "POWER" ? "VDD" : "VSS"}]
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] eq "M4"} {
          dict lappend stripes $net_name [list [expr {$y0 + [$shape yMin]}] [expr {$y0 + [$shape yMax]}]]
        }
      }
    }
  }

  # Lay M5 straps between the core's, clear of the pin band
  set m5 [strap_centres M5 $y0 $y1]
  set new_m5 {}
  foreach strap [gap_straps $m5 $m5_grid] {
    lassign $strap x net_name
    set low [expr {$x - $m5_width / 2}]
    set high [expr {$low + $m5_width}]
    if {$low < $x0 + [to_dbu 0.2] || $high > $x1 - [to_dbu 0.2]} {
      continue
    }
    if {$high > [lindex $band 0] && $low < [lindex $band 1]} {
      continue
    }
    set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M5] $low $y0 $high $y1 STRIPE
    lappend new_m5 [list $x $net_name]
    incr added

    # Drop vias to each of the file's stripes of that net
    set via [via_between $net_name M4 M5 $inside]
    foreach stripe [dict get $stripes $net_name] {
      odb::dbSBox_create $swire $via $x [expr {([lindex $stripe 0] + [lindex $stripe 1]) / 2}] STRIPE
    }
  }

  # Lay M6 straps between the core's, on M6 tracks, across the file
  set m6 [strap_centres M6 $x0 $x1]
  set all_m5 [concat [strap_centres M5 $y0 $y1] $new_m5]
  set m7 [strap_centres M7 $y0 $y1]
  foreach strap [gap_straps $m6 $m6_grid] {
    lassign $strap y net_name
    if {$y < $y0 + $m6_width || $y > $y1 - $m6_width} {
      continue
    }
    set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M6] $x0 [expr {$y - $m6_width / 2}] \
      $x1 [expr {$y + $m6_width / 2}] STRIPE
    incr added

    # Join it to the M5 and M7 straps of its net that cross it
    set via56 [via_between $net_name M5 M6 $around]
    set via67 [via_between $net_name M6 M7 $around]
    foreach crossing $all_m5 {
      lassign $crossing x strap_net
      if {$strap_net eq $net_name && $x > $x0 && $x < $x1} {
        odb::dbSBox_create $swire $via56 $x $y STRIPE
      }
    }
    foreach crossing $m7 {
      lassign $crossing x strap_net
      if {$strap_net eq $net_name && $x - [to_dbu 0.272] > $x0 && $x + [to_dbu 0.272] < $x1} {
        odb::dbSBox_create $swire $via67 $x $y STRIPE
      }
    }
  }

  # Join the new M5 straps to the core's M6 straps of their net
  foreach strap $new_m5 {
    lassign $strap x net_name
    set via56 [via_between $net_name M5 M6 $around]
    set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    foreach crossing $m6 {
      lassign $crossing y strap_net
      if {$strap_net eq $net_name && $y > $y0 && $y < $y1} {
        odb::dbSBox_create $swire $via56 $x $y STRIPE
      }
    }
  }
}
puts "layout: $added straps added over the register files"

check_power_grid -net VDD
check_power_grid -net VSS

# Write both ends of every M7 strap as the supply sources for sign-off
set layout [flow_setting LAYOUT_DIR build/layout]
file mkdir $layout
set channel [open $layout/power_sources.toml w]
puts $channel "# Generated by flow/txg/pdn.tcl: both ends of every M7 strap, on the long edges"
puts $channel "\[power.sources\]"
foreach net_name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} {
        continue
      }
      set x [expr {([to_um [$wire xMin]] + [to_um [$wire xMax]]) / 2}]
      lappend points [format {["M7", %.3f, %.3f]} $x [expr {[to_um [$wire yMin]] + 0.1}]]
      lappend points [format {["M7", %.3f, %.3f]} $x [expr {[to_um [$wire yMax]] - 0.1}]]
    }
  }
  puts $channel "$net_name = \[\n  [join $points ",\n  "]\n\]"
  puts "layout: [llength $points] supply sources on $net_name"
}
close $channel

save_stage 4_pdn
