# Repair round on a routed database, then legalization and detailed routing
# from the global router's guides: the base's closing round at 1000 ps after
# its Vt swaps, or a clock-raise ECO round at 962 ps, which also fills
source flow/common.tcl
source flow/router.tcl
set round $::env(ECO_ROUND)
# The closing stage has five rounds: "close" on the Vt-swapped route, which
# also takes off hold buffers that hold no longer needs and delays the
# clocks of capture registers that repair cannot reach (useful skew),
# "close2" on the route that the first wrote, after its own Vt swaps, with
# that route's extracted parasitics (see the second round's margin below),
# "close3" likewise on the second's route, which also delays the clocks of
# capture registers (see below), and
# "close4" on the third's route, which ahead of the third's steps splits the
# nets over the slew limit on their extracted wires, takes off buffer chains
# that add stages and no wire, and copies the gates that take an input
# port's signal far from the port to the cells near it (see below), and
# "close5" on the fourth's route, which only puts repeaters on the nets
# whose extracted slew passes Liberty's limit (see below). An
# earlier fourth round that moved the first loads of gates off the way of
# failing paths read -0.5 ps before routing and -52.3 ps on its route's
# extraction (run r12d)
set closing [expr {$round in {close close2 close3 close4 close5}}]
if {$round eq "close"} {
  set round_name close
  set start $build_dir/closed_vt.odb
  set spef $build_dir/close_start.spef
  set sdc constraints/func.sdc
  set output close_routed
} elseif {$round eq "close2"} {
  set round_name close2
  set start $build_dir/close_trim.odb
  set spef $build_dir/trim_start.spef
  set sdc constraints/func.sdc
  set output close2_routed
} elseif {$round eq "close3"} {
  set round_name close3
  set start $build_dir/close_trim2.odb
  set spef $build_dir/trim2_start.spef
  set sdc constraints/func.sdc
  set output close3_routed
} elseif {$round eq "close4"} {
  set round_name close4
  set start $build_dir/close_trim3.odb
  set spef $build_dir/trim3_start.spef
  set sdc constraints/func.sdc
  set output close4_routed
} elseif {$round eq "close5"} {
  set round_name close5
  set start $build_dir/close_trim4.odb
  set spef $build_dir/trim4_start.spef
  set sdc constraints/func.sdc
  set output close5_routed
} else {
  set round_name eco$round
  set start $build_dir/[expr {$round == 1 ? "final" : "eco[expr {$round - 1}]"}].odb
  set spef $build_dir/eco${round}_start.spef
  set sdc constraints/eco_func.sdc
  set output eco$round
}
set preroute $build_dir/${round_name}_preroute.odb
set report_file $build_dir/reports/$round_name.rpt
set resume_route [expr {[info exists ::env(ECO_RESUME_ROUTE)] && $::env(ECO_RESUME_ROUTE)}]
set started [clock seconds]
file mkdir $build_dir/reports

