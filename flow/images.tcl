# Layout picture of one stage's database
source flow/setup.tcl
set stage $::env(IMAGE_STAGE)
open_stage $stage
set image_dir $::env(WORK_DIR)/images
file mkdir $image_dir

# The rails, the lower routing layers and M9 are left out so the macros, straps, cells and pins stay visible.
set options {}
foreach layer {M1 M2 M3 M4 M6 M7 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -width 2400 {*}$options $image_dir/$stage.png
puts "images: $image_dir/$stage.png"
