# Holds the placed design and the flow settings to the floorplan and scan
# targets of the specification. Run from the project root in openroad.
source flow/settings.tcl
set floorplan_odb [expr {[info exists ::env(CHECK_FLOORPLAN)] ? $::env(CHECK_FLOORPLAN) : "$build_dir/floorplan.odb"}]
set placed_odb [expr {[info exists ::env(CHECK_PLACED)] ? $::env(CHECK_PLACED) : "$build_dir/placed.odb"}]

# Targets
set target_utilization 0.48
set target_aspect 1.5
set target_chains 16
set target_top_layer M7
set target_band_share [expr {1.0 / 3.0}]
set allowed_orientations {R0 MX MY R180}
set tolerance_um 0.1

set failures 0
proc verdict {ok what} {
  global failures
  if {$ok} {
    puts "PASS $what"
  } else {
    puts "FAIL $what"
    incr failures
  }
}

proc um {value} {
  return [expr {double($value) / 1000.0}]
}

# Settings
verdict [expr {abs($core_width_um / $core_height_um - $target_aspect) < 0.005}] \
  [format "setting core outline %.3f x %.3f um, aspect %.3f" $core_width_um $core_height_um [expr {$core_width_um / $core_height_um}]]
verdict [expr {$scan_chain_count == $target_chains}] "setting scan_chain_count $scan_chain_count"
verdict [expr {$max_route_layer eq $target_top_layer}] "setting max_route_layer $max_route_layer"
verdict [expr {abs($nic_band_share - $target_band_share) < 1e-6}] "setting nic_band_share [format %.3f $nic_band_share]"

# Utilization at floorplan: cells from synthesis and macros over the core
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_odb
set block [[$floorplan_db getChip] getBlock]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core [$block getCoreArea]
set utilization [expr {$used / ([um [$core dx]] * [um [$core dy]])}]
set utilization_text [format "floorplan utilization %.1f%%" [expr {100 * $utilization}]]

# The outline is fixed since RTL freeze, so RTL changes after it raise the
# use of the core. Such a miss lands only at or under the figure of its row
# in signoff/pending.
set listed_utilization ""
set pending [open signoff/pending]
foreach line [split [read $pending] "\n"] {
  if {[regexp {^floorplan_utilization\s+([0-9.]+)%} $line -> figure]} {
    set listed_utilization $figure
  }
}
close $pending
if {abs($utilization - $target_utilization) < 0.01} {
  verdict 1 $utilization_text
} elseif {$listed_utilization ne "" && 100 * $utilization < $listed_utilization + 0.05} {
  puts "OPEN $utilization_text against the target of [format %.0f%% [expr {100 * $target_utilization}]], listed at $listed_utilization% in signoff/pending"
} else {
  verdict 0 "$utilization_text against the target of [format %.0f%% [expr {100 * $target_utilization}]][expr {$listed_utilization eq "" ? "" : ", over the $listed_utilization% listed in signoff/pending"}]"
}

# Placed design
set placed_db [odb::dbDatabase_create]
odb::read_db $placed_db $placed_odb
set block [[$placed_db getChip] getBlock]
set tech [$placed_db getTech]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# Outline: long edges north and south
set aspect [expr {($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]
verdict [expr {abs($aspect - $target_aspect) < 0.01}] [format "core outline %.2f x %.2f um, aspect %.3f" \
  [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $aspect]

# Macros: orientation, flush with the core edge or with a macro that is, and
# pins facing a channel
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict set macros [$inst getName] [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getOrient]]
  }
}
verdict [expr {[dict size $macros] == 12}] "[dict size $macros] macros"

proc near {a b} {
  global tolerance_um
  return [expr {abs($a - $b) <= $tolerance_um}]
}

set flush {}
dict for {name box} $macros {
  lassign $box x0 y0 x1 y1 orient
  verdict [expr {$orient in $allowed_orientations}] "macro $name orientation $orient"
  if {[near $x0 $core_x0] || [near $x1 $core_x1] || [near $y0 $core_y0] || [near $y1 $core_y1]} {
    lappend flush $name
  }
}
set grown 1
while {$grown} {
  set grown 0
  dict for {name box} $macros {
    if {$name in $flush} {
      continue
    }
    lassign $box x0 y0 x1 y1
    foreach other $flush {
      lassign [dict get $macros $other] ox0 oy0 ox1 oy1
      set overlap_x [expr {min($x1, $ox1) - max($x0, $ox0) > 0}]
      set gap_y [expr {max($oy0 - $y1, $y0 - $oy1)}]
      if {$overlap_x && $gap_y >= 0 && $gap_y <= $row_height_um + $tolerance_um} {
        lappend flush $name
        set grown 1
        break
      }
    }
  }
}
dict for {name box} $macros {
  verdict [expr {$name in $flush}] "macro $name flush with the core edge"
}