# Every cell but fill and decap, by name: master, location and orientation
proc cell_table {} {
  global fill_cells
  set table [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $fill_cells} {
      dict set table [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $table
}

# Cells touched against the base, over all rounds: added, removed, resized
# (Vt swaps included) and moved. A cell resized in this round that is still
# at its base place may yet move in legalization, and the bound counts it
# twice.
proc touched {base round_start} {
  set counts [dict create added 0 removed 0 resized 0 moved 0 cells 0 pending 0]
  set current [cell_table]
  dict for {name entry} $current {
    if {![dict exists $base $name]} {
      dict incr counts added
      dict incr counts cells
      continue
    }
    set base_entry [dict get $base $name]
    set resized [expr {[lindex $entry 0] ne [lindex $base_entry 0]}]
    set moved [expr {[lrange $entry 1 end] ne [lrange $base_entry 1 end]}]
    dict incr counts resized $resized
    dict incr counts moved $moved
    dict incr counts cells [expr {$resized || $moved}]
    if {!$moved && [dict exists $round_start $name] && [lindex [dict get $round_start $name] 0] ne [lindex $entry 0]} {
      dict incr counts pending
    }
  }
  dict for {name entry} $base {
    if {![dict exists $current $name]} {
      dict incr counts removed
      dict incr counts cells
    }
  }
  dict with counts {
    set sum [expr {$added + $removed + $resized + $moved}]
  }
  dict set counts sum $sum
  dict set counts bound [expr {$sum + [dict get $counts pending]}]
  return $counts
}

proc timing_figures {prefix} {
  set figures {}
  lappend figures [format "%s_setup_wns_ps %.1f" $prefix [expr {min(0.0, [sta::worst_slack_cmd max]) * 1e12}]]
  lappend figures [format "%s_setup_tns_ps %.1f" $prefix [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
  lappend figures [format "%s_setup_violating_endpoints %d" $prefix [near_zero_endpoints 0]]
  lappend figures [format "%s_hold_wns_ps %.1f" $prefix [expr {min(0.0, [sta::worst_slack_cmd min]) * 1e12}]]
  return $figures
}

proc report_lines {lines} {
  global report_file
  set channel [open $report_file a]
  foreach line $lines {
    puts $channel $line
    puts $line
  }
  close $channel
}

# Location of a pin in um: a port's pin shape or the centre of its cell
proc pin_location {pin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {[$pin is_top_level_port]} {
    set box [[$block findBTerm [get_full_name $pin]] getBBox]
  } else {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# The net at the head of a chain of buffers that ends on a net
proc buffer_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_buffer $driver] || [$driver isDoNotTouch]} {
      return $net
    }
    set upper [[$driver findITerm A] getNet]
    if {$upper eq "NULL" || [$upper isDoNotTouch] || [$upper getSigType] ne "SIGNAL"} {
      return $net
    }
    set net $upper
  }
}

# Takes off the buffers that drive nothing any more, from a net upwards
proc remove_dead_buffers {net} {
  set removed 0
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "" || ![is_buffer $driver] || [$driver isDoNotTouch]} {
      break
    }
    set upper [[$driver findITerm A] getNet]
    foreach iterm [$driver getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $upper
  }
  return $removed
}

# Detour clones (closing round). For each path with slack under slack_ps,
# the logic gate on it (buffers, registers and clock gates aside) that lies
# farthest off the straight way from the path's start to its end, by more
# than min_um. The first non-buffer load after that gate on each such path
# is moved to a clone of the gate, whose inputs take the same signals from
# the heads of their buffer chains, and which sits midway between the head
# of the path's input into the gate and the moved loads. Buffers left
# without loads are taken off. Returns the cloned gates.
set detour_index 0
proc detour_clones {slack_ps min_um max_clones} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gates [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $slack_ps] {
    set pins {}
    foreach point [get_property $path points] {
      lappend pins [get_property $point pin]
    }
    set start [pin_location [lindex $pins 0]]
    set end [pin_location [lindex $pins end]]
    set best ""
    set best_detour $min_um
    for {set i 1} {$i < [llength $pins] - 1} {incr i} {
      set pin [lindex $pins $i]
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set inst [[sta::sta_to_db_pin $pin] getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|DFF|SDF|ICG|DHL|DLL|HB|TIE|fakeram)} $master] || [$inst isDoNotTouch]} {
        continue
      }
      set outputs 0
      foreach iterm [$inst getITerms] {
        incr outputs [$iterm isOutputSignal]
      }
      set here [pin_location $pin]
      set detour [expr {[manhattan $start $here] + [manhattan $here $end] - [manhattan $start $end]}]
      if {$outputs == 1 && $detour > $best_detour} {
        set best $i
        set best_detour $detour
      }
    }
    if {$best eq ""} {
      continue
    }
    set gate [[sta::sta_to_db_pin [lindex $pins $best]] getInst]
    set load ""
    for {set i [expr {$best + 1}]} {$i < [llength $pins]} {incr i} {
      set pin [lindex $pins $i]
      if {[$pin is_top_level_port]} {
        break
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {[$iterm isInputSignal] && ![is_buffer [$iterm getInst]]} {
        set load $iterm
        break
      }
    }
    if {$load eq "" || [[$load getNet] isDoNotTouch]} {
      continue
    }
    set input [[sta::sta_to_db_pin [lindex $pins [expr {$best - 1}]]] getNet]
    dict set gates [$gate getName] gate $gate
    dict set gates [$gate getName] input $input
    dict set gates [$gate getName] loads [$load getId] $load
    if {![dict exists $gates [$gate getName] slack]} {
      dict set gates [$gate getName] slack [get_property $path slack]
    }
  }
  set order {}
  dict for {name entry} $gates {
    lappend order [list [dict get $entry slack] $name]
  }
  set cloned {}
  foreach item [lsort -real -index 0 $order] {
    set name [lindex $item 1]
    if {[llength $cloned] >= $max_clones} {
      break
    }
    set gate [dict get $gates $name gate]
    set loads [dict values [dict get $gates $name loads]]
    set count 0
    set x 0.0
    set y 0.0
    foreach load $loads {
      set box [[$load getInst] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
    set head ""
    foreach iterm [[buffer_root [dict get $gates $name input]] getITerms] {
      if {[$iterm isOutputSignal]} {
        set head [$iterm getInst]
      }
    }
    if {$head ne ""} {
      set box [$head getBBox]
      set hx [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set hy [expr {([$box yMin] + [$box yMax]) / 2.0}]
    } else {
      set hx [expr {$x / $count}]
      set hy [expr {$y / $count}]
    }
    # Names that an earlier round has not taken
    while {[$block findInst detour_clone_$::detour_index] ne "NULL" || [$block findNet detour_net_$::detour_index] ne "NULL"} {
      incr ::detour_index
    }
    set clone [odb::dbInst_create $block [$gate getMaster] detour_clone_$::detour_index]
    set net [odb::dbNet_create $block detour_net_$::detour_index]
    incr ::detour_index
    foreach iterm [$gate getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL" || [$pin_net getSigType] ne "SIGNAL"} {
        continue
      }
      set twin [$clone findITerm [[$iterm getMTerm] getName]]
      if {[$iterm isOutputSignal]} {
        $twin connect $net
      } else {
        $twin connect [buffer_root $pin_net]
      }
    }
    set old_nets [dict create]
    foreach load $loads {
      dict set old_nets [[$load getNet] getId] [$load getNet]
      $load disconnect
      $load connect $net
    }
    set removed 0
    foreach old [dict values $old_nets] {
      incr removed [remove_dead_buffers $old]
    }
    set master_box [$gate getBBox]
    set cx [expr {round((($hx + $x / $count) / 2.0) - ([$master_box xMax] - [$master_box xMin]) / 2.0)}]
    set cy [expr {round((($hy + $y / $count) / 2.0) - ([$master_box yMax] - [$master_box yMin]) / 2.0)}]
    $clone setLocation $cx $cy
    $clone setPlacementStatus PLACED
    lappend cloned [format "%s:%s:%d:%d:%.1f,%.1f" $name [[$gate getMaster] getName] $count $removed \
      [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]]
  }
  return $cloned
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Input pins of the cells that a net reaches through buffers
proc net_leaves {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set out [$inst findITerm Y]
    if {[is_buffer $inst] && ![$inst isDoNotTouch] && $out ne "NULL" && [$out getNet] ne "NULL"} {
      lappend leaves {*}[net_leaves [$out getNet]]
    } else {
      lappend leaves $iterm
    }
  }
  return $leaves
}

# Buffer chains (fourth round). On each path under slack_ps, a buffer that
# drives one other buffer alone, with its own driver and that load both
# within span_um of it, adds a stage and no wire: it is taken off and its
# load joins its input's net. On r12c's route five such buffers in a row
# (BUFx2 and BUFx3 within 3 um, about 17 ps each) stood between the gate
# among the miss slots that combines the context port's ready with a slot's
# request and the slot registers (run r12c). Returns the buffers taken off.
proc collapse_buffer_chains {slack_ps span_um} {
  set block [ord::get_db_block]
  set names [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $slack_ps] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {[is_buffer $inst]} {
        dict set names [$inst getName] 1
      }
    }
  }
  set removed {}
  foreach name [dict keys $names] {
    set buffer [$block findInst $name]
    if {$buffer eq "NULL" || [$buffer isDoNotTouch]} {
      continue
    }
    set in_net [[$buffer findITerm A] getNet]
    set out_net [[$buffer findITerm Y] getNet]
    if {$in_net eq "NULL" || $out_net eq "NULL" || [$in_net isDoNotTouch] || [$out_net isDoNotTouch]
        || [$in_net getSigType] ne "SIGNAL" || [llength [$out_net getBTerms]]} {
      continue
    }
    set sinks {}
    foreach iterm [$out_net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] != 1 || ![is_buffer [[lindex $sinks 0] getInst]]} {
      continue
    }
    set driver ""
    foreach iterm [$in_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [llength [$in_net getBTerms]]} {
      continue
    }
    set here [inst_centre $buffer]
    if {[manhattan $here [inst_centre $driver]] > $span_um || [manhattan $here [inst_centre [[lindex $sinks 0] getInst]]] > $span_um} {
      continue
    }
    set sink [lindex $sinks 0]
    $sink disconnect
    foreach iterm [$buffer getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        $iterm disconnect
      }
    }
    $sink connect $in_net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out_net
    lappend removed $name
  }
  return $removed
}

# Port-side copies (fourth round). On each path from an input port under
# slack_ps, the first logic gate whose input on the path comes over more
# than min_um from that input's driver (through buffers): the cells that the
# gate reaches through its buffers and that lie nearer that driver than the
# gate move to a copy of the gate placed at the driver, which takes that
# input from the head of its buffer chain, so that the long net keeps its
# wires, and its other inputs from the same nets (they arrive early: the
# copy is made only where the gate's other inputs have at least late_ps of
# slack). Buffers left without loads are
# taken off. On r12c the gate among the miss slots that combines the context
# port's ready with a slot's request sent the request load enable 100 um
# south and back north to the context request registers at the port's edge
# (run r12c; the first round's detour step, which moved the gate's first
# loads and not its cells, made other paths worse in r12d). Returns the
# gates copied.
# Location in um of what drives a net: its cell's centre or its port
proc net_source {net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [inst_centre [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  return {0 0}
}

set port_copy_index 0
proc split_port_gates {slack_ps min_um late_ps max_gates} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gates [dict create]
  # The paths are read out first: a slack asked for after an edit times the
  # design again, and that frees the path objects
  sta::worst_slack_cmd max
  set paths {}
  foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $slack_ps] {
    lappend paths [list [get_property $path slack] [lmap point [get_property $path points] {get_property $point pin}]]
  }
  foreach item $paths {
    lassign $item slack pins
    if {![[lindex $pins 0] is_top_level_port]} {
      continue
    }
    for {set i 2} {$i < [llength $pins] - 1} {incr i} {
      set pin [lindex $pins $i]
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set inst [[sta::sta_to_db_pin $pin] getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|DFF|SDF|ICG|DHL|DLL|HB|TIE|fakeram)} $master] || [$inst isDoNotTouch]} {
        continue
      }
      set input [sta::sta_to_db_pin [lindex $pins [expr {$i - 1}]]]
      set from [net_source [buffer_root [$input getNet]]]
      if {[manhattan $from [pin_location $pin]] <= $min_um} {
        continue
      }
      set early 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && $iterm ne $input && [$iterm getNet] ne "NULL"} {
          set other [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
          if {[get_property $other slack_max] < $late_ps} {
            set early 0
          }
        }
      }
      if {$early && ![dict exists $gates [$inst getName]]} {
        dict set gates [$inst getName] [list $slack $from [[$input getMTerm] getName]]
      }
      break
    }
  }
  set order [lsort -real -index 1 [lmap {name entry} $gates {list $name {*}$entry}]]
  set copied {}
  foreach item [lrange $order 0 [expr {$max_gates - 1}]] {
    lassign $item name slack from input_name
    set gate [$block findInst $name]
    set critical [$gate findITerm $input_name]
    set out [[$gate findITerm Y] getNet]
    set here [inst_centre $gate]
    set near {}
    set far 0
    foreach leaf [net_leaves $out] {
      set at [inst_centre [$leaf getInst]]
      if {[manhattan $at $from] < [manhattan $at $here]} {
        lappend near $leaf
      } else {
        incr far
      }
    }
    if {![llength $near] || !$far} {
      continue
    }
    while {[$block findInst port_copy_$::port_copy_index] ne "NULL" || [$block findNet port_copy_net_$::port_copy_index] ne "NULL"} {
      incr ::port_copy_index
    }
    set copy [odb::dbInst_create $block [$gate getMaster] port_copy_$::port_copy_index]
    set net [odb::dbNet_create $block port_copy_net_$::port_copy_index]
    incr ::port_copy_index
    foreach iterm [$gate getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL" || [$pin_net getSigType] ne "SIGNAL"} {
        continue
      }
      set twin [$copy findITerm [[$iterm getMTerm] getName]]
      if {[$iterm isOutputSignal]} {
        $twin connect $net
      } elseif {$iterm eq $critical} {
        $twin connect [buffer_root $pin_net]
      } else {
        $twin connect $pin_net
      }
    }
    set old_nets [dict create]
    foreach leaf $near {
      dict set old_nets [[$leaf getNet] getId] [$leaf getNet]
      $leaf disconnect
      $leaf connect $net
    }
    set removed 0
    foreach old [dict values $old_nets] {
      incr removed [remove_dead_buffers $old]
    }
    set box [$gate getBBox]
    $copy setLocation [expr {round([lindex $from 0] * $dbu - ([$box xMax] - [$box xMin]) / 2.0)}] \
      [expr {round([lindex $from 1] * $dbu - ([$box yMax] - [$box yMin]) / 2.0)}]
    $copy setPlacementStatus PLACED
    lappend copied [format "%s:%s:%d:%d:%d:%.1f,%.1f:%.1f" $name [[$gate getMaster] getName] [llength $near] $far $removed \
      {*}$from $slack]
  }
  return $copied
}

