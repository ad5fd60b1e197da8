# SLVT share of the standard cells in a database or a netlist
source flow/common.tcl
set input $::env(CHECK_INPUT)
set limit 0.28

if {![file exists $input]} {
  puts "FAIL slvt_share: no $input"
  exit 1
}
if {[file extension $input] eq ".odb"} {
  read_db $input
} else {
  foreach file [lef_files] {
    read_lef $file
  }
  read_verilog $input
  link_design [design_top]
}

# Cells by flavour. Taps, fill and decap have no signal pin and are left out.
set counts {LVT 0 RVT 0 SLVT 0 other 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
    }
  }
  if {!$signal} {
    continue
  }
  switch -regexp -- [$master getName] {
    {_ASAP7_75t_SL$} { dict incr counts SLVT }
    {_ASAP7_75t_L$} { dict incr counts LVT }
    {_ASAP7_75t_R$} { dict incr counts RVT }
    default { dict incr counts other }
  }
}

set cells [expr {[dict get $counts LVT] + [dict get $counts RVT] + [dict get $counts SLVT]}]
set summary [format "LVT %d, RVT %d, SLVT %d" [dict get $counts LVT] [dict get $counts RVT] [dict get $counts SLVT]]
if {[dict get $counts other] || $cells == 0} {
  puts "FAIL slvt_share: $summary, [dict get $counts other] cells of no known flavour in $input"
  exit 1
}
set share [expr {double([dict get $counts SLVT]) / $cells}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "%s slvt_share: %.1f%% SLVT of %d cells (limit %.0f%%), %s, in %s" \
  $verdict [expr {100 * $share}] $cells [expr {100 * $limit}] $summary $input]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