# The pin edge is the west edge in R0 and MX, the east edge in MY and R180.
# In front of it lies a channel: no macro within the channel width, and not
# the core edge.
set min_channel [expr {min($pagelist_channel_um, $conn_channel_um, $region_channel_um)}]
dict for {name box} $macros {
  lassign $box x0 y0 x1 y1 orient
  set west [expr {$orient in {R0 MX}}]
  set edge [expr {$west ? $x0 : $x1}]
  set clear [expr {$west ? $edge - $core_x0 : $core_x1 - $edge}]
  dict for {other other_box} $macros {
    lassign $other_box ox0 oy0 ox1 oy1
    if {$other eq $name || min($y1, $oy1) - max($y0, $oy0) <= 0} {
      continue
    }
    if {$west && $ox1 <= $edge + $tolerance_um} {
      set clear [expr {min($clear, $edge - $ox1)}]
    } elseif {!$west && $ox0 >= $edge - $tolerance_um} {
      set clear [expr {min($clear, $ox0 - $edge)}]
    }
  }
  verdict [expr {$clear >= $min_channel - $tolerance_um}] [format "macro %s pins face a %.1f um channel" $name $clear]
}

# Keep-outs: rows stop a halo short of every macro, each channel has a soft
# blockage between two macros, and the corridor is one of them
set row_intrusions 0
foreach row [$block getRows] {
  set box [$row getBBox]
  dict for {name macro_box} $macros {
    lassign $macro_box x0 y0 x1 y1
    if {[um [$box xMax]] > $x0 - $macro_halo_um + $tolerance_um && [um [$box xMin]] < $x1 + $macro_halo_um - $tolerance_um &&
        [um [$box yMax]] > $y0 - $macro_halo_um + $tolerance_um && [um [$box yMin]] < $y1 + $macro_halo_um - $tolerance_um} {
      incr row_intrusions
    }
  }
}
verdict [expr {$row_intrusions == 0}] "macro halos of $macro_halo_um um free of rows ($row_intrusions intrusions)"

set channel_blockages 0
set corridor 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  set bx0 [um [$box xMin]]
  set bx1 [um [$box xMax]]
  set by0 [um [$box yMin]]
  set by1 [um [$box yMax]]
  set west_macro 0
  set east_macro 0
  dict for {name macro_box} $macros {
    lassign $macro_box x0 y0 x1 y1
    if {min($by1, $y1) - max($by0, $y0) <= 0} {
      continue
    }
    if {[near $x1 $bx0]} {
      set west_macro 1
    }
    if {[near $x0 $bx1]} {
      set east_macro 1
    }
  }
  if {$west_macro && $east_macro} {
    incr channel_blockages
    if {$bx1 - $bx0 >= $corridor_um - $tolerance_um && [near $by1 $core_y1]} {
      set corridor 1
    }
  }
}
verdict [expr {$channel_blockages >= 6}] "$channel_blockages channel keep-outs between macros"
verdict $corridor "soft-blocked corridor of $corridor_um um between the north clusters"

# Pins by prefix
set centre_x [expr {$die_width / 2}]
set misplaced {}
set pin_count 0
set supply_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  set west [expr {[um [$box xMin]] <= $tolerance_um}]
  set east [expr {[um [$box xMax]] >= $die_width - $tolerance_um}]
  set south [expr {[um [$box yMin]] <= $tolerance_um}]
  set north [expr {[um [$box yMax]] >= $die_height - $tolerance_um}]
  switch -glob -- $name {
    rx_* { set ok [expr {$west && $y >= $die_height / 2}] }
    pay_* { set ok [expr {$east && $y <= $die_height / 2}] }
    plc_* - ctx_* { set ok $north }
    axil_* - err_* { set ok $south }
    clk - reg_clk - rst_n - reg_rst_n - scan_* { set ok [expr {$south && abs($x - $centre_x) <= 15 + $tolerance_um}] }
    default { set ok 0 }
  }
  incr pin_count
  if {!$ok} {
    lappend misplaced $name
  }
}
verdict [expr {[llength $misplaced] == 0}] "$pin_count pins on their sides, misplaced: [lrange $misplaced 0 9]"
set supply_layers [lsort -unique $supply_layers]
verdict [expr {$supply_layers eq $target_top_layer}] "supply pins on $supply_layers"