# Repeaters (fifth round). For each net whose extracted slew at a load
# passes share of limit_ps, a BUFx12f halfway between its driver and the
# centroid of its loads farther than min_um from the driver, which take
# their signal from it. Returns the nets with their far loads and worst slew.
proc repeat_long_nets {limit_ps share min_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set repeated {}
  set index 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || ![llength $loads]} {
      continue
    }
    set from [inst_centre $driver]
    set far {}
    foreach iterm $loads {
      if {[manhattan [inst_centre [$iterm getInst]] $from] > $min_um} {
        lappend far $iterm
      }
    }
    if {![llength $far]} {
      continue
    }
    set worst 0.0
    foreach iterm $loads {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin] == 1} {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    if {$worst < $share * $limit_ps} {
      continue
    }
    set sx 0.0
    set sy 0.0
    foreach iterm $far {
      lassign [inst_centre [$iterm getInst]] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set mx [expr {([lindex $from 0] + $sx / [llength $far]) / 2.0}]
    set my [expr {([lindex $from 1] + $sy / [llength $far]) / 2.0}]
    while {[$block findInst repeater_$index] ne "NULL" || [$block findNet repeater_net_$index] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $block $master repeater_$index]
    set new_net [odb::dbNet_create $block repeater_net_$index]
    incr index
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $new_net
    }
    $buffer setLocation [expr {round($mx * $dbu)}] [expr {round($my * $dbu)}]
    $buffer setPlacementStatus PLACED
    lappend repeated [format "%s:%d:%.1f:%.1f,%.1f" [$net getName] [llength $far] $worst $mx $my]
  }
  return $repeated
}

# Setup repair in steps, as described where the round calls it. Returns why
# it stopped.
proc setup_steps {} {
  global base round_start budget endpoint_cost max_steps steps closing \
    setup_margin_eco_ps setup_moves repair_max_utilization
  set last_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
  set last_short [margin_shortfall $setup_margin_eco_ps]
  set stop "setup met"
  while {[sta::worst_slack_cmd max] * 1e12 < $setup_margin_eco_ps} {
    set used [dict get [touched $base $round_start] bound]
    set endpoints [expr {int(($budget - $used) / (2 * $endpoint_cost))}]
    if {$endpoints < 1} {
      return "budget"
    }
    if {$steps == $max_steps} {
      return "step limit"
    }
    incr steps
    set share [expr {min(100.0, 100.0 * $endpoints / [near_zero_endpoints $setup_margin_eco_ps])}]
    # The closing round, which has no budget, also clones gates to split
    # their loads (r10c's wires: -45.9 to -24.8 ps on the context request
    # paths, with the sizing moves)
    set cloning [expr {$closing ? {} : {-skip_gate_cloning}}]
    set changed [repair_timing -setup -setup_margin $setup_margin_eco_ps -sequence $setup_moves \
      -repair_tns $share -skip_pin_swap {*}$cloning -skip_buffer_removal \
      -skip_last_gasp -skip_crit_vt_swap -max_utilization $repair_max_utilization]
    set counts [touched $base $round_start]
    set endpoint_cost [expr {max(1.0, double([dict get $counts bound] - $used) / $endpoints)}]
    puts [format "ECO step %d: %d endpoints (%.2f%%), WNS %.1f ps, %.2f cells an endpoint, %s" $steps $endpoints \
      $share [expr {[sta::worst_slack_cmd max] * 1e12}] $endpoint_cost $counts]
    # The closing round has no budget and works on every endpoint, so it
    # stops once a step gains less than a picosecond on the worst slack and
    # less than 2% on the shortfall against the margin, summed over the
    # endpoints. r10c's round stopped on the worst slack alone after one
    # step, held by a path that repair could not mend, and left the paths
    # behind it as they were.
    set wns [expr {[sta::worst_slack_cmd max] * 1e12}]
    set short [margin_shortfall $setup_margin_eco_ps]
    set stalled [expr {$wns - $last_wns < 1.0 && $last_short - $short < 0.02 * $last_short}]
    if {!$changed || ($closing ? $stalled : [dict get $counts bound] - $used < $endpoints / 10)} {
      return "no further repair"
    }
    set last_wns $wns
    set last_short $short
  }
  return $stop
}

# Sum over the endpoints of what each lacks against a setup margin (ps)
proc margin_shortfall {margin_ps} {
  set sum 0.0
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_max]
    if {$slack < $margin_ps} {
      set sum [expr {$sum + $margin_ps - $slack}]
    }
  }
  return $sum
}

# core_clk registers on port paths, by name with their clock pins: each
# register that an interface port reaches, or that reaches an output port,
# through buffers and inverters alone
proc port_registers {} {
  set block [ord::get_db_block]
  set port_registers [dict create]
  foreach bterm [$block getBTerms] {
    if {![regexp {^(rx|pay|plc|ctx|err)_} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set pending [list [$bterm getNet]]
    while {[llength $pending]} {
      set net [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF)} $master]} {
          if {[$iterm isInputSignal] == ([$bterm getIoType] eq "INPUT")} {
            set pin [get_pins -quiet "[$inst getName]/CLK"]
            foreach clock [expr {[llength $pin] ? [get_property $pin clocks] : {}}] {
              if {[get_full_name $clock] eq "core_clk"} {
                dict set port_registers [$inst getName] $pin
              }
            }
          }
        } elseif {[regexp {^(BUF|INV)} $master]} {
          if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
            lappend pending [[$inst findITerm Y] getNet]
          } elseif {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
            lappend pending [[$inst findITerm A] getNet]
          }
        }
      }
    }
  }
  return $port_registers
}

