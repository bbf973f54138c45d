# txg macro placement, keep-outs and taps

source flow/txg/setup.tcl
load_stage 1_floorplan
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [to_um [$core xMin]]
set core_y0 [to_um [$core yMin]]
set core_x1 [to_um [$core xMax]]
set core_y1 [to_um [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set site_width 0.054

# Set the keep-out around every macro
# A channel keeps rows of 14 um after the keep-outs and the snap of its rows to sites.
set macro_halo 1.0
set least_channel [expr {14.0 + 2 * $macro_halo + 2 * $site_width}]

# Place a macro with its lower-left corner on the manufacturing grid
proc place_on_grid {inst x y orientation} {
  set x [expr {round($x * 1000) / 1000.0}]
  set y [expr {round($y * 1000) / 1000.0}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "layout: %-60s %-3s at %9.3f %8.3f" [$inst getName] $orientation \
    [to_um [$box xMin]] [to_um [$box yMin]]]
}

# Find the payload macros by slice and bank
set payload [dict create]
foreach inst [instances_of fakeram_256x128] {
  if {![regexp {slice\D*(\d+)\D.*bank\D*(\d+)} [$inst getName] -> slice bank]} {
    error "layout: no slice and bank in the name [$inst getName]"
  }
  dict set payload $slice $bank $inst
}
if {[llength [instances_of fakeram_256x128]] != 16} {
  error "layout: expected 16 payload macros"
}

# Size the slices: a sixth of the strip each, or wider for the channels
set ram [[ord::get_db] findMaster fakeram_256x128]
set ram_width [to_um [$ram getWidth]]
set channel [expr {($core_width / 6.0 - 4 * $ram_width) / 2}]
if {$channel < $least_channel} {
  set channel $least_channel
}
set channel [expr {ceil($channel / $site_width) * $site_width}]
set slice_width [expr {4 * $ram_width + 2 * $channel}]
set slice_origin [list $core_x0 [expr {$core_x0 + $slice_width}] \
  [expr {$core_x1 - 2 * $slice_width}] [expr {$core_x1 - $slice_width}]]
puts [format "layout: slices %.3f um wide, pin channels %.3f um" $slice_width $channel]

# Stand each slice's banks on the south edge as two facing pairs
# The y of every macro puts its M4 pins on the M4 tracks (pitch 0.048 from 0.012).
set ram_y [expr {ceil(($core_y0 - 0.012) / 0.048) * 0.048}]
for {set slice 0} {$slice < 4} {incr slice} {
  set x0 [lindex $slice_origin $slice]
  for {set bank 0} {$bank < 4} {incr bank} {
    set pair [expr {$bank / 2}]
    set member [expr {$bank % 2}]
    set x [expr {$x0 + $pair * (2 * $ram_width + $channel) + $member * ($ram_width + $channel)}]
    place_on_grid [dict get $payload $slice $bank] $x $ram_y [expr {$member == 0 ? "MY" : "R0"}]
  }
}

# Find the register files by their memory names
proc find_regfile {name} {
  foreach inst [instances_of fakeregfile_*] {
    if {[string match *$name* [$inst getName]]} {
      return $inst
    }
  }
  error "layout: no register file named like $name"
}

# Hang the register files from the north edge of the centre
# Order memories west, tag tables in the middle under the completion pins,
# translation results east under the ATS pins.
set centre_x0 [expr {$core_x0 + 2 * $slice_width}]
set centre_width [expr {$core_width - 4 * $slice_width}]
set regfile_width [to_um [[[ord::get_db] findMaster fakeregfile_128x64] getWidth]]
proc north_y {inst} {
  global core_y1
  set height [to_um [[$inst getMaster] getHeight]]
  return [expr {floor(($core_y1 - $height - 0.012) / 0.048) * 0.048}]
}
# Put a register file's M4 pin column between two M5 tracks
# The M5 tracks lie at 0.012 + 0.048 k. A track through the 24 nm pin column lets the router
# drop a V4 onto the pins whose M4 enclosure reaches the macro's own supply stripes, so the
# column starts 12 nm past a track.
proc pins_between_tracks {inst x orientation} {
  set width [to_um [[$inst getMaster] getWidth]]
  if {$orientation eq "MY"} {
    set pin_x [expr {$x + $width - 0.024}]
  } else {
    set pin_x $x
  }
  set snapped [expr {floor(($pin_x - 0.024) / 0.048) * 0.048 + 0.024}]
  return [expr {$x + $snapped - $pin_x}]
}

foreach {first second share} {ring_mem entry_mem 0.25 tag_mem0 tag_mem1 0.50} {
  set left [expr {$centre_x0 + $share * $centre_width - $regfile_width - $least_channel / 2}]
  set inst [find_regfile $first]
  place_on_grid $inst [pins_between_tracks $inst $left MY] [north_y $inst] MY
  set inst [find_regfile $second]
  set x [expr {$left + $regfile_width + $least_channel}]
  place_on_grid $inst [pins_between_tracks $inst $x R0] [north_y $inst] R0
}
set inst [find_regfile result_mem]
set x [expr {$centre_x0 + 0.75 * $centre_width}]
place_on_grid $inst [pins_between_tracks $inst $x R0] [north_y $inst] R0

# Cut rows around macros, drop pieces under 14 um, add taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14.0

save_stage 2_macros
