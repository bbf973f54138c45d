# txg layout picture

source flow/lib.tcl
set platform [flow_setting PLATFORM_DIR build/platform]
source $platform/files.tcl
set layout [flow_setting LAYOUT_DIR build/layout]
set stage [flow_setting PICTURE_STAGE 5_place]

# Read the stage as DEF, since the picture tool may not read the router's database
read_lef $platform_tech_lef
read_lef $platform_cell_lef_lvt
read_lef $platform_cell_lef_slvt
read_lef $platform_cell_lef_rvt
foreach lef $platform_macro_lef {
  read_lef $lef
}
read_def $layout/$stage.def

# Draw the cells and macros without the nets
# At a quarter micron a pixel, the coarsest at which the renderer still draws standard cells.
save_image -resolution 0.25 -display_option {Nets/* false} [flow_setting PICTURE doc/figures/placed.png]
puts "layout: picture of $stage written"
