# Slew at every pin of the clock trees against the SDC's clock-path limit, one mode and corner
source flow/common.tcl
set input $::env(CHECK_INPUT)
set sdc $::env(CHECK_SDC)
set corner $::env(CHECK_CORNER)
set spef $::env(CHECK_SPEF)
set mode [file rootname [file tail $sdc]]
set name "clock_slew $mode $corner"

foreach file [list $input $sdc] {
  if {![file exists $file]} {
    puts "FAIL $name: no $file"
    exit 1
  }
}
set_thread_count 4
suppress_message STA 1212
foreach file [liberty_files $corner] {
  read_liberty $file
}
read_db $input

# Clock-path limits are recorded as the SDC sets them, so that variables,
# procedures and continued lines in it are read as the timer reads them
set ::clock_path_limits {}
rename ::sta::set_max_transition ::sta::sdc_set_max_transition
proc ::sta::set_max_transition {args} {
  if {"-clock_path" in $args} {
    lappend ::clock_path_limits [lindex [lsearch -all -inline -not -glob $args -*] 0]
  }
  ::sta::sdc_set_max_transition {*}$args
}
rename ::set_max_transition ""
interp alias {} ::set_max_transition {} ::sta::set_max_transition
set ::clock_tree_built 1
read_sdc $sdc
# Without a clock-path limit in the SDC the slew is still measured and
# reported; Liberty's own limits are sign-off's electrical check
set limit [expr {[llength $::clock_path_limits] ? [tcl::mathfunc::min {*}$::clock_path_limits] : ""}]

# Parasitics of the final layout. A placement estimate serves trial
# databases only and is named in the verdict.
set_propagated_clock [all_clocks]
if {$spef eq "placement"} {
  set_layer_parasitics
  estimate_parasitics -placement
  set parasitics "placement estimate"
} elseif {[file exists $spef]} {
  read_spef $spef
  set parasitics "SPEF [file tail $spef]"
} else {
  puts "FAIL $name: no parasitics $spef"
  exit 1
}

# Every pin and port on the clock networks
set checked 0
set over {}
set worst 0.0
set worst_pin ""
foreach db_net [sta::find_all_clk_nets] {
  set net [sta::find_net [$db_net getName]]
  foreach object [concat [get_pins -of_objects $net] [get_ports -quiet -of_objects $net]] {
    set slew [get_property $object slew_max]
    incr checked
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $object]
    }
    if {$limit ne "" && $slew > $limit} {
      lappend over [format "%s %.1f" [get_full_name $object] $slew]
    }
  }
}
if {!$checked} {
  puts "FAIL $name: no clock tree pin found"
  exit 1
}

set limit_text [expr {$limit eq "" ? "no set_max_transition -clock_path in [file tail $sdc]" : [format "limit %.1f ps" $limit]}]
set summary [format "worst %.1f ps at %s, %s, %d pins, %s, in %s" $worst $worst_pin $limit_text $checked $parasitics $input]
if {[llength $over]} {
  puts "FAIL $name: [llength $over] clock pins over the limit, first [join [lrange $over 0 3] {, }]; $summary"
  exit 1
}
puts "PASS $name: $summary"
