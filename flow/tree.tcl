# Clock tree procedures of tpe: the tree's cells, their stage sizing and the
# balancing of tree buffers, on placement parasitics.

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc is_clock_buffer {inst} {
  return [expr {$inst ne "NULL" && [regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]}]
}

proc clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  return $gates
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# clock nets below a root through the tree's buffers
proc tree_nets {root} {
  set nets {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_clock_buffer [$iterm getInst]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Gates and group buffers are sized so that their registers arrive at the
# mean of their clock
proc stage_arrival {cell} {
  set output [expr {[string match ICG* [[$cell getMaster] getName]] ? "GCLK" : "Y"}]
  set total 0.0
  set count 0
  foreach iterm [[[$cell findITerm $output] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$count ? $total / $count : ""}]
}
set stage_sizes {
  ICG {ICGx2 ICGx3 ICGx4 ICGx5}
  BUF {BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12}
}
proc stage_targets {} {
  global root_clock
  set targets {}
  foreach {root clock} $root_clock {
    dict set targets $root [mean_clock_arrival $clock slow]
  }
  return $targets
}

# worst slow-corner slew (ps) at the inputs on a cell's output net
proc output_slew {cell output} {
  set worst 0.0
  foreach iterm [[[$cell findITerm $output] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {![catch {get_property $pin slew_max} value] && [string is double -strict $value]} {
        set worst [expr {max($worst, $value)}]
      }
    }
  }
  return $worst
}

# One size step towards the target for each cell whose offset passes the
# dead band. A cell that would step back against its last step is left where
# it is, so that each pass changes fewer cells and the loop ends; on t16a,
# without that rule, about 2,300 of 2,658 stage cells changed size in every
# pass and the worst offset stayed at 78 ps. A cell is not made smaller
# while its clock slew at its loads is above slew_floor_ps at the slow
# corner, since the smallest stage cells gave 197 register clock pins above
# 60 ps there (t16a).
set slew_floor_ps 45.0
proc step_size {cell offset sizes pattern last_steps} {
  upvar $last_steps last
  global slew_floor_ps
  regexp $pattern [[$cell getMaster] getName] -> size flavour
  set index [lsearch $sizes $size]
  if {$index < 0} {
    # a size outside the list is left as it is
    return 0
  }
  set step 0
  if {$offset > 6.0 && $index < [llength $sizes] - 1} {
    set step 1
  } elseif {$offset < -6.0 && $index > 0} {
    set step -1
  }
  set name [$cell getName]
  if {!$step || ([dict exists $last $name] && [dict get $last $name] == -$step)} {
    return 0
  }
  if {$step < 0} {
    set output [expr {[string match ICG* [[$cell getMaster] getName]] ? "GCLK" : "Y"}]
    if {[output_slew $cell $output] > $slew_floor_ps} {
      return 0
    }
  }
  dict set last $name $step
  $cell swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + $step}]]_ASAP7_75t_$flavour]
  return 1
}


