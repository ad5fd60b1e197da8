# Placement of tpe with scan insertion and timing repair
source flow/common.tcl
open_stage $build_dir/pdn.odb
set block [ord::get_db_block]

# Scan swap. Every plain flop becomes the scan flop of the same drive and
# flavour under its own name. odb cannot swap masters whose pins differ, so
# each flop is created anew and its nets moved over.
set scan_enable_net [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(S?L)$} [[$inst getMaster] getName] -> drive flavour]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  $inst rename ${name}.swap
  set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  odb::dbInst_destroy $inst
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable_net
  incr swapped
}
global_connect
puts "scan swap: $swapped flops"

read_flow_sdc

# Global placement, pins along their cells, then placement again
# The region cache's write-data and result registers, its tag-compare
# registers and their clock gates stand in the channel between the four ways
# during the second global placement, so that the read buses are compared and
# selected where they leave the macros and only the cache's own ports cross
# the west ways. Left to wirelength alone, the placer drew them west of the
# cluster, and about 1,400 buses then crossed the west ways on M6, the only
# horizontal layer over a macro.
proc gated_sinks {gate_name} {
  set gate [[ord::get_db_block] findInst $gate_name]
  if {$gate eq "NULL"} {
    error "no clock gate $gate_name"
  }
  set insts [list $gate]
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend insts [$iterm getInst]
    }
  }
  return $insts
}
proc channel_box {} {
  global macro_halo_um
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set west {}
  set east {}
  set y0 inf
  set y1 -inf
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
      continue
    }
    set box [$inst getBBox]
    lappend west [$box xMin]
    lappend east [$box xMax]
    set y0 [expr {min($y0, [$box yMin])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set halo [expr {round($macro_halo_um * $dbu)}]
  set x0 [expr {[lindex [lsort -integer $east] 0] + $halo}]
  set x1 [expr {[lindex [lsort -integer -decreasing $west] 0] - $halo}]
  return [list $x0 [expr {int($y0)}] $x1 [expr {int($y1)}]]
}
set block [ord::get_db_block]
set channel_members {}
foreach gate {u_lookup.u_region_cache.u_wdata_gate.u_icg u_lookup.u_region_cache.u_result_gate.u_icg} {
  lappend channel_members {*}[gated_sinks $gate]
}
foreach inst [$block getInsts] {
  if {[string match {u_lookup.u_region_cache.tag1_q*} [$inst getName]]} {
    lappend channel_members $inst
  }
}

global_placement -skip_io -density $place_density
constrain_pins
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

# The channel's cells keep the order in y that the first placement gave them
# and are spread over the channel in columns, fixed for the second placement
lassign [channel_box] cx0 cy0 cx1 cy1
set columns 6
set rows [expr {int(ceil([llength $channel_members] / double($columns)))}]
set ordered [lsort -integer -index 1 [lmap inst $channel_members {list $inst [lindex [$inst getLocation] 1]}]]
set index 0
foreach item $ordered {
  set inst [lindex $item 0]
  set row [expr {$index / $columns}]
  set column [expr {$index % $columns}]
  set x [expr {$cx0 + ($cx1 - $cx0 - 2000) * $column / ($columns - 1)}]
  set y [expr {$cy0 + 1000 + ($cy1 - $cy0 - 2000) * $row / max(1, $rows - 1)}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr index
}
puts [format "region channel: %d cells in %.2f %.2f %.2f %.2f um" [llength $channel_members] \
  [expr {$cx0 / 1000.0}] [expr {$cy0 / 1000.0}] [expr {$cx1 / 1000.0}] [expr {$cy1 / 1000.0}]]

# Output registers at their pins. A register that drives an output alone,
# directly or through one inverter or buffer, stands beside its pin for the
# second placement, so that the long wire lies on its input, inside the
# cycle, and not in the port's budget. Left to the placer, outputs on the
# north edge ended 100 um from their pins, over their load limit (r5).
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}
proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
proc is_flop {inst} {
  return [expr {$inst ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]}]
}
set port_members {}
set core_box [$block getCoreArea]
set inset 1500
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL" || [string match scan_* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set driver [net_driver_inst $net]
  if {$driver eq "NULL" || [llength [net_loads $net]]} {
    continue
  }
  set cells [list $driver]
  if {[regexp {^(INV|BUF)} [[$driver getMaster] getName]]} {
    set input_net [[$driver findITerm A] getNet]
    set register [net_driver_inst $input_net]
    if {![is_flop $register] || [llength [net_loads $input_net]] != 1} {
      continue
    }
    lappend cells $register
  } elseif {![is_flop $driver]} {
    continue
  }
  set pin_box [$bterm getBBox]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core_box xMin] + $inset), [$core_box xMax] - $inset)}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core_box yMin] + $inset), [$core_box yMax] - $inset)}]
  foreach cell $cells {
    $cell setLocation $x $y
    $cell setPlacementStatus FIRM
    lappend port_members $cell
  }
}
puts "output registers at their pins: [llength $port_members] cells"
global_placement {*}[expr {$place_timing_driven ? "-timing_driven" : ""}] -routability_driven -density $place_density

