# Steps of the clock-raise ECO rounds that come ahead of the round's
# repair_design in flow/eco.tcl: fed detoured branches.
# flow/eco_round.tcl sources this file and then flow/eco.tcl, whose ECO
# branch calls repair_design once the nets over the slew limit are split;
# the wrapper below runs these steps there, once a round. flow/eco.tcl is
# left as the base's closing stage ran it.
#
# A cell that a step moves leaves the round's start table (round_start in
# flow/eco.tcl), so that legalization takes it as it takes a new cell (the
# round locks every cell that is where the table says, and moves the rest),
# and the wires of its nets are taken off and routed again. The touch count
# against the base sees it as moved.

# Whether a point (um) lies on a macro
proc on_macro {x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {$x * $dbu >= [$box xMin] && $x * $dbu <= [$box xMax] && $y * $dbu >= [$box yMin] && $y * $dbu <= [$box yMax]} {
        return 1
      }
    }
  }
  return 0
}

# Connects a cell's pins again, so that the timer drops their nets'
# extracted parasitics and the resizer estimates them from placement, as for
# the nets that it changes itself
proc reconnect_pins {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      $iterm disconnect
      $iterm connect $net
    }
  }
}

# Moves a cell's centre to (x, y) in um, its pins connected again
proc move_cell {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  $inst setLocation [expr {round($x * $dbu - ([$box xMax] - [$box xMin]) / 2.0)}] \
    [expr {round($y * $dbu - ([$box yMax] - [$box yMin]) / 2.0)}]
  reconnect_pins $inst
  dict unset ::round_start [$inst getName]
}

# Moves a buffer and the buffers below it to the centres of their loads,
# the lowest first; one that would land on a macro, or within 2 um of where
# it is, stays. Returns the buffers moved.
proc centre_buffers {buffer} {
  set net [[$buffer findITerm Y] getNet]
  set moved {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      if {[is_buffer $inst] && ![$inst isDoNotTouch] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend moved {*}[centre_buffers $inst]
      }
      lappend loads $inst
    }
  }
  if {![llength $loads] || [$buffer isDoNotTouch] || [llength [$net getBTerms]]} {
    return $moved
  }
  set sx 0.0
  set sy 0.0
  foreach inst $loads {
    lassign [inst_centre $inst] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set cx [expr {$sx / [llength $loads]}]
  set cy [expr {$sy / [llength $loads]}]
  if {[on_macro $cx $cy] || [manhattan [inst_centre $buffer] [list $cx $cy]] < 2.0} {
    return $moved
  }
  move_cell $buffer $cx $cy
  lappend moved [$buffer getName]
  return $moved
}

# Half perimeter, centre and count of the logic inputs that a buffer reaches
# through buffers
proc leaf_box {buffer} {
  set xs {}
  set ys {}
  foreach iterm [net_leaves [[$buffer findITerm Y] getNet]] {
    lassign [inst_centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} {
    return {}
  }
  set sx 0.0
  set sy 0.0
  foreach x $xs y $ys {
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}] \
    [expr {$sx / [llength $xs]}] [expr {$sy / [llength $xs]}] [llength $xs]]
}

# Paths under slack_ps, worst first, as lists of {cell output} pairs ("" for
# a port). They are read out first: an edit frees the path objects.
proc failing_paths {slack_ps} {
  set paths {}
  foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $slack_ps] {
    set names {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} {
        lappend names ""
      } else {
        set iterm [sta::sta_to_db_pin $pin]
        lappend names [list [[$iterm getInst] getName] [$iterm isOutputSignal]]
      }
    }
    lappend paths [list [get_property $path slack] $names]
  }
  return $paths
}

