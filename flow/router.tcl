# The detailed router's gcell grid, set for each detailed route and given back
# to the global router's grid once the route ends
#
# The global router leaves gcells of 570 nm. The detailed router's passes
# route the die in workers of 7 by 7 gcells, each widened by the router's
# thread-safety distance of 2 um on every side, and keep every worker of one
# quarter of the die (a 2 by 2 checkerboard) until that quarter is done. On
# 570 nm gcells a worker routes 4 um square inside a widened box of 8 um,
# four times the area that it routes, and one quarter's workers held about
# 36 GB at once: 42.5 GB after the first pass of r12g's route, and up to
# 48.9 GB resident in the routes of the closing stage. On gcells of twice that
# step a worker routes 8 um inside 12 um, and the first pass of the same
# global route peaked at 26.5 GB (run record, "Router memory").
#
# The global route and its guides stay as they are: the router widens each
# guide to the gcells that it touches, so a guide keeps its place and may gain
# up to one gcell of room at its sides.

set router_gcell_step 1140

# Runs script (in the caller's frame) with the router's gcell grid in place
# of the global router's, and puts the global router's grid back after it,
# also when the script fails
proc with_router_gcells {script} {
  global router_gcell_step
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL" || $grid eq ""} {
    error "with_router_gcells: the block has no gcell grid (no global route)"
  }
  set die [$block getDieArea]
  set kept {}
  foreach axis {X Y} {
    set lines [$grid getGrid$axis]
    if {[llength $lines] < 2} {
      error "with_router_gcells: the $axis gcell grid has [llength $lines] lines"
    }
    set origin [lindex $lines 0]
    set step [expr {[lindex $lines 1] - $origin}]
    for {set i 1} {$i < [llength $lines]} {incr i} {
      if {[lindex $lines $i] - [lindex $lines [expr {$i - 1}]] != $step} {
        error "with_router_gcells: the $axis gcell grid is not uniform at line $i"
      }
    }
    lappend kept $axis $origin [llength $lines] $step
  }
  $grid resetGrid
  $grid addGridPatternX [$die xMin] [expr {[$die dx] / $router_gcell_step}] $router_gcell_step
  $grid addGridPatternY [$die yMin] [expr {[$die dy] / $router_gcell_step}] $router_gcell_step
  puts "router gcell grid: $router_gcell_step nm, [llength [$grid getGridX]] by [llength [$grid getGridY]]\
    (global router's: [lindex $kept 3] nm, [lindex $kept 2] by [lindex $kept 6])"
  set code [catch {uplevel 1 $script} result options]
  $grid resetGrid
  foreach {axis origin count step} $kept {
    $grid addGridPattern$axis $origin $count $step
  }
  return -options $options $result
}
