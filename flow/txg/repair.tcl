# txg back-end repair steps

# Repair slew and capacitance on every net, the scan enable tree too
# The functional constraints hold scan_en at 0, and the repair leaves a constant net as it
# is, but sign-off holds every pin to Liberty's slew limit in both modes. The constraints
# are read again afterwards.
proc repair_all_nets {args} {
  catch {unset_case_analysis [get_ports scan_en]}
  repair_design {*}$args
  read_sdc [flow_setting FLOW_SDC constraints/txg_func.sdc]
}
