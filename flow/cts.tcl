# Clock trees of tpe and timing repair after them
source flow/common.tcl
source flow/tree.tcl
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

# Clock gates at their registers. The tree builder hangs a clock gate on the
# tree like a register and builds the gate's own subtree below it, so a gate
# over many registers had its clock 190 to 280 ps before theirs, and its enable
# check lost that much (r3, r7). Each gate is split into clones of at most
# clock_gate_max_sinks registers within clock_gate_max_span_um (half-perimeter
# of their places), each at the centre of its own group and fed by the same
# clock, enable and test enable. The tree is then built on the two clock
# ports only, so that a clone drives its registers directly, and after the
# tree each clone takes the place of the leaf buffer that the builder put in
# front of it. Groups were cut by count alone up to r9, where a clone over a
# slot's registers spread over 181 um took 128 ps from clock to register and
# gave 248 ps of clock slew at TT.

# sinks {iterm x y} cut in halves across their longer side until each part
# holds at most max_sinks within a half-perimeter of max_span
proc bisect_sinks {sinks max_sinks max_span} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $max_sinks && $width + $height <= $max_span} {
    return [list $sinks]
  }
  if {[llength $sinks] == 1} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect_sinks [lrange $sorted 0 [expr {$half - 1}]] $max_sinks $max_span] \
    [bisect_sinks [lrange $sorted $half end] $max_sinks $max_span]]
}

proc clone_clock_gates {max_sinks max_span_um} {
  set block [ord::get_db_block]
  set max_span [expr {round($max_span_um * [$block getDbUnitsPerMicron])}]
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
    if {![llength $sinks]} {
      continue
    }
    set groups [bisect_sinks $sinks $max_sinks $max_span]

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
    if {[llength $groups] > 1} {
      incr cloned_gates
    }
  }
  puts "clock-gate cloning: $cloned_gates gates split, $clones clones added ($max_sinks registers within $max_span_um um at most)"
}
clone_clock_gates $clock_gate_max_sinks $clock_gate_max_span_um
global_connect
detailed_placement

set clock_roots [list [[[$block findBTerm clk] getNet] getName] [[[$block findBTerm reg_clk] getNet] getName]]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffer_list \
  -distance_between_buffers $clock_buffer_distance_um \
  -sink_clustering_enable -sink_clustering_size $clock_sink_cluster \
  -sink_clustering_max_diameter $clock_sink_diameter_um -repair_clock_nets \
  -clk_nets $clock_roots -no_insertion_delay
set_propagated_clock [all_clocks]

# Every register sits one stage below a leaf net: a gated register behind its
# clock gate, an ungated one behind a buffer of its own leaf group. Gated and
# ungated registers then arrive together, and a gate's clock, taken from the
# leaf net, comes a single stage ahead of the registers that launch its
# enable.
set leaf_group_buffer BUFx4_ASAP7_75t_L
set stage_cells {}
set group_index 0
foreach root $clock_roots {
  foreach net [tree_nets [$block findNet $root]] {
    set registers {}
    set sx 0
    set sy 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
        lappend registers $iterm
        lassign [[$iterm getInst] getLocation] x y
        incr sx $x
        incr sy $y
      }
    }
    if {![llength $registers]} {
      continue
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $leaf_group_buffer] clkbuf_group_$group_index]
    set group_net [odb::dbNet_create $block clknet_group_$group_index]
    $group_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $group_net
    foreach iterm $registers {
      $iterm disconnect
      $iterm connect $group_net
    }
    $buffer setLocation [expr {$sx / [llength $registers]}] [expr {$sy / [llength $registers]}]
    $buffer setPlacementStatus PLACED
    lappend stage_cells $root $buffer
    incr group_index
  }
}
set root_of_net {}
foreach root $clock_roots {
  foreach net [tree_nets [$block findNet $root]] {
    dict set root_of_net [$net getName] $root
  }
}
foreach gate [clock_gates] {
  set clock_net [[[$gate findITerm CLK] getNet] getName]
  lappend stage_cells [expr {[dict exists $root_of_net $clock_net] ? [dict get $root_of_net $clock_net] : ""}] $gate
}
puts "leaf groups of ungated registers: $group_index buffers"
global_connect
detailed_placement
set ::clock_tree_built 1
read_flow_sdc
estimate_parasitics -placement

