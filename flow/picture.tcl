# Picture of the placed design, supply nets hidden
source flow/settings.tcl
read_db $build_dir/placed.odb
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build_dir/placed.png
