# Figures for the plan review's findings 9 to 12 on one checkpoint of tpe
source flow/common.tcl
set input $::env(REVIEW_INPUT)
set report_file $::env(REVIEW_REPORT)
set propagated [expr {[info exists ::env(REVIEW_PROPAGATED)] && $::env(REVIEW_PROPAGATED)}]
set extract [expr {[info exists ::env(REVIEW_EXTRACT)] && $::env(REVIEW_EXTRACT)}]

if {![file exists $input]} {
  puts "FAIL review_findings: no $input"
  exit 1
}
open_stage $input
set ::clock_tree_built $propagated
read_flow_sdc
if {$extract} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $report_file w]
proc say {text} {
  global report
  puts $text
  puts $report $text
}
say "checkpoint $input, $parasitics, clocks [expr {$propagated ? "propagated" : "ideal"}]"

# Finding 9: density around the miss slots
set slot_area 0.0
set slot_count 0
set x0 inf
set y0 inf
set x1 -inf
set y1 -inf
foreach inst [$block getInsts] {
  if {![string match u_lookup.u_miss.g_slot* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set slot_area [expr {$slot_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  incr slot_count
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
if {!$slot_count} {
  puts "FAIL review_findings: no miss slot cells"
  exit 1
}
say [format "finding 9: %d miss slot cells, %.0f um2, spread over %.1f x %.1f um at (%.1f, %.1f)" \
  $slot_count $slot_area [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}] \
  [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]

# Cell area of every instance in 10 um bins over the slots' spread and a
# bin around it. Macros and their halos count as occupied.
set bin [expr {10 * $dbu}]
set margin $bin
set bx0 [expr {max([[$block getCoreArea] xMin], $x0 - $margin)}]
set by0 [expr {max([[$block getCoreArea] yMin], $y0 - $margin)}]
set bx1 [expr {min([[$block getCoreArea] xMax], $x1 + $margin)}]
set by1 [expr {min([[$block getCoreArea] yMax], $y1 + $margin)}]
set columns [expr {int(ceil(double($bx1 - $bx0) / $bin))}]
set rows [expr {int(ceil(double($by1 - $by0) / $bin))}]
array set occupied {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] <= $bx0 || [$box xMin] >= $bx1 || [$box yMax] <= $by0 || [$box yMin] >= $by1} {
    continue
  }
  set c0 [expr {max(0, ([$box xMin] - $bx0) / $bin)}]
  set c1 [expr {min($columns - 1, ([$box xMax] - 1 - $bx0) / $bin)}]
  set r0 [expr {max(0, ([$box yMin] - $by0) / $bin)}]
  set r1 [expr {min($rows - 1, ([$box yMax] - 1 - $by0) / $bin)}]
  for {set r $r0} {$r <= $r1} {incr r} {
    for {set c $c0} {$c <= $c1} {incr c} {
      set lx [expr {max([$box xMin], $bx0 + $c * $bin)}]
      set hx [expr {min([$box xMax], $bx0 + ($c + 1) * $bin)}]
      set ly [expr {max([$box yMin], $by0 + $r * $bin)}]
      set hy [expr {min([$box yMax], $by0 + ($r + 1) * $bin)}]
      if {$hx > $lx && $hy > $ly} {
        set key $r,$c
        if {![info exists occupied($key)]} {
          set occupied($key) 0.0
        }
        set occupied($key) [expr {$occupied($key) + double($hx - $lx) * ($hy - $ly)}]
      }
    }
  }
}
set peak 0.0
set total 0.0
say "finding 9: occupied share of each 10 um bin, north at the top, from x [format %.0f [expr {double($bx0) / $dbu}]] um"
for {set r [expr {$rows - 1}]} {$r >= 0} {incr r -1} {
  set line [format "  y %5.0f |" [expr {double($by0 + $r * $bin) / $dbu}]]
  for {set c 0} {$c < $columns} {incr c} {
    set share [expr {[info exists occupied($r,$c)] ? $occupied($r,$c) / double($bin) / $bin : 0.0}]
    set peak [expr {max($peak, $share)}]
    set total [expr {$total + $share}]
    append line [format " %3.0f" [expr {min(999, 100 * $share)}]]
  }
  say $line
}
say [format "finding 9: mean %.1f%%, peak bin %.1f%%" [expr {100 * $total / ($rows * $columns)}] [expr {100 * $peak}]]

# Finding 10: hold buffers and the slack of the macro inputs
set hold_buffers 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $hold_cells [[$inst getMaster] getName]] >= 0 || [string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
say "finding 10: $hold_buffers hold buffers and delay cells"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set line [format "finding 10: %-50s" $name]
  foreach group {addr_in ce_in we_in wd_in} {
    set setup inf
    set hold inf
    foreach pin [get_pins $name/$group*] {
      set setup [expr {min($setup, [get_property $pin slack_max])}]
      set hold [expr {min($hold, [get_property $pin slack_min])}]
    }
    append line [format " %s setup %6.1f hold %6.1f" $group $setup $hold]
  }
  say $line
}

# Finding 11: setup at 1000 ps and at 962 ps
proc setup_figures {label} {
  set violating 0
  set near 0
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_max]
    if {$slack < 0} {
      incr violating
    }
    if {$slack < 50} {
      incr near
    }
  }
  say [format "finding 11: %s: WNS %.1f ps, TNS %.1f ns, %d violating endpoints, %d within 50 ps of zero or below" \
    $label [expr {min(0.0, [sta::worst_slack_cmd max]) * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
    $violating $near]
}
setup_figures "period 1000 ps"
set hold_1000 [sta::worst_slack_cmd min]

# Finding 12: mean clock insertion
if {$propagated} {
  foreach corner {slow fast} {
    set core [mean_clock_arrival core_clk $corner]
    set register [mean_clock_arrival reg_clk $corner]
    say [format "finding 12: %s: core_clk %.1f ps, reg_clk %.1f ps, difference %+.1f ps" $corner $core $register \
      [expr {$register - $core}]]
  }
} else {
  say "finding 12: not measured, no clock tree in this checkpoint"
}
say [format "hold WNS at 1000 ps: %.1f ps" [expr {min(0.0, $hold_1000) * 1e12}]]

# The raised clock: both clocks at 962 ps per core cycle, port budgets
# scaling with the period as the constraints define them
set scaled $build_dir/review_func_962.sdc
set source [open constraints/func.sdc]
set text [read $source]
close $source
set text [string map {"-period 1000" "-period 962" "-period 2000 -waveform {0 1000}" "-period 1924 -waveform {0 962}"} $text]
set sink [open $scaled w]
puts $sink $text
close $sink
read_sdc $scaled
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
if {abs([get_property [get_clocks core_clk] period] - 962) > 0.01} {
  puts "FAIL review_findings: core_clk period not raised"
  exit 1
}
setup_figures "period 962 ps"
close $report
