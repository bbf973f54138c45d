# txg placement and scan

source flow/txg/setup.tcl
load_stage 4_pdn
set layout [flow_setting LAYOUT_DIR build/layout]

# Swap flip-flops for scan flip-flops and connect their supplies
source flow/txg/scan_swap.tcl
global_connect

# Place once to find where the flip-flops sit
set density [flow_setting PLACE_DENSITY 0.65]
puts "layout: global placement at a target density of $density"
global_placement -density $density

# Stitch the chains by location
source flow/txg/scan_stitch.tcl

# Place again with the chains, driven by timing
global_placement -density $density -timing_driven
estimate_parasitics -placement

# Buffer the ports and repair slew, capacitance and fanout
# buffer_ports skips an input held by case analysis, as scan_en is in the functional
# constraints, so scan_en then gets its own buffer. repair_design builds its tree.
buffer_ports
set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
if {[llength [$scan_enable getITerms]] > 1} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net scan_en -buffer_name scan_en_port -net_name scan_en_port
}
repair_design
detailed_placement
optimize_mirroring

# Repair setup at the slow corner before the clock tree
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# Report the placed timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $layout/5_place_endpoints.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $layout/5_place_paths.rpt
report_design_area

save_stage 5_place

# Write the placed netlist for the equivalence proof, without the taps
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $layout/5_place.v
