# Synthesis of tpe with its units kept as modules, for the size of each unit
yosys -import

# The flow's synthesis script, read as it is and changed in two places only:
# the frontend keeps the hierarchy, and flatten stops at the unit modules.
# Logic is then optimized within each unit and no longer across units.
set channel [open flow/synth.tcl]
set script [read $channel]
close $channel
set edits {
  "read_slang --top" "read_slang --keep-hierarchy --top"
  "hierarchy -check -top $top\n" "hierarchy -check -top $top\nkeep_units\n"
}
foreach {old new} $edits {
  if {[string first $old $script] < 0} {
    error "flow/synth.tcl no longer contains '$old'"
  }
  set script [string map [list $old $new] $script]
}

# Unit modules, named by slang as type$instance
set unit_modules {
  tpe_stream tpe_framing tpe_crc32c tpe_conn_state
  tpe_lookup tpe_region_cache tpe_protect tpe_pagelist_cache tpe_miss tpe_placement
  tpe_regs
}
proc keep_units {} {
  foreach unit $::unit_modules {
    setattr -mod -set keep_hierarchy 1 "${unit}\$*"
  }
}

eval $script

tee -q -o $build_dir/reports/unit_stat.json stat -json {*}$stat_args
