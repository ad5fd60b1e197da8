# Hand-off views of tpe for one revision, the 1.00 GHz base or the clock-raise
# ECO, one corner or one mode per session. With several corners loaded, every
# view would get the slow corner's clock-to-output.
source flow/common.tcl
set revision [expr {[info exists ::env(VIEW_REVISION)] ? $::env(VIEW_REVISION) : "base"}]
switch -- $revision {
  base {
    set database $build_dir/final.odb
    set views $build_dir/views
    set mode_sdc {func constraints/func.sdc shift constraints/shift.sdc}
  }
  eco {
    set database $build_dir/eco_final.odb
    set views $build_dir/eco_views
    set mode_sdc {func constraints/eco_func.sdc shift constraints/shift.sdc}
  }
  default {
    error "VIEW_REVISION is base or eco, not $revision"
  }
}
file mkdir $views

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

if {[info exists ::env(VIEW_MODE)]} {
  # Constraints of one mode as the integrator reads them, clock drivers
  # included, against the slow corner's parasitics
  set mode $::env(VIEW_MODE)
  open_stage $database {slow SS}
  read_spef $views/tpe_slow.spef
  set ::clock_tree_built 1
  read_sdc [dict get $mode_sdc $mode]
  write_sdc $views/tpe_$mode.sdc
} else {
  set corner $::env(VIEW_CORNER)
  set kit_corner [dict get {slow SS typical TT fast FF} $corner]
  open_stage $database [list $corner $kit_corner]
  set block [ord::get_db_block]

  # The timing model's session leaves the clock ports undriven, since
  # write_timing_model would count their driver into every arc
  set ::clock_tree_built 1
  set ::block_timing_model 1
  read_sdc [dict get $mode_sdc func]

  # Parasitics from the routed wires, with the kit's one set of rules
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $views/tpe_$corner.spef
  read_spef $views/tpe_$corner.spef

  # Paths between the two clocks, timed as synchronous paths inside the
  # block. A reg_clk pin later than the clk pin by d takes d from the hold
  # slack of core_clk-to-reg_clk paths and from the setup slack of
  # reg_clk-to-core_clk paths; an earlier one takes it from the other two.
  # The allowed skew each way is the least of those two slacks (ps).
  set cross {}
  foreach {from to} {core_clk reg_clk reg_clk core_clk} {
    foreach delay {max min} {
      set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay]
      if {![llength $paths]} {
        error "no $delay path from $from to $to at the $corner corner"
      }
      dict set cross $from.$delay [get_property [lindex $paths 0] slack]
    }
  }
  set late [expr {min([dict get $cross core_clk.min], [dict get $cross reg_clk.max])}]
  set early [expr {min([dict get $cross core_clk.max], [dict get $cross reg_clk.min])}]
  file mkdir $build_dir/reports
  write_text $build_dir/reports/cross_clock_${revision}_$corner.csv [join [list \
    "corner,core_to_reg_setup_ps,core_to_reg_hold_ps,reg_to_core_setup_ps,reg_to_core_hold_ps,reg_clk_late_allowed_ps,reg_clk_early_allowed_ps" \
    [format "%s,%.1f,%.1f,%.1f,%.1f,%.1f,%.1f" $kit_corner [dict get $cross core_clk.max] [dict get $cross core_clk.min] \
      [dict get $cross reg_clk.max] [dict get $cross reg_clk.min] $late $early]] "\n"]\n

  set liberty $views/tpe_$corner.lib
  write_timing_model -library_name tpe_$corner -cell_name tpe $liberty
  set text [read_text $liberty]
  set note "tpe $revision, $kit_corner corner, written by flow/views.tcl"
  if {![regsub {comment\s*:\s*"";} $text "comment : \"$note\";" text]} {
    error "no comment attribute in $liberty"
  }
  write_text $liberty $text

  if {$corner eq "slow"} {
    # Abstract. M1 to M6 are obstructed over the whole block. On M7 only the
    # gaps between the NIC bands are, since the bands are the NIC's, and the
    # gap edges are rounded away from the bands.
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set bands {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq "M7"} {
        lappend bands [list [expr {[$box xMin] - [$die xMin]}] [expr {[$box xMax] - [$die xMin]}]]
      }
    }
    if {![llength $bands]} {
      error "no M7 band obstruction in $database"
    }
    set gaps {}
    set x 0
    foreach band [lsort -integer -index 0 $bands] {
      lassign $band band_x0 band_x1
      if {$band_x0 > $x} {
        lappend gaps [format "%.3f 0 %.3f %.3f" [expr {ceil(1000.0 * $x / $dbu) / 1000}] \
          [expr {floor(1000.0 * $band_x0 / $dbu) / 1000}] [expr {double([$die dy]) / $dbu}]]
      }
      set x [expr {max($x, $band_x1)}]
    }
    if {$x < [$die dx]} {
      lappend gaps [format "%.3f 0 %.3f %.3f" [expr {ceil(1000.0 * $x / $dbu) / 1000}] \
        [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
    }
    set lef $views/tpe.lef
    write_abstract_lef -bloat_occupied_layers $lef
    set lines [list "# Abstract of tpe $revision, written by flow/views.tcl"]
    set in_obs 0
    set in_m7 0
    set m7_layers 0
    foreach line [split [read_text $lef] "\n"] {
      if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obs 1
      } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
        set in_obs 0
        set in_m7 0
      } elseif {$in_obs && [regexp {^(\s*)LAYER\s+(\S+)\s*;} $line -> indent layer]} {
        set in_m7 [expr {$layer eq "M7"}]
        if {$in_m7} {
          lappend lines $line
          foreach gap $gaps {
            lappend lines "$indent RECT  $gap ;"
          }
          incr m7_layers
          continue
        }
      } elseif {$in_m7 && [regexp {^\s*RECT\s} $line]} {
        continue
      }
      lappend lines $line
    }
    if {$m7_layers != 1} {
      error "$lef has $m7_layers M7 obstruction layers, not one"
    }
    write_text $lef [join $lines "\n"]

    write_verilog $views/tpe.v

    # Pin order: each port's shapes with edge, layer and centre, numbered
    # along the edge from west to east or from south to north. The supply
    # straps on M7 are area pins.
    set shapes {}
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[$box yMin] == [$die yMin]} {
            set edge south
          } elseif {[$box yMax] == [$die yMax]} {
            set edge north
          } elseif {[$box xMin] == [$die xMin]} {
            set edge west
          } elseif {[$box xMax] == [$die xMax]} {
            set edge east
          } else {
            set edge area
          }
          set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
          set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
          set along [expr {$edge in {west east} ? $y : $x}]
          lappend shapes [list [lsearch {north east south west area} $edge] $along [$bterm getName] $edge \
            [[$box getTechLayer] getName] $x $y]
        }
      }
    }
    set channel [open $views/tpe_pins.csv w]
    puts $channel "port,edge,layer,x_um,y_um,order"
    foreach shape [lsort -real -index 1 [lsort -dictionary -index 2 $shapes]] {
      lappend by_edge([lindex $shape 0]) $shape
    }
    foreach edge_index [lsort -integer [array names by_edge]] {
      set order 0
      foreach shape $by_edge($edge_index) {
        lassign $shape - - port edge layer x y
        puts $channel [format "%s,%s,%s,%.3f,%.3f,%d" $port $edge $layer $x $y [incr order]]
      }
    }
    close $channel
  }
}