# Registers on any interface port's path, by name: those that an input
# port reaches through logic, and those whose outputs reach an output port. Their clocks
# stay where the tree put them, since sign-off holds each of them within 5%
# of the period of its clock's mean arrival.
proc port_path_registers {} {
  set block [ord::get_db_block]
  set names [dict create]
  set seen [dict create]
  foreach bterm [$block getBTerms] {
    if {![regexp {^(rx|pay|plc|ctx|axil|err)_} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set pending [list [$bterm getNet]]
    while {[llength $pending]} {
      set net [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      set key "$input [$net getName]"
      if {[dict exists $seen $key]} {
        continue
      }
      dict set seen $key 1
      foreach iterm [$net getITerms] {
        if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[regexp {^(DFF|SDF)} [$master getName]]} {
          dict set names [$inst getName] 1
        } elseif {[$master getType] eq "CORE" && ![string match ICG* [$master getName]]} {
          foreach other [$inst getITerms] {
            if {($input ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
              lappend pending [$other getNet]
            }
          }
        }
      }
    }
  }
  return $names
}

# Hold buffers that hold no longer needs (closing round). The tree and the
# global route stages repair hold on the clocks and wires of their time, and
# the route moves both: on r21's global route the hold buffers on the worst
# setup paths had 85 to 130 ps of hold slack at FF, while at SS each drove
# its long wire at 150 to 195 ps (an HB4xp67 into a slot's response
# register from ctx_rsp_data, -116.1 ps; one into the region cache's write
# data, -77.5 ps, as on r20's route, -127.8 ps). Each hold buffer on a path
# under slack_ps whose hold slack, less its own delay at the fast corner,
# leaves keep_ps is taken off, one at a time, its loads joining its input's
# net, and the slack read again before the next. Returns the buffers taken
# off, with the hold slack that each left.
proc remove_spare_hold_buffers {slack_ps keep_ps} {
  set block [ord::get_db_block]
  # The paths are read before any change, which leaves them unreadable
  set names {}
  foreach path [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max $slack_ps] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {[string match HB* [[$inst getMaster] getName]]} {
        lappend names [$inst getName]
      }
    }
  }
  set removed {}
  foreach name [lsort -unique $names] {
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {[$inst isDoNotTouch] || [$input isDoNotTouch] || [$output isDoNotTouch] || [llength [$output getBTerms]]} {
      continue
    }
    set in_pin [get_pins $name/A]
    set out_pin [get_pins $name/Y]
    set delay 0.0
    foreach edge {rise fall} {
      set delay [expr {max($delay, [get_property $out_pin arrival_min_$edge] - [get_property $in_pin arrival_min_$edge])}]
    }
    set hold [get_property $out_pin slack_min]
    if {$hold - $delay < $keep_ps} {
      continue
    }
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads $iterm
      }
    }
    odb::dbInst_destroy $inst
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbNet_destroy $output
    lappend removed [format "%s:%.1f" $name [expr {$hold - $delay}]]
  }
  return $removed
}

# Useful skew for capture registers that sizing and buffering cannot reach:
# the page-list cache's first_page and next_page registers, which end paths
# of two long wires from its op2 registers (-48.3 ps at sign-off on r12b),
# launch paths with about 560 ps to spare. Each core_clk register whose
# setup slack is under select_ps (margin_ps if not given) takes its clock
# through a chain of delay buffers hung from its own clock net, one for each
# step_ps of its shortfall against margin_ps, up to max_buffers, and no more than the slack of the paths it
# launches allows with the same margin. Port-path registers keep their
# clocks. The registers of one clock net that need the same count share a
# chain, whose last buffer sits at their centroid. The buffers and nets join
# the held clock tree; hold repair follows. Returns net:count:registers.
proc delay_capture_clocks {margin_ps step_ps max_buffers excluded {select_ps ""}} {
  set block [ord::get_db_block]
  if {$select_ps eq ""} {
    set select_ps $margin_ps
  }
  set buckets [dict create]
  set seen [dict create]
  # The paths are read before any other query, which leaves them unreadable
  set ends {}
  foreach path [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max $select_ps] {
    lappend ends [get_property $path endpoint] [get_property $path slack]
  }
  foreach {pin slack} $ends {
    if {[$pin is_top_level_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set name [[[sta::sta_to_db_pin $pin] getInst] getName]
    if {[dict exists $seen $name] || [dict exists $excluded $name]} {
      continue
    }
    dict set seen $name 1
    if {![regexp {^(DFF|SDF)} [get_property $cell ref_name]]} {
      continue
    }
    set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name==CLK"]
    set clocks {}
    foreach clock [get_property $clock_pin clocks] {
      lappend clocks [get_full_name $clock]
    }
    if {$clocks ne "core_clk"} {
      continue
    }
    set launch 1e9
    foreach output [get_pins -of_objects $cell -filter "direction==output"] {
      set launch [expr {min($launch, [get_property $output slack_max])}]
    }
    set count [expr {min($max_buffers, int(ceil(($margin_ps - $slack) / $step_ps)),
      int(floor(($launch - $margin_ps) / $step_ps)))}]
    if {$count < 1} {
      continue
    }
    set iterm [sta::sta_to_db_pin $clock_pin]
    dict lappend buckets [list [[$iterm getNet] getName] $count] $iterm
  }
  return [hang_clock_chains $buckets capture_delay]
}

# Chains of delay buffers hung from clock nets. buckets maps {net count} to
# the register clock pins that move below a chain of count buffers hung from
# that net, whose last buffer sits at their centroid. The buffers and nets
# join the held clock tree. Returns net:count:registers.
proc hang_clock_chains {buckets prefix} {
  global tree_insts tree_nets
  set block [ord::get_db_block]
  set chain_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set delayed {}
  set index 0
  dict for {key iterms} $buckets {
    lassign $key net_name count
    set net [$block findNet $net_name]
    set sx 0
    set sy 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      incr sx $x
      incr sy $y
    }
    set location [list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]]
    set touch [$net isDoNotTouch]
    $net setDoNotTouch 0
    set upper $net
    for {set k 1} {$k <= $count} {incr k} {
      set master [expr {$k == $count && [llength $iterms] > 4 ? $leaf_master : $chain_master}]
      # Names that an earlier round has not taken
      while {[$block findInst ${prefix}_$index] ne "NULL" || [$block findNet ${prefix}_net_$index] ne "NULL"} {
        incr index
      }
      set buffer [odb::dbInst_create $block $master ${prefix}_$index]
      set new_net [odb::dbNet_create $block ${prefix}_net_$index]
      incr index
      $new_net setSigType CLOCK
      [$buffer findITerm A] connect $upper
      [$buffer findITerm Y] connect $new_net
      $buffer setLocation {*}$location
      $buffer setPlacementStatus PLACED
      $buffer setDoNotTouch 1
      dict set tree_insts [$buffer getName] $buffer
      dict set tree_nets [$new_net getName] $new_net
      set upper $new_net
    }
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $upper
    }
    $net setDoNotTouch $touch
    foreach held [dict keys $tree_nets ${prefix}_net_*] {
      [dict get $tree_nets $held] setDoNotTouch 1
    }
    lappend delayed "$net_name:$count:[llength $iterms]"
  }
  return $delayed
}

