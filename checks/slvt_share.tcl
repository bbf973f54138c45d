# SLVT share of cells

source checks/open_layout.tcl
set block [open_layout slvt_share [flow_setting CHECK_LAYOUT build/layout/final.odb]]
set limit 35.0

# Count logic cells by threshold flavour
set cells 0
set flavours [dict create L 0 SL 0 R 0]
foreach inst [$block getInsts] {
  if {![logic_cell $inst]} {
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
puts "slvt share: $cells logic cells, taps, fillers and macros aside"
dict for {flavour count} $flavours {
  puts [format "slvt share: %-3s %6d cells" $flavour $count]
}

# Judge the SLVT share
set slvt [dict get $flavours SL]
set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
item slvt_share [expr {$cells > 0 && $share <= $limit}] \
  [format "%d of %d cells SLVT, %.1f%% (at most %.0f%%)" $slvt $cells $share $limit]
finish "slvt share"
