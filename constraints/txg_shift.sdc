# txg scan shift mode (ps, fF)

# Core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Event clock
create_clock -name ev_clk -period 10000 [get_ports ev_clk]
set_clock_uncertainty -setup 300 [get_clocks ev_clk]
set_clock_uncertainty -hold 8 [get_clocks ev_clk]

# Propagate both clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold scan_en high
# The shift mode only shifts, so every scan multiplexer takes its scan input and every clock
# gate is held open. scan_en changes only between shift and a slow capture.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Typical-only macros
# The SRAM views are characterized at the typical corner only, so their delays carry 10%
# at every corner instead of 5%.
foreach macro {fakeram_256x128 fakeregfile_32x46 fakeregfile_128x64 fakeregfile_64x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Port clocks at the mean register arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set event [at_mean_arrival ev_clk]

# Scan chains 0 to 14 on the core clock
set_input_delay {*}$core -max 3000 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_output_delay {*}$core -max 3000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]

# Scan chain 15 on the event clock
set_input_delay {*}$event -max 3000 [get_ports {scan_in[15]}]
set_input_delay {*}$event -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$event -max 3000 [get_ports {scan_out[15]}]
set_output_delay {*}$event -min 0 [get_ports {scan_out[15]}]

# Core functional ports
set_input_delay {*}$core -max 3000 [get_ports {desc_valid desc_data[*] ats_req_ready ats_rsp_valid ats_rsp_data[*] rd_req_ready cpl_valid cpl_tag[*] cpl_line[*] cpl_data[*] tx_tready}]
set_input_delay {*}$core -min 0 [get_ports {desc_valid desc_data[*] ats_req_ready ats_rsp_valid ats_rsp_data[*] rd_req_ready cpl_valid cpl_tag[*] cpl_line[*] cpl_data[*] tx_tready}]
set_output_delay {*}$core -max 3000 [get_ports {desc_ready desc_pause[*] ats_req_valid ats_req_data[*] rd_req_valid rd_req_data[*] tx_tvalid tx_tdata[*] tx_tkeep[*] tx_tlast tx_tdest[*]}]
set_output_delay {*}$core -min 0 [get_ports {desc_ready desc_pause[*] ats_req_valid ats_req_data[*] rd_req_valid rd_req_data[*] tx_tvalid tx_tdata[*] tx_tkeep[*] tx_tlast tx_tdest[*]}]

# Event functional ports
set_input_delay {*}$event -max 3000 [get_ports {evt_out_ready evt_in_valid evt_in_data[*]}]
set_input_delay {*}$event -min 0 [get_ports {evt_out_ready evt_in_valid evt_in_data[*]}]
set_output_delay {*}$event -max 3000 [get_ports {evt_out_valid evt_out_data[*] evt_in_ready}]
set_output_delay {*}$event -min 0 [get_ports {evt_out_valid evt_out_data[*] evt_in_ready}]

# Asynchronous resets
# rst_n and ev_rst_n change at any time and enter only through two-flop synchronizers in
# their own domains, so they have no input delay. The bound is the functional one, so the
# same wires pass in both modes.
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n ev_rst_n}]
# Skip hold from the asynchronous resets, which have no launching clock
set_false_path -hold -from [get_ports {rst_n ev_rst_n}]

# Clock domain crossings
# clk and ev_clk are asynchronous in this mode too. Every crossing ends on a two-flop
# synchronizer or on an event FIFO word that a synchronized pointer qualifies, and no chain
# crosses domains, so the functional bound of one core period applies and hold is not checked.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ev_clk]
# Bound event-to-core crossings to one core period, as above
set_max_delay 943 -ignore_clock_latency -from [get_clocks ev_clk] -to [get_clocks clk]
# Skip hold on core-to-event crossings, whose clocks have no fixed phase
set_false_path -hold -from [get_clocks clk] -to [get_clocks ev_clk]
# Skip hold on event-to-core crossings, whose clocks have no fixed phase
set_false_path -hold -from [get_clocks ev_clk] -to [get_clocks clk]
