# Outline and starting utilization of the floorplan database
set input $::env(CHECK_INPUT)
set target_utilization 0.48
set utilization_tolerance 0.01
set target_aspect 1.5
set aspect_tolerance 0.02

if {![file exists $input]} {
  puts "FAIL outline: no $input"
  exit 1
}
read_db $input
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells after synthesis and macros. Taps have no signal pin and are left out.
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
    }
  }
  if {$signal} {
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

set failures {}
set figures {}
foreach {name box} [list die [$block getDieArea] core [$block getCoreArea]] {
  set width [expr {double([$box dx]) / $dbu}]
  set height [expr {double([$box dy]) / $dbu}]
  set aspect [expr {$width / $height}]
  lappend figures [format "%s %.3f x %.3f um (%.0f um2, aspect %.3f)" $name $width $height [expr {$width * $height}] $aspect]
  if {abs($aspect / $target_aspect - 1) > $aspect_tolerance} {
    lappend failures [format "%s aspect %.3f" $name $aspect]
  }
  if {$width <= $height} {
    lappend failures "$name long edges east and west"
  }
  set area($name) [expr {$width * $height}]
}

set utilization [expr {$used / $area(core)}]
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
  lappend failures [format "utilization %.1f%%" [expr {100 * $utilization}]]
}

set summary [format "utilization %.1f%% (%.0f um2 of cells and macros over the core), %s" \
  [expr {100 * $utilization}] $used [join $figures {, }]]
if {[llength $failures]} {
  puts "FAIL outline: [join $failures {, }]; $summary"
  exit 1
}
puts "PASS outline: $summary, long edges north and south"