# Nets over Liberty's slew limit on their extracted wires, split: a net
# whose loads are spread widely reads its slew at the far loads from the
# wire, not the driver, and repair on placement estimates only sized or
# doubled its driver (r12b: the scan-enable net of two miss slots' header-
# gate clones, 32 loads over 72 x 45 um from a BUFx24 at one end, 476 ps at
# the far loads at sign-off). Each signal net with at least 2 x size loads
# and a load over share x limit_ps is cut by halves along its longer side
# until each part has at most size loads, and each part gets a BUFx4 at its
# centroid, driven from the net. Returns net:parts.
proc split_slow_nets {limit_ps share size} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set split {}
  set index 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getITerms]] < 2 * $size + 1} {
      continue
    }
    set loads {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lappend loads $iterm
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin] == 1} {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    if {$worst < $share * $limit_ps || [llength $loads] < 2 * $size} {
      continue
    }
    set pending [list $loads]
    set parts {}
    while {[llength $pending]} {
      set group [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      if {[llength $group] <= $size} {
        lappend parts $group
        continue
      }
      set points {}
      foreach iterm $group {
        lassign [[$iterm getInst] getLocation] x y
        lappend points [list $x $y $iterm]
      }
      set xs [lmap point $points {lindex $point 0}]
      set ys [lmap point $points {lindex $point 1}]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
      set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 2}]
      set half [expr {[llength $sorted] / 2}]
      lappend pending [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
    }
    foreach group $parts {
      set sx 0
      set sy 0
      foreach iterm $group {
        lassign [[$iterm getInst] getLocation] x y
        incr sx $x
        incr sy $y
      }
      while {[$block findInst slew_split_$index] ne "NULL" || [$block findNet slew_split_net_$index] ne "NULL"} {
        incr index
      }
      set buffer [odb::dbInst_create $block $master slew_split_$index]
      set new_net [odb::dbNet_create $block slew_split_net_$index]
      incr index
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $new_net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $new_net
      }
      $buffer setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
      $buffer setPlacementStatus PLACED
    }
    lappend split [format "%s:%d:%.1f" [$net getName] [llength $parts] $worst]
  }
  return $split
}

# Delay buffers ahead of the clock pin of each clock gate whose enable is
# under margin_ps: one for each step_ps of the shortfall, up to max_buffers.
# The buffers and their nets join the held clock tree. Returns the gates
# with their buffer counts.
proc delay_gate_clocks {margin_ps step_ps max_buffers} {
  global tree_insts tree_nets
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set gates [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $margin_ps] {
    set pin [get_property $path endpoint]
    if {[$pin is_top_level_port]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "ENA"} {
      dict set gates [$inst getName] [list $inst [get_property $path slack]]
    }
  }
  set delayed {}
  set index 0
  dict for {name entry} $gates {
    lassign $entry gate slack
    set count [expr {min($max_buffers, int(ceil(($margin_ps - $slack) / $step_ps)))}]
    set clock_pin [$gate findITerm CLK]
    set location [$gate getLocation]
    for {set k 0} {$k < $count} {incr k} {
      set net [$clock_pin getNet]
      set held [list $gate $net]
      set touch {}
      foreach object $held {
        lappend touch [$object isDoNotTouch]
        $object setDoNotTouch 0
      }
      set buffer [odb::dbInst_create $block $master gate_delay_$index]
      set new_net [odb::dbNet_create $block gate_delay_net_$index]
      $new_net setSigType CLOCK
      incr index
      $clock_pin disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $new_net
      $clock_pin connect $new_net
      $buffer setLocation {*}$location
      $buffer setPlacementStatus PLACED
      foreach object $held flag $touch {
        $object setDoNotTouch $flag
      }
      $buffer setDoNotTouch 1
      $new_net setDoNotTouch 1
      dict set tree_insts [$buffer getName] $buffer
      dict set tree_nets [$new_net getName] $new_net
    }
    lappend delayed [format "%s:%d:%.1f" $name $count $slack]
  }
  return $delayed
}

# Base cells, written once from the base's routed database
set inventory $build_dir/[expr {$closing ? $round_name : "eco"}]_base_cells.txt
if {!$resume_route} {
  open_stage $start
  set block [ord::get_db_block]
  if {$closing || $round == 1} {
    set channel [open $inventory w]
    dict for {name entry} [cell_table] {
      puts $channel [list $name {*}$entry]
    }
    close $channel
  }
} else {
  open_stage $preroute
  set block [ord::get_db_block]
  set destroyed -1
}
if {![file exists $inventory]} {
  error "no base cell list $inventory: round 1 writes it"
}
set base [dict create]
set channel [open $inventory]
while {[gets $channel line] >= 0} {
  dict set base [lindex $line 0] [lrange $line 1 end]
}
close $channel

# The budget is 4% of the base's cells, fill and decap left out. A trial
# may spend less, and the base's closing round has no budget.
set touch_share [expr {$closing ? 1.0 : 0.04}]
if {[info exists ::env(ECO_TOUCH_SHARE)]} {
  set touch_share [expr {min($touch_share, $::env(ECO_TOUCH_SHARE))}]
}
set budget [expr {int($touch_share * [dict size $base])}]

