# Closing stage of tpe at 1000 ps: Vt swaps on the routed database, ahead of
# the first repair round, again on its routed result (CLOSE_PASS=trim), on
# the second round's routed result (CLOSE_PASS=trim2), and last on the third
# round's (CLOSE_PASS=trim3), on the fourth round's (CLOSE_PASS=trim4), and
# last on the fifth round's (CLOSE_PASS=trim5), which writes the stage's
# result
source flow/common.tcl
set pass [expr {[info exists ::env(CLOSE_PASS)] ? $::env(CLOSE_PASS) : "vt"}]
set trim [expr {$pass ne "vt"}]
set start $build_dir/[dict get {vt routed trim close_routed trim2 close2_routed trim3 close3_routed trim4 close4_routed trim5 close5_routed} $pass].odb
set spef $build_dir/[dict get {vt close_start trim trim_start trim2 trim2_start trim3 trim3_start trim4 trim4_start trim5 trim5_start} $pass].spef
set output [dict get {vt closed_vt trim close_trim trim2 close_trim2 trim3 close_trim3 trim4 close_trim4 trim5 closed} $pass]
open_stage $start
set block [ord::get_db_block]
set report_file $build_dir/reports/[dict get {vt close_vt trim close_trim trim2 close_trim2 trim3 close_trim3 trim4 close_trim4 trim5 close_trim5} $pass].rpt
set started [clock seconds]
file mkdir $build_dir/reports
set channel [open $report_file w]
close $channel

proc report_lines {lines} {
  global report_file
  set channel [open $report_file a]
  foreach line $lines {
    puts $channel $line
    puts $line
  }
  close $channel
}

proc timing_figures {prefix} {
  set figures {}
  lappend figures [format "%s_setup_wns_ps %.1f" $prefix [expr {min(0.0, [sta::worst_slack_cmd max]) * 1e12}]]
  lappend figures [format "%s_hold_wns_ps %.1f" $prefix [expr {min(0.0, [sta::worst_slack_cmd min]) * 1e12}]]
  lappend figures [format "%s_setup_tns_ps %.1f" $prefix [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
  lappend figures [format "%s_hold_tns_ps %.1f" $prefix [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
  lappend figures [format "%s_setup_violating_endpoints %d" $prefix [near_zero_endpoints 0]]
  lappend figures [format "%s_near_zero_endpoints %d" $prefix [near_zero_endpoints 38]]
  return $figures
}

proc read_parasitics {} {
  global spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc cell_masters {} {
  set masters [dict create]
  foreach inst [get_cells *] {
    dict set masters [get_full_name $inst] [get_property $inst ref_name]
  }
  return $masters
}

set ::clock_tree_built 1
read_flow_sdc
read_parasitics
set base [cell_masters]
report_lines [timing_figures before]
report_lines [list [format "before_slvt_share %.3f" [slvt_share]]]

# Setup by Vt swaps alone. The L and SL flavours of a cell differ only in
# their implant layer, so a swap keeps every pin, route and via where it is,
# and the extracted wires stay valid. Sizing or buffering would need an
# incremental detailed route, which takes the memory of a full route here.
# The margins allow for the difference between the flow's extraction and
# sign-off's.
set close_setup_margin_ps 15
set close_hold_margin_ps 5

# The resizer takes a routed design's changed nets from the global router,
# which has no routes in this session and crashes on the first swap
# (GlobalRouter::addDirtyNet). Swapped nets are estimated from placement
# instead, and each pass ends by reading the extracted wires again.
rename design_is_routed design_is_routed_db
proc design_is_routed {args} {
  return 0
}
est::set_parasitics_src placement
for {set pass 1} {$pass <= 1} {incr pass} {
  repair_timing -setup -setup_margin $close_setup_margin_ps -sequence vt_swap -skip_pin_swap \
    -skip_gate_cloning -skip_buffer_removal -skip_last_gasp -skip_size_down \
    -max_utilization $repair_max_utilization
  read_parasitics
  report_lines [list [format "pass_%d_setup_wns_ps %.1f" $pass [expr {[sta::worst_slack_cmd max] * 1e12}]]]
  if {[sta::worst_slack_cmd max] * 1e12 >= $close_setup_margin_ps} {
    break
  }
}

# Hold by the reverse swap: an SL cell on a failing hold path goes back to L
# where the setup slack through it allows. The paths are read before any
# swap, since a swap leaves the paths found before it unreadable.
proc hold_swaps {margin_ps} {
  set candidates [dict create]
  foreach path [find_timing_paths -path_delay min -slack_max $margin_ps -group_path_count 10000] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        set inst [get_cells -of_objects $pin]
        dict set candidates [get_full_name $inst] [list $inst $pin]
      }
    }
  }
  set swaps {}
  foreach {inst pin} [concat {*}[dict values $candidates]] {
    set master [get_property $inst ref_name]
    if {[string match *_ASAP7_75t_SL $master] && [get_property $pin slack_max] >= 2 * $margin_ps + 30} {
      lappend swaps $inst [regsub {_SL$} $master {_L}]
    }
  }
  foreach {inst master} $swaps {
    replace_cell $inst [lindex [get_lib_cells */$master] 0]
  }
  return [expr {[llength $swaps] / 2}]
}
if {[sta::worst_slack_cmd min] * 1e12 < $close_hold_margin_ps} {
  report_lines [list "hold_swaps [hold_swaps $close_hold_margin_ps]"]
}

# Nothing but a Vt flavour may change. The resizer's Vt move also takes a
# cell of the same function in another family (HB4xp67 to BUFx4 on r9), whose
# pins lie elsewhere, and each such swap is undone.
proc vt_name {master} {
  return [regsub {_ASAP7_75t_S?L$} $master {}]
}
set reverted 0
foreach inst [get_cells *] {
  set old [dict get $base [get_full_name $inst]]
  set master [get_property $inst ref_name]
  if {$old ne $master && [vt_name $old] ne [vt_name $master]} {
    replace_cell $inst [lindex [get_lib_cells */$old] 0]
    incr reverted
  }
}
set swaps 0
set current [cell_masters]
if {[dict size $current] != [dict size $base]} {
  error "closing stage changed the number of instances: [dict size $base] to [dict size $current]"
}
dict for {name master} $current {
  set old [dict get $base $name]
  if {$old ne $master} {
    if {[vt_name $old] ne [vt_name $master]} {
      error "closing stage changed $name from $old to $master"
    }
    incr swaps
  }
}
report_lines [list "reverted_swaps $reverted"]

# Figures on the same extracted wires, read again after the swaps
read_parasitics
report_lines [timing_figures after]
report_lines [list "vt_swaps $swaps" [format "after_slvt_share %.3f" [slvt_share]] \
  "close_seconds [expr {[clock seconds] - $started}]"]
save_stage $output
