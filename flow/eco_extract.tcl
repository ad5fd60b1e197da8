# Parasitics of the database that a closing or ECO round starts from. This
# runs in a session of its own because a database written after extraction
# loses the router's patches.
source flow/common.tcl
set round $::env(ECO_ROUND)
if {$round eq "close"} {
  set start $build_dir/routed.odb
  set spef $build_dir/close_start.spef
} elseif {$round eq "trim"} {
  set start $build_dir/close_routed.odb
  set spef $build_dir/trim_start.spef
} elseif {$round eq "trim2"} {
  set start $build_dir/close2_routed.odb
  set spef $build_dir/trim2_start.spef
} elseif {$round eq "trim3"} {
  set start $build_dir/close3_routed.odb
  set spef $build_dir/trim3_start.spef
} elseif {$round eq "trim4"} {
  set start $build_dir/close4_routed.odb
  set spef $build_dir/trim4_start.spef
} elseif {$round eq "trim5"} {
  set start $build_dir/close5_routed.odb
  set spef $build_dir/trim5_start.spef
} else {
  set start $build_dir/[expr {$round == 1 ? "final" : "eco[expr {$round - 1}]"}].odb
  set spef $build_dir/eco${round}_start.spef
}
open_stage $start {slow SS}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
