# Mean clock insertion of core_clk and reg_clk at their registers, one corner
source flow/common.tcl
set input $::env(CHECK_INPUT)
set corner $::env(CHECK_CORNER)
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set limit_ps 30.0

if {![file exists $input]} {
  puts "FAIL clock_insertion $corner: no $input"
  exit 1
}
set_thread_count 4
suppress_message STA 1212
foreach file [liberty_files $corner] {
  read_liberty $file
}
read_db $input
set_layer_parasitics
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Insertion is judged without the OCV derates of the SDC
unset_timing_derate
if {$spef eq ""} {
  estimate_parasitics -placement
  set parasitics "placement estimate"
} elseif {[file exists $spef]} {
  read_spef $spef
  set parasitics "SPEF [file tail $spef]"
} else {
  puts "FAIL clock_insertion $corner: no $spef"
  exit 1
}

if {abs([sta::time_ui_sta 1.0] - 1e-12) > 1e-15} {
  puts "FAIL clock_insertion $corner: time unit is not 1 ps"
  exit 1
}

# Rising arrival at every register clock pin
set figures {}
set skews {}
foreach clock {core_clk reg_clk} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if {![llength $arrivals]} {
    puts "FAIL clock_insertion $corner: no register on $clock"
    exit 1
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  dict set figures $clock $mean
  dict set skews $clock $skew
  puts [format "%s %s: %d registers, mean insertion %.1f ps, skew %.1f ps (%.1f to %.1f)" $corner $clock \
    [llength $arrivals] $mean $skew [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

set difference [expr {[dict get $figures reg_clk] - [dict get $figures core_clk]}]
set verdict [expr {abs($difference) <= $limit_ps ? "PASS" : "FAIL"}]
puts [format "%s clock_insertion %s: reg_clk minus core_clk mean insertion %+.1f ps (limit %.0f), core_clk %.1f ps (skew %.1f), reg_clk %.1f ps (skew %.1f), %s, in %s" \
  $verdict $corner $difference $limit_ps [dict get $figures core_clk] [dict get $skews core_clk] \
  [dict get $figures reg_clk] [dict get $skews reg_clk] $parasitics $input]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
