# Clock trees of tpe and timing repair after them
source flow/common.tcl
open_stage $build_dir/placed.odb
read_flow_sdc
set block [ord::get_db_block]
estimate_parasitics -placement

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before their flops. Their clock pins are taken off before the tree is
# built and hung on the register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend macro_clocks $pin [[$pin getNet] getName]
    $pin disconnect
  }
}

# Clock-gate cloning. The tree builder hangs every clock gate on the top of
# the tree and builds the gate's own subtree below it, so a gate with hundreds
# of registers had its clock 280 ps before theirs and its enable check lost
# that much (r3: the worst 38 gates, -264 ps at the framing job gate). Each gate
# with more than clock_gate_max_sinks registers is split into clones of at
# most that many, each placed at the centre of its own group of registers and
# fed by the same clock, enable and test enable, so that a clone sits at the
# level of a leaf buffer.
set clock_gate_max_sinks 24
proc clone_clock_gates {max_sinks} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set clones 0
  set cloned_gates 0
  foreach gate $gates {
    set gclk [[$gate findITerm GCLK] getNet]
    if {$gclk eq "NULL"} {
      continue
    }
    set sinks {}
    foreach iterm [$gclk getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $iterm $x $y]
      }
    }
    set count [llength $sinks]
    if {$count <= $max_sinks} {
      continue
    }
    # groups in strips: the sinks sorted by x are cut into strips, and each
    # strip sorted by y is cut into groups of at most max_sinks
    set groups_needed [expr {int(ceil(double($count) / $max_sinks))}]
    set strips [expr {max(1, int(round(sqrt($groups_needed))))}]
    set by_x [lsort -integer -index 1 $sinks]
    set per_strip [expr {int(ceil(double($count) / $strips))}]
    set groups {}
    for {set s 0} {$s < $count} {incr s $per_strip} {
      set strip [lsort -integer -index 2 [lrange $by_x $s [expr {$s + $per_strip - 1}]]]
      set strip_groups [expr {int(ceil(double([llength $strip]) / $max_sinks))}]
      set per_group [expr {int(ceil(double([llength $strip]) / $strip_groups))}]
      for {set g 0} {$g < [llength $strip]} {incr g $per_group} {
        lappend groups [lrange $strip $g [expr {$g + $per_group - 1}]]
      }
    }
    set master [$gate getMaster]
    set index 0
    foreach group $groups {
      set sx 0
      set sy 0
      foreach sink $group {
        set sx [expr {$sx + [lindex $sink 1]}]
        set sy [expr {$sy + [lindex $sink 2]}]
      }
      set cx [expr {$sx / [llength $group]}]
      set cy [expr {$sy / [llength $group]}]
      if {$index == 0} {
        $gate setLocation $cx $cy
      } else {
        set name "[$gate getName]_clone_$index"
        set clone [odb::dbInst_create $block $master $name]
        foreach pin {CLK ENA SE} {
          [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$gclk getName]_clone_$index"]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        foreach sink $group {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $net
        }
        $clone setLocation $cx $cy
        $clone setPlacementStatus PLACED
        incr clones
      }
      incr index
    }
    incr cloned_gates
  }
  puts "clock-gate cloning: $cloned_gates gates over $max_sinks registers, $clones clones added"
}
clone_clock_gates $clock_gate_max_sinks
global_connect
detailed_placement

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffer_list \
  -sink_clustering_enable -sink_clustering_size $clock_sink_cluster \
  -sink_clustering_max_diameter $clock_sink_diameter_um -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc tree_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set flop_pin ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match CKINV* $master] || [string match INV* $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set flop_pin "[$inst getName]/CLK"
      }
    }
    if {$flop_pin ne ""} {
      lappend leaves $net $flop_pin
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Each SRAM clock pin (25 fF) gets a buffer of its own beside the pin, a copy
# of the nearest leaf buffer whose flops arrive within 25 ps of the tree's
# mean insertion, driven from that leaf buffer's input. The SRAM is then
# clocked with the flops around it, and no leaf net carries an SRAM's load
# or a long wire to its pin.
set dbu [$block getDbUnitsPerMicron]
foreach {pin root_name} $macro_clocks {
  set root [$block findNet $root_name]
  set pin_x [[$pin getBBox] xMin]
  set pin_y [[$pin getBBox] yMin]
  set candidates [tree_leaves $root]
  set arrivals {}
  foreach {leaf flop_pin} $candidates {
    if {[catch {get_property [get_pins $flop_pin] arrival_max_rise} arrival] || $arrival eq ""} {
      error "no arrival at $flop_pin: $arrival"
    }
    lappend arrivals $arrival
  }
  if {![llength $arrivals]} {
    $pin connect $root
    puts "[[$pin getInst] getName] clock left on [$root getName]: no leaf"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set best ""
  set best_distance inf
  foreach {leaf flop_pin} $candidates arrival $arrivals {
    if {abs($arrival - $mean) > 25.0} {
      continue
    }
    set driver [net_driver $leaf]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_arrival $arrival
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of [$root getName] near its mean insertion for [[$pin getInst] getName]"
  }
  set leaf_buffer [net_driver $best]
  set parent [[$leaf_buffer findITerm A] getNet]
  regsub -all {[^A-Za-z0-9_]} [[$pin getInst] getName] _ suffix
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_macro_$suffix]
  set net [odb::dbNet_create $block clknet_macro_$suffix]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set outward [expr {$pin_x == [[[$pin getInst] getBBox] xMin] ? -4 : 4}]
  $buffer setLocation [expr {$pin_x + $outward * $dbu}] $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "%s clock buffered from %s beside %s (%.1f ps at its flops, tree mean %.1f ps, %.1f um away)" \
    [[$pin getInst] getName] [$parent getName] [$leaf_buffer getName] $best_arrival $mean \
    [expr {double($best_distance) / $dbu}]]
}
global_connect
detailed_placement

# The reg_clk tree is brought to the core_clk insertion by delay buffers at
# its root, so that paths between the two clocks need little hold padding
set ::clock_tree_built 1
read_flow_sdc
estimate_parasitics -placement
set root_net [[$block findBTerm reg_clk] getNet]
for {set step 0} {$step < $clock_balance_max_buffers} {incr step} {
  set difference [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival reg_clk slow]}]
  puts [format "reg_clk insertion short by %.1f ps" $difference]
  if {$difference < $clock_balance_buffer_ps / 2} {
    break
  }
  set loads [get_pins -of_objects [get_nets [$root_net getName]] -filter "direction == input"]
  insert_buffer -buffer_cell $clock_balance_buffer -load_pins $loads \
    -buffer_name reg_clk_delay_$step -net_name reg_clk_delayed_$step
  estimate_parasitics -placement
}
detailed_placement

# Setup, then hold at both corners. The small delay cells are freed for
# hold only.
repair_timing -setup -setup_margin $setup_margin_ps -max_utilization $repair_max_utilization
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin_ps -max_utilization $repair_max_utilization
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
save_stage cts

report_clock_skew
report_clock_latency
foreach clock {core_clk reg_clk} {
  foreach corner {slow fast} {
    puts [format "%s mean insertion at %s: %.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
  }
}
foreach {pin root_name} $macro_clocks {
  set name "[[$pin getInst] getName]/clk"
  set sta_pin [get_pins $name]
  puts [format "%s clock arrival: slow %.1f ps, fast %.1f ps" $name \
    [get_property $sta_pin arrival_max_rise] [get_property $sta_pin arrival_min_rise]]
}
stage_report cts