if {!$resume_route} {
  set channel [open $report_file w]
  close $channel
  report_lines [list "round $round" "start $start" "base_cells [dict size $base]" "budget $budget"]
  set round_start [cell_table]
  set round_nets [dict create]
  foreach net [$block getNets] {
    dict set round_nets [$net getName] [llength [$net getITerms]]
  }

  # Constraints of the round, with scan_en left free as in the base flow,
  # and the start database's extracted parasitics. The closing round starts
  # from Vt swaps of the routed database, whose wires they left as they were.
  set ::clock_tree_built 1
  read_sdc $sdc
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  report_lines [timing_figures before]

  # Fill out, and the global router's view of the routed nets, so that
  # repaired nets are estimated from their global routes
  remove_fillers
  set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
  foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental

  # Late port registers, closing round only. The tree builder balances a
  # branch with few registers against its siblings by dummy loads and long
  # wires, and the north edge's context request registers came out about
  # 90 ps after core_clk's mean at SS on r10b (sign-off allows 50, the
  # clock-raise ECO 48). The tree stage now hangs such leaves one level up
  # through a delay buffer, to about 45 ps after the mean, and what it misses
  # is taken here: each leaf buffer that clocks a port register later than
  # the mean by more than port_retap_ps is hung from the net above its
  # driver, which skips one stage of the branch (r10c). Arrivals and the mean
  # are read as late arrivals (the SDC's mean_clock_arrival takes each
  # register midway between its early and late arrival, 6% lower here).
  # Hold buffers that hold no longer needs, closing round only, on the
  # route's extracted wires: setup paths under the round's margin on
  # placement estimates (10 + 15 ps), and a hold slack left of the hold
  # margin and 35 ps, since the placement estimates that follow read hold
  # up to 28 ps lower than the extraction (the slots' response registers
  # from ctx_rsp_data in a trial of this step on r20's closing start)
  set spare_hold {}
  if {$round eq "close"} {
    set spare_hold [remove_spare_hold_buffers 25.0 [expr {$hold_margin_ps + 35.0}]]
    report_lines [list "spare_hold_buffers [llength $spare_hold]" "spare_hold $spare_hold"]
  }

  if {$round eq "close"} {
    set port_retap_ps 55.0
    set block [ord::get_db_block]
    set port_registers [port_registers]
    set arrivals {}
    foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
    set clock_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set retap_leaves [dict create]
    set late 0
    foreach pin [dict values $port_registers] {
      if {[get_property $pin arrival_max_rise] - $clock_mean <= $port_retap_ps} {
        continue
      }
      incr late
      set net [[sta::sta_to_db_pin $pin] getNet]
      while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
          break
        }
        if {[string match clkbuf_leaf_* [$driver getName]]} {
          dict set retap_leaves [$driver getName] $driver
          break
        }
        set net [[$driver findITerm A] getNet]
      }
    }
    # Early port registers. The tree also leaves some port registers well
    # before the mean: on r21's global route the slots' response registers,
    # which take ctx_rsp_data, about 65 ps before it, on r20's route 3 over
    # 50 ps (sign-off allows 50 either way). Each whose clock comes more
    # than port_early_ps before the mean takes it through a chain of delay
    # buffers hung from its own clock net, one for each step of 18 ps that
    # brings it to 10 ps before the mean, up to 4, and no more than the
    # slack of the paths that it launches allows with the round's first
    # margin (10 + 15 ps). Arrivals are read before the re-tap below.
    set port_early_ps 40.0
    set early_buckets [dict create]
    set early 0
    foreach pin [dict values $port_registers] {
      set offset [expr {$clock_mean - [get_property $pin arrival_max_rise]}]
      if {$offset <= $port_early_ps} {
        continue
      }
      incr early
      set launch 1e9
      foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction==output"] {
        set launch [expr {min($launch, [get_property $output slack_max])}]
      }
      set count [expr {min(4, int(ceil(($offset - 10.0) / 18.0)), int(floor(($launch - 25.0) / 18.0)))}]
      if {$count >= 1} {
        set iterm [sta::sta_to_db_pin $pin]
        dict lappend early_buckets [list [[$iterm getNet] getName] $count] $iterm
      }
    }
    foreach leaf [dict values $retap_leaves] {
      set input [$leaf findITerm A]
      set upper ""
      foreach iterm [[$input getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set upper [[[$iterm getInst] findITerm A] getNet]
        }
      }
      if {$upper eq "" || $upper eq "NULL"} {
        error "leaf [$leaf getName] has no buffer above it"
      }
      set held [list $leaf [$input getNet] $upper]
      set touch {}
      foreach object $held {
        lappend touch [$object isDoNotTouch]
        $object setDoNotTouch 0
      }
      $input disconnect
      $input connect $upper
      foreach object $held flag $touch {
        $object setDoNotTouch $flag
      }
    }
    set early_chains [hang_clock_chains $early_buckets port_delay]
    report_lines [list "port_registers [dict size $port_registers]" \
      [format "port_registers_late %d over %.0f ps" $late $port_retap_ps] \
      "retapped_leaves [lsort [dict keys $retap_leaves]]" \
      [format "port_registers_early %d over %.0f ps" $early $port_early_ps] \
      "port_delay_chains $early_chains"]

    # A re-tapped net, or one that took a removed hold buffer's loads, keeps
    # its extracted parasitics without the moved pins, which then read as
    # wireless: r10c's round saw its context request
    # registers about 40 ps too early and repaired setup and hold misses that
    # were not there. Every net is estimated from placement instead, and the
    # setup margin grows by placement's optimism against extraction (15 ps
    # on r10b's closing database).
    if {[dict size $retap_leaves] || [llength $early_chains] || [llength $spare_hold]} {
      estimate_parasitics -placement
      set placement_margin_ps 15
      report_lines [timing_figures retapped]
    }

  }

  # Detours, first closing round. A gate that serves loads far apart sits
  # between them, and a path that starts and ends on one side of the die
  # then crosses to the gate and back: on r10c the context request
  # registers' load gate (ctx_req_ready and the miss slots' requests) sat
  # among the miss slots, 95 um from the port and from the registers, and
  # cost two wires of about 80 ps (-44.1 ps at sign-off); the header gate's
  # enable inverter sat 50 um south of its clones. Sizing and buffering
  # cannot take that back. The gate is cloned near the side that misses, and
  # the loads that lead there are moved to the clone. Paths under the
  # round's margin on placement estimates (10 + 15 ps) are read, and a gate
  # 60 um or more off their way (about two wires of 20 ps at SS) is cloned,
  # 40 at most. The second round does not clone: on extracted wires the
  # nets that a clone changes would need estimates of their own, and
  # est::estimate_parasitic_net on them stopped the session with a
  # segmentation fault (trial on r12's first route).
  #
  # The clones are kept only when neither the worst slack nor the total
  # negative slack gets worse, both read on placement estimates. r20's and
  # r21's rounds cloned 13 gates each and fell from -41.8 ps to -164.4 ps
  # (r21, TNS -0.28 to -66.0 ns) before their repair, which then had the
  # clones' new loads to buffer as well. The change is journalled in odb and
  # taken back as a whole.
  if {$round eq "close"} {
    if {![info exists placement_margin_ps]} {
      estimate_parasitics -placement
      set placement_margin_ps 15
    }
    set detour_before [list [sta::worst_slack_cmd max] [sta::total_negative_slack_cmd max]]
    odb::dbDatabase_beginEco $block
    set clones [detour_clones 25.0 60.0 40]
    report_lines [list "detour_clones [llength $clones]" "detour_gates $clones"]
    if {[llength $clones]} {
      estimate_parasitics -placement
      report_lines [timing_figures detour]
      set detour_after [list [sta::worst_slack_cmd max] [sta::total_negative_slack_cmd max]]
      if {[lindex $detour_after 0] < [lindex $detour_before 0] || [lindex $detour_after 1] < [lindex $detour_before 1]} {
        odb::dbDatabase_undoEco $block
        estimate_parasitics -placement
        report_lines [list "detour_clones_taken_back [llength $clones]"]
        report_lines [timing_figures detour_back]
      } else {
        odb::dbDatabase_endEco $block
      }
    } else {
      odb::dbDatabase_endEco $block
    }
  }

  # Clock tree held: its buffers, inverters and nets, traced from the clock
  # ports through the clock gates down to the registers and SRAMs. The clock
  # gates are held by the flow's dont_use list instead, since the resizer
  # stops with an error (RSZ-3006) when it buffers an enable net whose gate
  # is dont_touch.
  set tree_insts [dict create]
  set tree_nets [dict create]
  set pending [list [[$block findBTerm clk] getNet] [[$block findBTerm reg_clk] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $tree_nets [$net getName]]} {
      continue
    }
    dict set tree_nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master] || ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
        dict set tree_insts [$inst getName] $inst
        foreach driven [$inst getITerms] {
          if {[$driven isOutputSignal] && [$driven getNet] ne "NULL"} {
            lappend pending [$driven getNet]
          }
        }
      }
    }
  }
  set clock_gates 0
  foreach inst [dict values $tree_insts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      incr clock_gates
    } else {
      $inst setDoNotTouch 1
    }
  }
  foreach net [dict values $tree_nets] {
    $net setDoNotTouch 1
  }
  report_lines [list "clock_tree_cells [dict size $tree_insts]" "clock_gates $clock_gates" \
    "clock_tree_nets [dict size $tree_nets]"]

  # SLVT is barred when the cells left in the budget could take the share
  # past its cap, and in the closing round once the share passes its goal
  set cells 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
      incr cells
    }
  }
  set slvt [expr {round([slvt_share] * $cells)}]
  set left [expr {$budget - [dict get [touched $base $round_start] bound]}]
  if {$closing ? [slvt_share] > $slvt_share_goal : $slvt + $left > $slvt_share_limit * $cells} {
    set_dont_use *_ASAP7_75t_SL
    report_lines [list "slvt_barred 1"]
  }

  # Repair in steps, so that the count stays inside the budget: electrical
  # limits first, then setup with the moves that keep the logic (Vt swap,
  # upsizing, buffering and load splitting), then hold. -max_iterations does
  # not bound a setup run here (a trial limited to 98 ran 4,200 iterations),
  # so a step is bounded by the number of worst endpoints that it works on
  # (-repair_tns). A step may spend half the cells left, at the cost per
  # endpoint that the last step showed, or four cells before the first.
  # Repair stops when a step touches fewer cells than a tenth of its
  # endpoints: on r5 the worst endpoint, a clock-gate enable, held each step
  # after the first for many minutes for two cells or none.
  # The closing stage's second round works on extracted wires, where the
  # first worked on placement estimates, but routing every wire again from
  # the guides moves some nets to other layers: on r12 the first round's
  # route read up to 100 ps worse than its estimates, on nets of 160 um whose
  # new route had 2.4 times the resistance (7.3 against 3.0 kOhm). The
  # second round keeps another 10 ps for that.
  set setup_margin_eco_ps [expr {10 + ([info exists placement_margin_ps] ? $placement_margin_ps : 0) + ($round in {close2 close3 close4} ? 10 : 0)}]
  if {$round eq "close5"} {
    set setup_margin_eco_ps 0
  }
  set setup_moves vt_swap,sizeup,buffer,split
  set endpoint_cost 4.0
  set max_steps 20
  set stop "setup met"
  if {$left > 0} {
    # Repaired nets are estimated from placement, the others keep their
    # extracted parasitics. The routes that the global router rebuilds from
    # the database's guides miss pins on some nets of r5 (RSZ-0074 in
    # repair_design), and repair_timing would take a routed design's nets
    # from those routes, so the design reads as unrouted while it repairs.
    est::set_parasitics_src placement
    rename design_is_routed design_is_routed_db
    proc design_is_routed {args} {
      return 0
    }
    # Fourth round: nets over the slew limit on their extracted wires are
    # split (r12c: the scan-enable net of the header-gate clones, 476.3 ps at
    # 23 pins), buffer chains without wire on paths under the round's margin
    # are taken off, and gates that take an input port's signal far from its
    # driver get a copy at the driver for their cells near it. The nets that
    # these steps change have their extracted parasitics dropped, and the
    # resizer estimates them from placement as it does the nets that it
    # changes itself.
    if {$round eq "close4"} {
      set split [split_slow_nets 320.0 1.0 8]
      report_lines [list "slew_split_nets [llength $split]" "slew_splits $split"]
      set collapsed [collapse_buffer_chains $setup_margin_eco_ps 5.0]
      report_lines [list "chain_buffers_removed [llength $collapsed]" "chain_buffers $collapsed"]
      # A gate shows on the worst path of an endpoint only once the gates
      # ahead of it are copied: up to three passes
      set copies {}
      for {set pass 0} {$pass < 3} {incr pass} {
        set found [split_port_gates $setup_margin_eco_ps 60.0 100.0 4]
        if {![llength $found]} {
          break
        }
        lappend copies {*}$found
      }
      report_lines [list "port_copies [llength $copies]" "port_copy_gates $copies"]
    }
    # Fifth round: a repeater on each net whose extracted slew at a load
    # passes 95% of Liberty's limit, for its far loads, and nothing else
    # unless setup or hold has turned negative (run r12f: the page-list
    # path's 170 um net from a BUFx16f to one OA21, 385.0 ps, and the slot
    # request net that the fourth round's copy of the AO21 drew 130 um north
    # from an AND3x1, 373.1 ps at the copy and 343 ps at the slots)
    if {$round eq "close5"} {
      set repeated [repeat_long_nets 320.0 0.95 40.0]
      report_lines [list "repeated_nets [llength $repeated]" "repeaters $repeated"]
      report_lines [timing_figures repeat]
    }
    # The ECO rounds split only the nets that miss Liberty's limit on their
    # extracted wires (r12c: the scan-enable net of the header-gate clones,
    # which no timing path crosses in func mode)
    if {!$closing} {
      set split [split_slow_nets 320.0 1.0 8]
      report_lines [list "slew_split_nets [llength $split]" "slew_splits $split"]
    }
    # Slew and capacitance are repaired with a margin of 10%: placement
    # estimates read a few wires short, and r10c kept one pin at 320.9 ps
    # against Liberty's 320 ps at SS (a BUFx2 over 86 um).
    if {$round ne "close5"} {
      repair_design -max_utilization $repair_max_utilization -slew_margin 10 -cap_margin 10
    }
    puts [format "ECO after repair_design: WNS %.1f ps, %s" [expr {[sta::worst_slack_cmd max] * 1e12}] [touched $base $round_start]]
    if {$round eq "close4"} {
      report_lines [timing_figures split_detour]
    }
    set steps 0
    # Useful skew, first, third and fourth rounds: capture registers that
    # repair has not mended take their clocks later, ahead of the repair,
    # which then works on what is left. The first round takes them too,
    # since the tree leaves some capture registers well before the
    # registers that launch their deep paths: on r21's global route the
    # protection unit's p2 registers took their clock 74 to 90 ps before the
    # region channel's result registers, across 22 levels of logic (-97.1
    # ps; r20's route: -108.8 ps), which the stages' repair could not mend.
    # There it takes only registers that miss by more than 40 ps: with the
    # round's margin it hung 133 chains on r20's closing start, where repair
    # is still to come.
    if {$round in {close close3 close4}} {
      set delayed [delay_capture_clocks $setup_margin_eco_ps 18.0 4 [port_path_registers] \
        [expr {$round eq "close" ? -40.0 : $setup_margin_eco_ps}]]
      report_lines [list "capture_delay_chains [llength $delayed]" "capture_delays $delayed"]
      report_lines [timing_figures capture_delay]
    }
    set stop [setup_steps]

    # Clock-gate enables. A clock gate takes its clock a tree stage ahead of
    # its registers, and the header gate of the framing unit ends a long
    # enable (about 25 levels): its clones' enables were the last setup
    # misses once repair had done what it could (-25.7 ps on r10c). In the
    # closing round each gate whose enable is still under the margin gets its
    # clock later through one or two delay buffers ahead of its clock pin, as
    # many as its shortfall needs at about 18 ps each (a BUFx2 took r10c's
    # worst clone from -25.7 to -7.7 ps on extracted wires), and repair runs
    # again for the paths from and to its registers, whose clock moves with it.
    if {$round eq "close"} {
      set delayed [delay_gate_clocks $setup_margin_eco_ps 18.0 2]
      report_lines [list "gate_delay_buffers [llength $delayed]" "gate_delays $delayed"]
      if {[llength $delayed]} {
        estimate_parasitics -placement
        report_lines [timing_figures gate_delay]
        set stop [setup_steps]
      }
    }
    set left [expr {$budget - [dict get [touched $base $round_start] bound]}]
    if {$left > 0 && [sta::worst_slack_cmd min] * 1e12 < ($round eq "close5" ? 0 : $hold_margin_ps)} {
      unset_dont_use $hold_cells
      # The fourth round's hold repair keeps the round's setup margin. Its
      # port-side copies give the context port short paths to the context
      # request registers at the north edge (hold -9.6 ps before repair on
      # r12c), and without the margin the repair put one HB4xp67 on the
      # copies' shared input, where the port's paths to every register
      # behind them crossed it: 104 ps on the route's extraction, -24.8 ps
      # at ctx_req_key[32] (run r12e). With it, the buffers go to the short
      # branches, whose setup slack has room.
      set hold_setup_margin [expr {$round in {close4 close5} ? [list -setup_margin $setup_margin_eco_ps] : {}}]
      repair_timing -hold -hold_margin $hold_margin_ps {*}$hold_setup_margin -max_utilization $repair_max_utilization \
        -max_buffer_percent [expr {100.0 * $left / [llength [$block getInsts]]}]
      set_dont_use $hold_cells
      report_lines [timing_figures hold_repair]
    }
    rename design_is_routed {}
    rename design_is_routed_db design_is_routed
    report_lines [list "setup_steps $steps"]
  } else {
    set stop "budget"
  }
  report_lines [list "repair_stop $stop"]

  # Legalization moves only new and resized cells: every other placed cell
  # is locked around it
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $round_start $name]
        && [lindex [dict get $round_start $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Wires of every net whose pins were added, moved or changed in this round
  set rewired [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $round_start $name]} {
      set entry [dict get $round_start $name]
      if {[lindex $entry 0] eq [[$inst getMaster] getName] && [lrange $entry 1 end] eq [list {*}[$inst getLocation] [$inst getOrient]]} {
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set rewired [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ni {POWER GROUND}
        && (![dict exists $round_nets $name] || [dict get $round_nets $name] != [llength [$net getITerms]])} {
      dict set rewired $name $net
    }
  }
  set destroyed 0
  foreach net [dict values $rewired] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  global_route -end_incremental -congestion_report_file $build_dir/reports/${round_name}_congestion.rpt

  foreach inst [dict values $tree_insts] {
    $inst setDoNotTouch 0
  }
  foreach net [dict values $tree_nets] {
    $net setDoNotTouch 0
  }

  # Figures before routing. Repaired nets carry placement estimates, the
  # others their extracted parasitics.
  set counts [touched $base $round_start]
  if {[dict get $counts sum] > $budget} {
    error "round $round_name touches [dict get $counts sum] cells against a budget of $budget: $counts"
  }
  set share [slvt_share]
  if {$share > $slvt_share_limit} {
    error [format "SLVT share %.3f over its cap of %.2f" $share $slvt_share_limit]
  }
  report_lines [timing_figures after]
  report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {cap slew} -digits 1
  report_lines [list "rewired_nets [dict size $rewired]" "wires_destroyed $destroyed"]
  dict for {key value} $counts {
    if {$key ni {pending bound}} {
      report_lines [list "touched_$key $value"]
    }
  }
  report_lines [list [format "touched_share_pct %.2f" [expr {100.0 * [dict get $counts sum] / [dict size $base]}]] \
    [format "slvt_share %.3f" $share] "repair_seconds [expr {[clock seconds] - $started}]"]
  save_stage ${round_name}_preroute

  # The router takes up the whole design and needs about as much memory as
  # a full route, so a run may set the least memory that it must find free
  if {[info exists ::env(ECO_ROUTE_MIN_GB)]} {
    set channel [open /proc/meminfo]
    regexp {MemAvailable:\s+(\d+)} [read $channel] -> available_kb
    close $channel
    set available_gb [expr {$available_kb / 1048576.0}]
    if {$available_gb < $::env(ECO_ROUTE_MIN_GB)} {
      report_lines [list [format "route_untried %.1f GB available, %s GB needed" $available_gb $::env(ECO_ROUTE_MIN_GB)]]
      puts "round $round_name stopped before detailed routing; resume from $preroute with ECO_RESUME_ROUTE=1"
      exit 3
    }
  }
}

# The router takes pin access only for the pins of nets that it must route,
# and stops with DRT-1231 when it then meets another pin of the same cell
# without one (a flop's SI pin beside its re-buffered D pin, in r9's closing
# round). The wires of every other net of a cell on an unrouted net are taken
# off too, and so are those of the cells beside a changed cell in its row.
proc clear_neighbours {base} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set insts [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 0} {
      foreach iterm [$net getITerms] {
        dict set insts [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
  set rows [dict create]
  set changed {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list $inst [$box xMin] [$box xMax]]
    set entry [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $base [$inst getName]] || [dict get $base [$inst getName]] ne $entry} {
      lappend changed [list [$box yMin] [$box xMin] [$box xMax]]
    }
  }
  foreach cell $changed {
    lassign $cell y x0 x1
    foreach neighbour [dict get $rows $y] {
      lassign $neighbour inst nx0 nx1
      if {$nx1 >= $x0 - $dbu && $nx0 <= $x1 + $dbu} {
        dict set insts [$inst getName] $inst
      }
    }
  }
  set nets [dict create]
  foreach inst [dict values $insts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    odb::dbWire_destroy [$net getWire]
  }
  return [dict size $nets]
}

# Every signal wire off, the global router's guides kept: the detailed
# router then takes up the whole design from its guides. Both incremental
# attempts of r9's closing round stopped with DRT-1231 (a pin without
# access point) on nets that the round had not touched, the second after
# 8,041 neighbour nets had been taken off as well.
proc clear_all_wires {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

# Wires of every net on the named instances and on the cells that abut
# them in their rows, and, for an instance named twice (its pin stopped the
# route again), of every net whose guides on M1 to M3 cross it: a kept wire
# over a pin can take its access away, and on r12c the pin that stopped the
# route lay under M1 and M2 guides of two clock nets, whose wires keep twice
# the spacing
proc clear_instances {names} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets [dict create]
  set boxes {}
  foreach name [lsort -unique $names] {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [llength [lsearch -all -exact $names $name]] > 1} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] ni {M1 M2 M3}} {
        continue
      }
      set guide_box [$guide getBox]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {[$guide_box xMax] > $x0 && [$guide_box xMin] < $x1 && [$guide_box yMax] > $y0 && [$guide_box yMin] < $y1} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  foreach name [lsort -unique $names] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no instance $name to clear"
    }
    set box [$inst getBBox]
    set insts [list $inst]
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {[$other_box yMin] == [$box yMin] && [$other_box xMax] >= [$box xMin] - $dbu && [$other_box xMin] <= [$box xMax] + $dbu} {
        lappend insts $other
      }
    }
    foreach cell $insts {
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  foreach net [dict values $nets] {
    odb::dbWire_destroy [$net getWire]
  }
  return [dict size $nets]
}