# The tree balanced to its stage cells. The tree builder balances its sinks
# as it sees them: registers and clock gate clones (2.1 fF of clock pin
# each). Once the ungated registers of a leaf are moved behind one group
# buffer, a leaf that held mostly registers is left lightly loaded and a
# leaf of gate clones keeps its load, and each change of a leaf's load moves
# its parent too. On t16a the leaf nets spread by 95 ps, and a clock gate on
# a late leaf lost that much of its enable path. Sizing the leaf buffers
# alone (r16) left the spread at 122 ps: the leaf buffers' inputs already
# spread by 139 ps, since the 32 buffers of the level above drove 6 to 20
# leaves each at one size, and each leaf made larger loaded its parent
# further. So every buffer of the tree is sized against its siblings: its
# offset is the mean arrival at the stage cells below it less that below its
# parent, and the buffers under the root against the clock's stage mean.
set tree_sizes {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f}
proc stage_input {cell} {
  return [$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]]
}
# parent of each tree buffer, and the stage cell input pins below each
proc map_tree {} {
  global stage_cells tree_parent subtree_pins stage_pin_root
  set block [ord::get_db_block]
  set tree_parent [dict create]
  set subtree_pins [dict create]
  set stage_pin_root [dict create]
  foreach {root cell} $stage_cells {
    if {$root eq ""} {
      continue
    }
    set iterm [stage_input $cell]
    set pin "[$cell getName]/[[$iterm getMTerm] getName]"
    dict set stage_pin_root $pin $root
    set driver [net_driver [$iterm getNet]]
    while {$driver ne "NULL" && [is_clock_buffer $driver]} {
      set name [$driver getName]
      dict lappend subtree_pins $name $pin
      if {[dict exists $tree_parent $name]} {
        # the path above is known: add the pin to each ancestor
        set parent [dict get $tree_parent $name]
        while {$parent ne ""} {
          dict lappend subtree_pins $parent $pin
          set parent [dict get $tree_parent $parent]
        }
        break
      }
      set parent [net_driver [[$driver findITerm A] getNet]]
      if {$parent ne "NULL" && [is_clock_buffer $parent]} {
        dict set tree_parent $name [$parent getName]
      } else {
        dict set tree_parent $name ""
      }
      set driver $parent
    }
  }
}
proc tree_offsets {} {
  global tree_parent subtree_pins stage_pin_root
  set arrival [dict create]
  set root_sum [dict create]
  set root_count [dict create]
  dict for {pin root} $stage_pin_root {
    set value [get_property [get_pins $pin] arrival_max_rise]
    dict set arrival $pin $value
    dict set root_sum $root [expr {([dict exists $root_sum $root] ? [dict get $root_sum $root] : 0.0) + $value}]
    dict incr root_count $root
  }
  set mean [dict create]
  dict for {buffer pins} $subtree_pins {
    set total 0.0
    foreach pin $pins {
      set total [expr {$total + [dict get $arrival $pin]}]
    }
    dict set mean $buffer [expr {$total / [llength $pins]}]
  }
  set offsets [dict create]
  dict for {buffer pins} $subtree_pins {
    set parent [dict get $tree_parent $buffer]
    if {$parent ne ""} {
      set reference [dict get $mean $parent]
    } else {
      set root [dict get $stage_pin_root [lindex $pins 0]]
      set reference [expr {[dict get $root_sum $root] / [dict get $root_count $root]}]
    }
    dict set offsets $buffer [expr {[dict get $mean $buffer] - $reference}]
  }
  return [list $offsets $arrival]
}
proc leaf_spread {arrival} {
  global stage_pin_root
  set values [dict values $arrival]
  return [format "stage cell clock inputs %.1f to %.1f ps" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
proc balance_tree {passes} {
  global tree_sizes
  set block [ord::get_db_block]
  set last [dict create]
  for {set pass 0} {$pass < $passes} {incr pass} {
    lassign [tree_offsets] offsets arrival
    set resized 0
    set worst 0.0
    dict for {buffer offset} $offsets {
      set worst [expr {max($worst, abs($offset))}]
      incr resized [step_size [$block findInst $buffer] $offset $tree_sizes {^(BUFx[0-9a-z]+)_ASAP7_75t_(.*)$} last]
    }
    puts [format "tree balancing pass %d: %d buffers, %d resized, worst offset against siblings %.1f ps, %s" \
      $pass [dict size $offsets] $resized $worst [leaf_spread $arrival]]
    if {!$resized} {
      break
    }
    estimate_parasitics -placement
  }
  lassign [tree_offsets] offsets arrival
  puts "tree balanced: [leaf_spread $arrival]"
}

proc size_stages {first passes} {
  global stage_cells stage_sizes
  set last [dict create]
  for {set pass $first} {$pass < $first + $passes} {incr pass} {
    set targets [stage_targets]
    set resized 0
    set worst 0.0
    foreach {root cell} $stage_cells {
      if {$root eq ""} {
        continue
      }
      set arrival [stage_arrival $cell]
      if {$arrival eq ""} {
        continue
      }
      set offset [expr {$arrival - [dict get $targets $root]}]
      set worst [expr {max($worst, abs($offset))}]
      regexp {^(ICG|BUF)x} [[$cell getMaster] getName] -> kind
      incr resized [step_size $cell $offset [dict get $stage_sizes $kind] \
        {^((?:ICG|BUF)x[0-9a-z]+)_ASAP7_75t_(.*)$} last]
    }
    puts [format "leaf stage sizing pass %d: %d resized, worst offset %.1f ps" $pass $resized $worst]
    if {!$resized} {
      break
    }
    estimate_parasitics -placement
  }
}

# Register clock arrivals by clock and corner, the SRAM clocks against them
proc tree_report {} {
  foreach clock {core_clk reg_clk} {
    foreach corner {slow fast} {
      set property [expr {$corner eq "fast" ? "arrival_min_rise" : "arrival_max_rise"}]
      set arrivals {}
      foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set value [get_property $pin $property]
        if {$value ne "" && abs($value) < 1e6} {
          lappend arrivals $value
        }
      }
      set arrivals [lsort -real $arrivals]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      set outside 0
      foreach value $arrivals {
        if {abs($value - $mean) > 30.0} {
          incr outside
        }
      }
      puts [format "tree %s %s: %d registers, min %.1f mean %.1f max %.1f ps, %d beyond 30 ps of the mean" \
        $clock $corner [llength $arrivals] [lindex $arrivals 0] $mean [lindex $arrivals end] $outside]
    }
  }
  # clock slew at the register clock pins against sign-off's 60 ps (read
  # there at TT, which this session does not load)
  foreach corner {slow fast} property {slew_max slew_min} {
    set worst 0.0
    set over 0
    set count 0
    foreach pin [all_registers -clock_pins -edge_triggered] {
      if {[catch {get_property $pin $property} value] || ![string is double -strict $value]} {
        continue
      }
      incr count
      set worst [expr {max($worst, $value)}]
      if {$value > 60.0} {
        incr over
      }
    }
    puts [format "tree clock slew %s: %d pins read, worst %.1f ps, %d over 60 ps" $corner $count $worst $over]
  }
  set mean [mean_clock_arrival core_clk slow]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set pin [get_pins "[$inst getName]/clk"]
      puts [format "tree %s/clk: %+.1f ps from the core_clk mean at slow" [$inst getName] \
        [expr {[get_property $pin arrival_max_rise] - $mean}]]
    }
  }
  set worst_gate inf
  if {[catch {
    foreach pin [get_pins -hierarchical */ENA] {
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack] && $slack < $worst_gate} {
        set worst_gate $slack
      }
    }
  } message]} {
    puts "tree report: clock-gate enables not read ($message)"
  }
  puts [format "tree setup WNS %.1f ps, TNS %.1f ns, worst clock-gate enable %.1f ps, hold WNS %.1f ps" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
    $worst_gate [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
