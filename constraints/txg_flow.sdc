# txg layout flow constraints (ps, fF)

# Take the functional constraints
source [file join [file dirname [info script]] txg_func.sdc]

# Free scan_en for the layout
# The layout repairs hold on the shift paths together with the functional paths, so scan_en
# is not held here. Sign-off holds it at 0 in the functional mode and at 1 in the shift mode.
unset_case_analysis [get_ports scan_en]

# Give scan_en a whole cycle
# scan_en changes only between shift and a slow capture, so no budget applies to it. Its
# paths into the event domain are crossings and keep their one-period bound.
set_input_delay {*}[at_mean_arrival clk] -max 0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
