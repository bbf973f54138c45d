# txg routed layout picture

source flow/lib.tcl
set platform [flow_setting PLATFORM_DIR build/platform]
source $platform/files.tcl
set layout [flow_setting LAYOUT_DIR build/layout]

# Read the final DEF, or the DEF that PICTURE_DEF names, with the cut stack's LEFs
read_lef $platform_tech_lef
read_lef $platform_cell_lef_lvt
read_lef $platform_cell_lef_slvt
read_lef $platform_cell_lef_rvt
foreach lef $platform_macro_lef {
  read_lef $lef
}
read_def [flow_setting PICTURE_DEF $layout/final.def]

# Draw macros, cells and the signal wires, without fill and supply straps
# A quarter micron a pixel is the coarsest at which cells are still drawn; the picture is halved after.
save_image -resolution 0.25 \
  -display_option {Instances/Physical/Fill\ cell false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  [flow_setting PICTURE $layout/final.png]
puts "layout: picture of the routed design written"