# Detailed route of the nets without wires, then fill. The third closing
# round and the ECO rounds route incrementally: the wires of the nets that
# the round and its neighbours leave alone stay as they are, since each full
# route from the guides moved long nets to other layers and read 25 to
# 100 ps worse than the round's estimates (r12, r12b). ECO_ROUTE_INCREMENTAL
# sets the mode for the other rounds (1) or for these (0). The incremental
# route stops with DRT-1231 (a pin without access point) on a pin of a net
# that no round changed: u_lookup.u_placement.entry_q[440]/D in the third
# round's trial on r12b (t13), again with all pin access cleared (t14),
# though the router's own pin access, run alone, finds access points for
# every pin. Each such stop names its instance in the round's clear file and
# ends the session with code 4; the next attempt (ECO_RESUME_ROUTE=1) also
# takes off the wires of every net on the named instances and their row
# neighbours, and, where a pin stops the route again, of the nets whose
# guides cross its cell. After route_attempts attempts the round routes every wire from
# the guides.
set route_started [clock seconds]
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set route_attempts 4
set clear_file $build_dir/${round_name}_route_clear.txt
set clear_insts {}
if {!$resume_route} {
  file delete $clear_file
} elseif {[file exists $clear_file]} {
  set channel [open $clear_file]
  set clear_insts [split [string trim [read $channel]] \n]
  close $channel
}
set incremental [expr {$round in {close3 close4 close5} || !$closing}]
if {[info exists ::env(ECO_ROUTE_INCREMENTAL)]} {
  set incremental [expr {$::env(ECO_ROUTE_INCREMENTAL) != 0}]
}
set incremental [expr {$incremental && [llength $clear_insts] < $route_attempts - 1}]
if {$destroyed != 0} {
  if {$incremental} {
    report_lines [list "route_attempt [expr {[llength $clear_insts] + 1}]" "neighbour_wires_destroyed [clear_neighbours $base]"]
    if {[llength $clear_insts]} {
      report_lines [list "access_wires_destroyed [clear_instances $clear_insts]"]
    }
  } else {
    report_lines [list "all_wires_destroyed [clear_all_wires]"]
  }
  set route_log $build_dir/logs/${round_name}_route_attempt.log
  if {[catch {with_router_gcells {tee -file $route_log [list detailed_route -droute_end_iter $drt_iterations \
    -output_drc $build_dir/reports/${round_name}_route_drc.rpt -verbose 1]}} message]} {
    set pin ""
    if {$incremental && [string match *DRT-1231* $message]} {
      set channel [open $route_log]
      regexp {\[ERROR DRT-1231\] Pin (\S+) does not have access point} [read $channel] -> pin
      close $channel
    }
    if {$pin eq ""} {
      error $message
    }
    set channel [open $clear_file a]
    puts $channel [string range $pin 0 [expr {[string last / $pin] - 1}]]
    close $channel
    report_lines [list "route_access_stop $pin"]
    puts "round $round_name: the incremental route stopped at $pin; take it up again with ECO_RESUME_ROUTE=1"
    exit 4
  }
} else {
  puts "no wire was taken off: detailed routing skipped"
}
if {!$closing} {
  filler_placement $fill_cells
}
global_connect
check_placement -verbose

set counts [touched $base [dict create]]
report_lines [list "route_seconds [expr {[clock seconds] - $route_started}]" \
  "routed_touched_sum [dict get $counts sum]" [format "routed_slvt_share %.3f" [slvt_share]]]
save_stage $output
