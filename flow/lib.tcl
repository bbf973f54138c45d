# Layout flow library

# Read a setting from the environment, with a default
proc flow_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Read a saved stage and the constraints
proc load_stage {stage} {
  set layout [flow_setting LAYOUT_DIR build/layout]
  puts "layout: reading stage $stage"
  read_db $layout/$stage.odb
  read_sdc [flow_setting FLOW_SDC constraints/txg_flow.sdc]
}

# Write the database and a DEF of a stage
proc save_stage {stage} {
  set layout [flow_setting LAYOUT_DIR build/layout]
  file mkdir $layout
  puts "layout: writing stage $stage"
  write_db $layout/$stage.odb
  write_def $layout/$stage.def
}

# Convert microns to database units and back
proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc to_um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# List the instances of masters whose names match a pattern
proc instances_of {master_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Find the spans of the payload slices, the centre and the band above the macros
proc payload_regions {} {
  set regions [dict create]
  set band_y0 0
  foreach inst [instances_of fakeram_256x128] {
    regexp {slice\D*(\d+)\D} [$inst getName] -> slice
    set box [$inst getBBox]
    set x0 [to_um [$box xMin]]
    set x1 [to_um [$box xMax]]
    if {[dict exists $regions slice$slice]} {
      lassign [dict get $regions slice$slice] low high
      set x0 [expr {min($x0, $low)}]
      set x1 [expr {max($x1, $high)}]
    }
    dict set regions slice$slice [list $x0 $x1]
    set band_y0 [expr {max($band_y0, [to_um [$box yMax]])}]
  }
  dict set regions centre [list [lindex [dict get $regions slice1] 1] [lindex [dict get $regions slice2] 0]]
  set core [[ord::get_db_block] getCoreArea]
  dict set regions band [list $band_y0 [to_um [$core yMax]]]
  return $regions
}

# Read a pin-order file as a list of region and port pairs
proc read_pin_order {file} {
  set order {}
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign $line region port
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $port -> bus first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend order $region "$bus\[$bit\]"
      }
    } else {
      lappend order $region $port
    }
  }
  close $channel
  return $order
}

# Count the routing tracks that one strap blocks: those within spacing of its edge
proc tracks_blocked {layer_name width} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set pitch [to_um [$layer getPitch]]
  set least_width [to_um [$layer getWidth]]
  set spacing [to_um [$layer getSpacing [to_dbu $width]]]
  set reach [expr {$width / 2 + $spacing + $least_width / 2}]
  return [expr {2 * int(ceil($reach / $pitch - 1e-9)) - 1}]
}

# Collect the instance names of the synchronizer wrappers from the RTL
proc synchronizer_names {} {
  set names {}
  foreach file [glob -nocomplain {*}[flow_setting RTL_FILES rtl/*.v]] {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set pattern {\m(?:txg_sync|txg_reset_sync)\s+(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(}
    foreach {match name} [regexp -all -inline $pattern $text] {
      lappend names $name
    }
  }
  return [lsort -unique $names]
}

# Tell whether an instance lies inside one of the named wrappers
proc in_synchronizer {inst names} {
  foreach part [split [string map {\\ ""} [$inst getName]] "./"] {
    if {[lsearch -exact $names $part] >= 0} {
      return 1
    }
  }
  return 0
}

# Follow a clock net back through buffers and clock gates to its port
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach pin {CLK A} {
          set input [[$iterm getInst] findITerm $pin]
          if {$input ne "NULL"} {
            set next [$input getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# Find the port or cell that drives a net through buffers and inverters
# Returns the name and the count of inverters passed.
proc source_of {net} {
  set inverters 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverters]
      }
    }
    set driver "NULL"
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL"} {
      return [list "" $inverters]
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(CK)?INV} $master]} {
      incr inverters
    } elseif {![regexp {^(BUF|HB)} $master]} {
      return [list [$driver getName] $inverters]
    }
    set net [[$driver findITerm A] getNet]
  }
  return [list "" $inverters]
}