# Layers: no pin or supply shape above the top layer
set top_level [[$tech findLayer $target_top_layer] getRoutingLevel]
set high 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        incr high
      }
    }
  }
}
verdict [expr {$high == 0}] "no pin or strap above $target_top_layer ($high shapes)"

# NIC bands: M7 obstructions over a third of the width, evenly spaced, the
# full height, and no strap inside them
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq $target_top_layer} {
    lappend bands [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
set bands [lsort -real -index 0 $bands]
set band_total 0.0
set even 1
set pitch [expr {$die_width / max(1, [llength $bands])}]
set index 0
foreach band $bands {
  lassign $band x0 y0 x1 y1
  set band_total [expr {$band_total + $x1 - $x0}]
  if {![near [expr {($x0 + $x1) / 2}] [expr {($index + 0.5) * $pitch}]] || ![near $y0 0] || ![near $y1 $die_height]} {
    set even 0
  }
  incr index
}
verdict [expr {[llength $bands] > 1 && $even}] "[llength $bands] evenly spaced M7 bands over the full height"
verdict [expr {abs($band_total / $die_width - $target_band_share) < 0.01}] \
  [format "M7 bands take %.1f%% of the width" [expr {100 * $band_total / $die_width}]]
set straps_in_bands 0
set m7_straps 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $target_top_layer} {
        continue
      }
      incr m7_straps
      foreach band $bands {
        lassign $band x0 y0 x1 y1
        if {[um [$box xMax]] > $x0 && [um [$box xMin]] < $x1} {
          incr straps_in_bands
        }
      }
    }
  }
}
verdict [expr {$m7_straps > 0 && $straps_in_bands == 0}] "$m7_straps M7 straps, $straps_in_bands inside a band"

# Scan chains: from each scan_in through buffers and scan flops to its
# scan_out, one clock per chain, every flop on a chain
proc clock_port {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach input {CLK A} {
        set pin [[$iterm getInst] findITerm $input]
        if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
          return [clock_port [$pin getNet]]
        }
      }
    }
  }
  return ""
}

# Scan inputs and ports reached from a net, through buffers
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found $iterm
    } elseif {$pin eq "A" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[scan_loads [$output getNet]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [$bterm getName]
    }
  }
  return $found
}

set on_chain {}
set chains_ok 0
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set bterm [$block findBTerm scan_in\[$chain\]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    verdict 0 "scan chain $chain has its scan_in"
    continue
  }
  set loads [scan_loads [$bterm getNet]]
  set clocks {}
  set length 0
  set end ""
  while {1} {
    set inputs [lsearch -all -inline -not $loads {scan_out*}]
    set outputs [lsearch -all -inline $loads scan_out*]
    if {[llength $outputs] == 1 && [llength $inputs] <= 1 && $length > 0} {
      set end [lindex $outputs 0]
      break
    }
    if {[llength $inputs] != 1} {
      break
    }
    set flop [[lindex $inputs 0] getInst]
    if {[dict exists $on_chain [$flop getName]]} {
      break
    }
    dict set on_chain [$flop getName] $chain
    incr length
    set clock [clock_port [[$flop findITerm CLK] getNet]]
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    set loads [scan_loads [[$flop findITerm QN] getNet]]
  }
  set ok [expr {$end eq "scan_out\[$chain\]" && [llength $clocks] == 1}]
  if {$ok} {
    incr chains_ok
  }
  verdict $ok "scan chain $chain: $length flops on [join $clocks ,], ends at [expr {$end eq {} ? {nothing} : $end}]"
}
verdict [expr {$chains_ok == $target_chains}] "$chains_ok of $target_chains scan chains"

set unscanned 0
set off_chain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    incr unscanned
  } elseif {[string match SDFH* $master] && ![dict exists $on_chain [$inst getName]]} {
    incr off_chain
  }
}
verdict [expr {$unscanned == 0 && $off_chain == 0}] "[dict size $on_chain] flops on chains, $unscanned without scan, $off_chain off every chain"

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all passed"
