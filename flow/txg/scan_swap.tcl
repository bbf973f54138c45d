# txg scan flip-flop swap

set block [ord::get_db_block]

# Find the synchronizers, which stay off the chains
set synchronizers [synchronizer_names]
puts "layout: synchronizer wrappers named [join $synchronizers {, }]"
if {[llength $synchronizers] == 0} {
  error "layout: found no synchronizer wrapper in the RTL"
}

# Replace each flip-flop by its scan twin, keeping name, place and nets
# SDFH and SDFL have the pins of DFFHQN and DFFLQN plus SE and SI.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive flavor]} {
    if {[string match DFF* $master_name]} {
      error "layout: $master_name has no scan twin ([$inst getName])"
    }
    continue
  }
  if {[in_synchronizer $inst $synchronizers]} {
    incr kept
    continue
  }
  set twin [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$flavor]
  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "layout: $swapped flip-flops swapped for scan flip-flops, $kept synchronizer flip-flops kept"
