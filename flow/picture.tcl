# Picture of the design at a stage (placed by default, or final), supply nets
# hidden
source flow/settings.tcl
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "placed"}]
read_db $build_dir/$stage.odb
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build_dir/$stage.png