# Detoured branches. A buffer tree that repair built at placement can reach
# a group of loads by way of a buffer placed far off: on eco1-r12g's route
# the enable of miss slot 4's rest2 registers left its OR2x6 below the
# region channel's mouth at (158.7, 110.3), went 139 um north-west to a
# BUFx6f at (97.5, 188.1) beside the west slots, and came back east through
# four buffers at x = 125 um, west of region way 0, to 38 loads at x 164 to
# 181 um in the channel: about 265 um of wire for 97 um of distance, 319 ps
# from the OR2x6 to the registers, and the worst endpoints of that round
# (-38.1 ps at sign-off). On each path under slack_ps, for each chain of
# buffers between a gate and its next logic load, the first buffer of the
# chain whose leaves lie within span_um (half perimeter) is taken; if the
# way through the chain's buffers to those leaves' centre is longer than the
# straight way from the gate by more than min_um, that buffer is fed from a
# new BUFx12f beside the gate, on the gate's own net, and it and the
# buffers below it move to the centres of their loads; the chain's first
# buffer itself moves beside the gate instead, and the buffers below it to
# their loads. Buffers left without loads are taken off. Returns one entry
# a branch: buffer, gate, leaves, detour in um, feed, buffers taken off and
# buffers moved.
set feed_index 0
proc feed_detoured_branches {slack_ps min_um span_um max_branches} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set branches [dict create]
  foreach entry [failing_paths $slack_ps] {
    lassign $entry slack names
    for {set i 0} {$i < [llength $names]} {incr i} {
      set item [lindex $names $i]
      if {$item eq "" || ![lindex $item 1]} {
        continue
      }
      set gate [$block findInst [lindex $item 0]]
      if {$gate eq "NULL" || [is_buffer $gate]} {
        continue
      }
      set chain {}
      for {set j [expr {$i + 1}]} {$j < [llength $names]} {incr j 2} {
        set next [lindex $names $j]
        if {$next eq ""} {
          break
        }
        set inst [$block findInst [lindex $next 0]]
        if {$inst eq "NULL" || ![is_buffer $inst] || [$inst isDoNotTouch]} {
          break
        }
        lappend chain $inst
      }
      if {![llength $chain]} {
        continue
      }
      set from [inst_centre $gate]
      set way 0.0
      set last $from
      foreach buffer $chain {
        set here [inst_centre $buffer]
        set way [expr {$way + [manhattan $last $here]}]
        set last $here
        set box [leaf_box $buffer]
        if {![llength $box] || [lindex $box 0] > $span_um} {
          continue
        }
        set centre [lrange $box 1 2]
        set detour [expr {$way + [manhattan $here $centre] - [manhattan $from $centre]}]
        if {$detour > $min_um && ![dict exists $branches [$buffer getName]]} {
          dict set branches [$buffer getName] [list $slack [$gate getName] $detour [lindex $box 3] \
            [expr {$buffer eq [lindex $chain 0]}]]
        }
        break
      }
    }
  }
  set order {}
  dict for {name entry} $branches {
    lappend order [list [lindex $entry 0] $name {*}[lrange $entry 1 end]]
  }
  set fed {}
  set done [dict create]
  foreach item [lsort -real -index 0 $order] {
    if {[llength $fed] >= $max_branches} {
      break
    }
    lassign $item slack name gate_name detour leaves first
    set buffer [$block findInst $name]
    set gate [$block findInst $gate_name]
    if {$buffer eq "NULL" || $gate eq "NULL" || [dict exists $done $name]} {
      continue
    }
    set input [$buffer findITerm A]
    set old_net [$input getNet]
    set gate_net ""
    foreach iterm [$gate getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set gate_net [$iterm getNet]
      }
    }
    if {$gate_net eq "" || [$gate_net isDoNotTouch] || [$old_net isDoNotTouch]} {
      continue
    }
    # Beside the gate, 5 um toward the leaves
    set box [leaf_box $buffer]
    lassign [inst_centre $gate] gx gy
    set dx [expr {[lindex $box 1] - $gx}]
    set dy [expr {[lindex $box 2] - $gy}]
    set length [expr {max(1e-3, abs($dx) + abs($dy))}]
    set fx [expr {$gx + 5.0 * $dx / $length}]
    set fy [expr {$gy + 5.0 * $dy / $length}]
    if {$first} {
      # The chain's first buffer stays the gate's driver of the long wire:
      # it moves beside the gate, and the buffers below it to their loads
      # (eco1-r12h moved it 63 um away to its loads, and the register's
      # SDFHx1 then drove the wire itself: -64.7 ps and 3 slew pins)
      set moved {}
      set children {}
      foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_buffer $inst] && ![$inst isDoNotTouch] && [[$inst findITerm Y] getNet] ne "NULL"} {
          lappend children $inst
        }
      }
      foreach child $children {
        lappend moved {*}[centre_buffers $child]
      }
      if {[manhattan [inst_centre $buffer] [list $fx $fy]] >= 2.0} {
        move_cell $buffer $fx $fy
        lappend moved $name
      }
      foreach moved_name $moved {
        dict set done $moved_name 1
      }
      lappend fed [format "%s:%s:%d:%.1f:%s:%d:%s" $name $gate_name $leaves $detour - 0 [join $moved ,]]
      continue
    }
    while {[$block findInst detour_feed_$::feed_index] ne "NULL" || [$block findNet detour_feed_net_$::feed_index] ne "NULL"} {
      incr ::feed_index
    }
    set feed [odb::dbInst_create $block $master detour_feed_$::feed_index]
    set feed_net [odb::dbNet_create $block detour_feed_net_$::feed_index]
    incr ::feed_index
    [$feed findITerm A] connect $gate_net
    [$feed findITerm Y] connect $feed_net
    $input disconnect
    $input connect $feed_net
    $feed setLocation [expr {round($fx * $dbu)}] [expr {round($fy * $dbu)}]
    $feed setPlacementStatus PLACED
    set moved [centre_buffers $buffer]
    foreach moved_name $moved {
      dict set done $moved_name 1
    }
    set removed [remove_dead_buffers $old_net]
    lappend fed [format "%s:%s:%d:%.1f:%s:%d:%s" $name $gate_name $leaves $detour [$feed getName] $removed [join $moved ,]]
  }
  return $fed
}

# The ECO rounds' steps, once a round, ahead of its first repair_design
set eco_steps_done 0
rename repair_design eco_tool_repair_design
proc repair_design {args} {
  if {!$::eco_steps_done} {
    set ::eco_steps_done 1
    set fed [feed_detoured_branches $::setup_margin_eco_ps 60.0 40.0 40]
    report_lines [list "detour_feeds [llength $fed]" "detour_branches $fed"]
    report_lines [timing_figures detour_feed]
  }
  uplevel 1 [list eco_tool_repair_design {*}$args]
}