set root_clock [dict create [lindex $clock_roots 0] core_clk [lindex $clock_roots 1] reg_clk]
map_tree
balance_tree 8
size_stages 0 6
proc stage_histogram {label} {
  global stage_cells
  set targets [stage_targets]
  set bins [dict create]
  foreach {root cell} $stage_cells {
    if {$root eq ""} {
      continue
    }
    set arrival [stage_arrival $cell]
    if {$arrival eq ""} {
      continue
    }
    set bin [expr {int(floor(($arrival - [dict get $targets $root]) / 10.0)) * 10}]
    dict incr bins $bin
  }
  set text {}
  foreach bin [lsort -integer [dict keys $bins]] {
    lappend text "$bin:[dict get $bins $bin]"
  }
  puts "stage offsets $label (10 ps bins from the clock's mean): [join $text { }]"
}
stage_histogram sized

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

# Each SRAM clock pin (25 fF) gets a buffer of its own beside the pin, a copy
# of the nearest leaf buffer whose flops arrive within 25 ps of the tree's
# mean insertion, driven from that leaf buffer's input. Where the pin then
# arrives more than 20 ps after the registers' mean, the buffer is moved one
# level up the tree, since the longer parent net and the pin's load can make
# it late.
set dbu [$block getDbUnitsPerMicron]
set macro_buffers {}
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
  lappend macro_buffers $buffer $pin $mean
  puts [format "%s clock buffered from %s beside %s (%.1f ps at its flops, tree mean %.1f ps, %.1f um away)" \
    [[$pin getInst] getName] [$parent getName] [$leaf_buffer getName] $best_arrival $mean \
    [expr {double($best_distance) / $dbu}]]
}
global_connect
detailed_placement
estimate_parasitics -placement
for {set step 0} {$step < 3} {incr step} {
  set moved 0
  set mean [mean_clock_arrival core_clk slow]
  foreach {buffer pin created_mean} $macro_buffers {
    set name "[[$pin getInst] getName]/clk"
    set late [expr {[get_property [get_pins $name] arrival_max_rise] - $mean}]
    set upper [net_driver [[$buffer findITerm A] getNet]]
    if {$late < 20.0 || ![is_clock_buffer $upper]} {
      continue
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [[$upper findITerm A] getNet]
    puts [format "%s clock %.1f ps after the registers' mean: buffer moved above %s" $name $late [$upper getName]]
    incr moved
  }
  if {!$moved} {
    break
  }
  estimate_parasitics -placement
}

# The reg_clk tree is brought to the core_clk insertion by delay buffers at
# its root, so that paths between the two clocks need little hold padding
set ::clock_tree_built 1
read_flow_sdc
estimate_parasitics -placement
set root_net [[$block findBTerm reg_clk] getNet]
set step 0
set buffer_delay $clock_balance_buffer_ps
set difference [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival reg_clk slow]}]
while {$difference >= $buffer_delay / 2 && $step < $clock_balance_max_buffers} {
  puts [format "reg_clk insertion short by %.1f ps" $difference]
  set count [expr {$step == 0 ? 1 : max(1, min($clock_balance_max_buffers - $step, int($difference / $buffer_delay)))}]
  for {set added 0} {$added < $count} {incr added} {
    set loads [get_pins -of_objects [get_nets [$root_net getName]] -filter "direction == input"]
    insert_buffer -buffer_cell $clock_balance_buffer -load_pins $loads \
      -buffer_name reg_clk_delay_$step -net_name reg_clk_delayed_$step
    incr step
  }
  estimate_parasitics -placement
  set before $difference
  set difference [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival reg_clk slow]}]
  set buffer_delay [expr {max(5.0, ($before - $difference) / $count)}]
}
puts [format "reg_clk insertion short by %.1f ps after %d delay buffers" $difference $step]
detailed_placement

estimate_parasitics -placement
tree_report
if {[info exists ::env(FLOW_CTS_TREE_ONLY)]} {
  save_stage cts_tree
  exit
}