foreach inst [concat $channel_members $port_members] {
  $inst setPlacementStatus PLACED
}

# Scan stitching by location. Each flop's clock is traced to its port, so that
# no chain mixes core_clk and reg_clk: reg_clk flops form their own chain and
# core_clk flops fill the rest. A chain's flops are cut from the die in strips
# of equal count, and run north in the west half of the strip and back south
# in the east half, so that each chain starts and ends near the scan pins.
proc clock_port {net} {
  global clock_of_net
  if {[dict exists $clock_of_net [$net getName]]} {
    return [dict get $clock_of_net [$net getName]]
  }
  set port ""
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
  }
  if {$port eq ""} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        foreach input {CLK A} {
          set pin [$driver findITerm $input]
          if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
            set port [clock_port [$pin getNet]]
            break
          }
        }
      }
    }
  }
  dict set clock_of_net [$net getName] $port
  return $port
}

proc chain_order {flops} {
  set centre_x [expr {[tcl::mathop::+ {*}[lmap flop $flops {lindex $flop 1}]] / max(1, [llength $flops])}]
  set north {}
  set south {}
  foreach flop $flops {
    if {[lindex $flop 1] < $centre_x} {
      lappend north $flop
    } else {
      lappend south $flop
    }
  }
  return [concat [lsort -real -index 2 $north] [lsort -real -decreasing -index 2 $south]]
}

proc cut_strips {flops count} {
  set flops [lsort -real -index 1 $flops]
  set strips {}
  set total [llength $flops]
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $total / $count}]
    set last [expr {($strip + 1) * $total / $count - 1}]
    lappend strips [chain_order [lrange $flops $first $last]]
  }
  return $strips
}

proc connect_port {port_name iterm} {
  $iterm connect [[[ord::get_db_block] findBTerm $port_name] getNet]
}

# The RTL ties the scan outputs low, and after buffer removal they may share
# one tie net. Each port leaves that net for its chain's end, and the tie
# cell goes once nothing is left on it.
proc drive_port {port_name net} {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  set old_net [$bterm getNet]
  if {$old_net ne "NULL"} {
    $bterm disconnect
    release_net $old_net
  }
  $bterm connect $net
}

proc release_net {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach driver [$net getITerms] {
    set inst [$driver getInst]
    $driver disconnect
    set used 0
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used} {
      foreach pin [$inst getITerms] {
        $pin disconnect
      }
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}

set clock_of_net {}
set core_flops {}
set register_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  switch -- $clock {
    clk { lappend core_flops [list $inst $x $y] }
    reg_clk { lappend register_flops [list $inst $x $y] }
    default { error "scan flop [$inst getName] is clocked from '$clock'" }
  }
}
set chains [cut_strips $core_flops [expr {$scan_chain_count - 1}]]
set chains [linsert $chains $register_clock_chain [chain_order $register_flops]]

for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set flops [lindex $chains $chain]
  connect_port scan_in\[$chain\] [[lindex $flops 0 0] findITerm SI]
  for {set link 1} {$link < [llength $flops]} {incr link} {
    set from [[lindex $flops [expr {$link - 1}] 0] findITerm QN]
    set to [[lindex $flops $link 0] findITerm SI]
    set net [$from getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_chain_${chain}_$link]
      $from connect $net
    }
    $to connect $net
  }
  set last [[lindex $flops end 0] findITerm QN]
  if {[$last getNet] eq "NULL"} {
    $last connect [odb::dbNet_create $block scan_chain_${chain}_out]
  }
  drive_port scan_out\[$chain\] [$last getNet]
  puts "scan chain $chain: [llength $flops] flops"
}
global_connect

# Port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
repair_design -max_utilization $repair_max_utilization
repair_tie_fanout -separation 2 $tie_low_cell/L
repair_tie_fanout -separation 2 $tie_high_cell/H
detailed_placement
optimize_mirroring

# Setup repair at both corners, with margin toward the raised clock
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps -max_utilization $repair_max_utilization
detailed_placement
check_placement -verbose
save_stage placed
stage_report place
check_design_rules
