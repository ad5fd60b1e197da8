# Hold buffers of a stage database by the class of the endpoint they pad:
# scan links (SI pins), SRAM inputs, paths from a register of the other clock
# straight into a register, and other register inputs. A chain of hold
# buffers is followed to its first load that is not a hold buffer.
source flow/common.tcl
set input $::env(HOLD_INPUT)
if {![file exists $input]} {
  puts "hold buffers: no $input"
  exit 1
}
open_stage $input
set block [ord::get_db_block]

proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next ""
    foreach name {CLK A} {
      set pin [$driver findITerm $name]
      if {$pin ne "NULL"} {
        set next [$pin getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

proc is_hold_buffer {inst} {
  return [string match hold* [$inst getName]]
}

set classes [dict create scan 0 sram 0 crossing 0 other 0]
set total 0
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} {
    continue
  }
  incr total
  set source_net [[$inst findITerm A] getNet]
  set current $inst
  set endpoint ""
  for {set depth 0} {$depth < 64 && $endpoint eq ""} {incr depth} {
    set next ""
    foreach load [[[$current findITerm Y] getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      if {[is_hold_buffer [$load getInst]]} {
        set next [$load getInst]
      } else {
        set endpoint $load
      }
    }
    if {$endpoint eq ""} {
      if {$next eq ""} {
        break
      }
      set current $next
    }
  }
  if {$endpoint eq ""} {
    dict incr classes other
    continue
  }
  set master [[$endpoint getInst] getMaster]
  set pin [[$endpoint getMTerm] getName]
  if {[$master isBlock]} {
    dict incr classes sram
  } elseif {$pin eq "SI"} {
    dict incr classes scan
  } else {
    set launch ""
    set driver ""
    foreach pin_iterm [$source_net getITerms] {
      if {[$pin_iterm isOutputSignal]} {
        set driver [$pin_iterm getInst]
      }
    }
    set capture_clock [[$endpoint getInst] findITerm CLK]
    if {$driver ne "" && [$driver findITerm CLK] ne "NULL" && $capture_clock ne "NULL" && \
        [clock_root [$driver findITerm CLK]] ne [clock_root $capture_clock]} {
      dict incr classes crossing
    } else {
      dict incr classes other
    }
  }
}
puts [format "hold buffers %d: scan links %d, SRAM inputs %d, core_clk and reg_clk %d, other %d" $total \
  [dict get $classes scan] [dict get $classes sram] [dict get $classes crossing] [dict get $classes other]]