# Scan chains in clock order. The chains were stitched by location before
# the tree, so neighbours under different clock gates or leaf groups differ
# by the tree's skew, and most hold buffers padded scan links (9,355 of 12,811
# on r7). Each chain keeps its flops and is reordered so that the flops of one
# clock driver follow each other, the groups in the order of their first flop
# along the old chain.
# A scan link can pass through long buffer chains: on r23 the placement's
# repair left 41 buffers in series between two slot registers of chain 11.
proc scan_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 256 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName] $net]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} {
      return [list flop $driver $net]
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set next_flop {}
set first_flop {}
set old_links {}
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  incr flop_count
  lassign [scan_source [$inst findITerm SI]] kind source
  if {$kind eq "port"} {
    dict set first_flop $source $inst
  } elseif {$kind eq "flop"} {
    dict lappend next_flop [$source getName] $inst
  }
}
set reordered 0
set linked 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set port scan_in\[$chain\]
  if {![dict exists $first_flop $port]} {
    error "scan chain $chain: no flop on $port"
  }
  set flops [list [dict get $first_flop $port]]
  while {[dict exists $next_flop [[lindex $flops end] getName]]} {
    set successors [dict get $next_flop [[lindex $flops end] getName]]
    if {[llength $successors] != 1} {
      error "scan chain $chain branches after [[lindex $flops end] getName]"
    }
    lappend flops [lindex $successors 0]
  }
  incr linked [llength $flops]

  # groups by clock driver, in the order of their first flop
  set groups {}
  foreach flop $flops {
    set key [[net_driver [[$flop findITerm CLK] getNet]] getName]
    dict lappend groups $key $flop
  }
  set order [concat {*}[dict values $groups]]

  # the old last flop's output net feeds the scan_out port, directly or
  # through the port buffer
  set old_last [lindex $flops end]
  set new_last [lindex $order end]
  set old_out [[$old_last findITerm QN] getNet]
  set new_out [[$new_last findITerm QN] getNet]
  set in_net [[[lindex $flops 0] findITerm SI] getNet]
  foreach flop $order {
    lappend old_links [[[$flop findITerm SI] getNet] getName]
    [$flop findITerm SI] disconnect
  }
  [[lindex $order 0] findITerm SI] connect $in_net
  for {set index 1} {$index < [llength $order]} {incr index} {
    [[lindex $order $index] findITerm SI] connect [[[lindex $order [expr {$index - 1}]] findITerm QN] getNet]
  }
  set out_port [$block findBTerm scan_out\[$chain\]]
  set net [$out_port getNet]
  set consumer ""
  while {[$net getName] ne [$old_out getName]} {
    set consumer [net_driver $net]
    if {$consumer eq "NULL" || ![string match BUF* [[$consumer getMaster] getName]]} {
      error "scan chain $chain: scan_out is not driven from its last flop"
    }
    set net [[$consumer findITerm A] getNet]
  }
  if {$consumer eq ""} {
    $out_port disconnect
    $out_port connect $new_out
  } else {
    [$consumer findITerm A] disconnect
    [$consumer findITerm A] connect $new_out
  }
  if {$order ne $flops} {
    incr reordered
  }
  puts "scan chain $chain: [llength $order] flops in [dict size $groups] clock groups"
}
if {$linked != $flop_count} {
  error "scan chains hold $linked of $flop_count flops"
}

# buffers that fed only the old links go
set removed_links 0
set pending $old_links
while {[llength $pending]} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  set driver [net_driver $net]
  if {$loads || $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set input [[$driver findITerm A] getNet]
  foreach iterm [$driver getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  lappend pending [$input getName]
  incr removed_links
}
puts "buffers left without load by the reorder: $removed_links removed"
puts "scan chains in clock order: $reordered of $scan_chain_count reordered"
global_connect
estimate_parasitics -placement

# The tree stays as built: repair may not resize a clock buffer or group
# buffer to mend a gate's enable or a hold path, which moved clock arrivals by
# up to 40 ps (r8). The gates themselves are held by the dont_use list, since
# a dont_touch gate stops repair from buffering its enable (ODB-0370, r9).
set held 0
foreach root $clock_roots {
  foreach net [tree_nets [$block findNet $root]] {
    set driver [net_driver $net]
    if {$driver ne "NULL" && [is_clock_buffer $driver]} {
      $driver setDoNotTouch 1
      incr held
    }
  }
}
puts "clock tree cells held from repair: $held"

# The clones added loads to their gates' enable and test-enable nets after
# placement's repair: on r9 a test-enable net over 51 clone pins across 106
# by 51 um reached 422 ps of slew at SS once routed, against Liberty's 320.
# Those nets are repaired here, with a margin for the routed wires.
repair_design -slew_margin $repair_slew_margin_pct -max_utilization $repair_max_utilization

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
tree_report
stage_report cts
