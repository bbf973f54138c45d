# txg platform and libraries

source flow/lib.tcl
set_thread_count 8

# Read the cut-stack platform
set platform [flow_setting PLATFORM_DIR build/platform]
source $platform/files.tcl
read_lef $platform_tech_lef
read_lef $platform_cell_lef_lvt
read_lef $platform_cell_lef_slvt
read_lef $platform_cell_lef_rvt
foreach lef $platform_macro_lef {
  read_lef $lef
}

# Read Liberty at the slow and fast corners
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [concat [set platform_liberty_${corner}_lvt] [set platform_liberty_${corner}_slvt]] {
    read_liberty -corner $corner $lib
  }
  # Read only the sequential RVT cells, for the clock gate that the RTL instantiates
  read_liberty -corner $corner [lsearch -inline -glob [set platform_liberty_${corner}_rvt] *_SEQ_*]
  foreach lib $platform_macro_liberty {
    read_liberty -corner $corner $lib
  }
}

# Keep repair to LVT and SLVT cells of full drive
# SLVT is allowed up to 35% of cells, and synthesis leaves it near 2%.
set_dont_use {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG*}

# Set the wire parasitics of the cut stack
source $platform_set_rc_tcl
