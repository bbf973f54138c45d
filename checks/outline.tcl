# Outline and starting utilization

source checks/open_layout.tcl
source checks/pending.tcl
set block [open_layout outline [flow_setting CHECK_LAYOUT build/layout/1_floorplan.odb]]
set die [$block getDieArea]
set core [$block getCoreArea]

# Check the outline's aspect, long edges north and south
set width [to_um [$die dx]]
set height [to_um [$die dy]]
set aspect [expr {$height > 0 ? $width / $height : 0}]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um" $width $height [to_um [$core dx]] [to_um [$core dy]]]
item outline_aspect [expr {abs($aspect - 6.0) <= 0.3}] [format "die %.2f:1, width over height (6 +- 0.3, long edges north and south)" $aspect]

# Sum the cells of the netlist and the macros
set cell_area 0.0
set macro_area 0.0
set cells 0
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[logic_cell $inst]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[$inst isPlaced]} {
      incr placed
    }
  }
}
puts [format "outline: %d logic cells of %.1f um2, macros %.1f um2" $cells $cell_area $macro_area]

# Judge the starting utilization of the core
# It is taken before placement, so that taps, buffers and repair do not count.
set core_area [expr {[to_um [$core dx]] * [to_um [$core dy]]}]
set percent [expr {$core_area > 0 ? 100.0 * ($cell_area + $macro_area) / $core_area : 0}]
set figure [format "%.1f%%" $percent]
set detail [format "%s of %.1f um2 core, %d of %d cells placed (50 +- 2, before placement)" $figure $core_area $placed $cells]
if {$cells > 0 && $placed == 0 && abs($percent - 50.0) > 2.0 && [listed_miss start_utilization $figure]} {
  puts "MISS start_utilization $detail, listed in signoff/pending"
} else {
  item start_utilization [expr {$cells > 0 && $placed == 0 && abs($percent - 50.0) <= 2.0}] $detail
}
finish outline
