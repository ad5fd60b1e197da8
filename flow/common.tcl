# Procedures shared by the flow's stages
source flow/settings.tcl

proc liberty_files {corner} {
  global lib_dir vt_flavours vt_names macro_masters
  set files {}
  foreach flavour $vt_flavours {
    set vt [dict get $vt_names $flavour]
    foreach group {AO OA SIMPLE} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach macro $macro_masters {
    lappend files $lib_dir/$macro.lib
  }
  return $files
}

proc lef_files {} {
  global tech_lef lef_dir vt_flavours macro_masters
  set files [list $tech_lef]
  foreach flavour $vt_flavours {
    lappend files $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    lappend files $lef_dir/$macro.lef
  }
  return $files
}

proc gds_files {} {
  global platform_dir vt_flavours
  set files {}
  foreach flavour $vt_flavours {
    lappend files $platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds
  }
  return $files
}

# design.json holds the top and the RTL in dependency order
proc design_json_list {key} {
  global design_json
  set channel [open $design_json]
  set text [read $channel]
  close $channel
  if {![regexp "\"$key\"\\s*:\\s*\\\[(\[^\\\]\]*)\\\]" $text -> body]} {
    error "$design_json has no list $key"
  }
  return [regexp -all -inline {[^\s",]+} $body]
}

proc design_top {} {
  global design_json
  set channel [open $design_json]
  set text [read $channel]
  close $channel
  if {![regexp {"top"\s*:\s*"([^"]+)"} $text -> top]} {
    error "$design_json has no top"
  }
  return $top
}

# OpenROAD sessions: libraries at the slow and fast corners, layout views,
# wire parasitics and the checkpoint of the previous stage
proc open_stage {checkpoint {corners {slow SS fast FF}}} {
  global threads dont_use_cells
  set_thread_count $threads
  suppress_message STA 1212
  suppress_message STA 1140
  define_corners {*}[dict keys $corners]
  foreach {corner kit} $corners {
    foreach file [liberty_files $kit] {
      read_liberty -corner $corner $file
    }
  }
  if {[file extension $checkpoint] eq ".odb"} {
    read_db $checkpoint
  } else {
    foreach file [lef_files] {
      read_lef $file
    }
    read_verilog $checkpoint
    link_design [design_top]
  }
  set_dont_use $dont_use_cells
  set_layer_parasitics
}

proc set_layer_parasitics {} {
  global platform_dir clock_wire_layer
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
}

# Timing is repaired with scan_en left free, so that the scan flops' SI
# checks, which the library conditions on SE, get hold repair too. The
# sign-off modes hold scan_en constant by case analysis, so its own paths to
# the SE pins and clock gates are never timed there, and the flow leaves them
# out as well.
proc read_flow_sdc {} {
  sta::redirect_string_begin
  read_sdc constraints/func.sdc
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {[regexp {not found|no valid objects} $messages]} {
    error "constraints/func.sdc names objects that do not exist"
  }
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}

# Checks that stop a stage: unconstrained endpoints and loops, with the
# flow's own exception on scan_en lifted, and every supply pin on its net
proc check_design_rules {} {
  unset_path_exceptions -from [get_ports scan_en]
  set complete [check_setup -verbose -unconstrained_endpoints]
  set_false_path -from [get_ports scan_en]
  if {!$complete} {
    error "timing setup is incomplete"
  }
  set floating 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr floating
      }
    }
  }
  if {$floating} {
    error "$floating supply pins are not connected"
  }
}

# Pin regions by interface: rx_ on the upper west edge, pay_ on the lower
# east edge, ctx_ north over the east region ways and the corridor, plc_
# north above the page-list cluster, and the south edge for AXI4-Lite, error
# events, clocks, resets and scan. The ctx_ pins start ctx_pin_offset_um east
# of the region channel: with their first pins above the channel's mouth
# (r5), their wiring met the ways' pins and the cache's registers there, and
# the router's first pass left most of its violations at the channel's top.
proc constrain_pins {} {
  global ctx_pin_offset_um
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die_width [expr {double([[$block getDieArea] dx]) / $dbu}]
  set die_height [expr {double([[$block getDieArea] dy]) / $dbu}]
  set region_x0 $die_width
  set region_east_x0 0
  set region_x1 0
  set pagelist_x0 $die_width
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    switch -- [[$inst getMaster] getName] {
      fakeram7_64x256 {
        set region_x0 [expr {min($region_x0, double([$box xMin]) / $dbu)}]
        set region_east_x0 [expr {max($region_east_x0, double([$box xMin]) / $dbu)}]
        set region_x1 [expr {max($region_x1, double([$box xMax]) / $dbu)}]
      }
      fakeram7_256x34 {
        set pagelist_x0 [expr {min($pagelist_x0, double([$box xMin]) / $dbu)}]
      }
      fakeram_256x128 {
        if {[string match *pagelist* [$inst getName]]} {
          set pagelist_x0 [expr {min($pagelist_x0, double([$box xMin]) / $dbu)}]
        }
      }
    }
  }
  set centre_x [expr {$die_width / 2}]
  set clearance 4.0
  pin_region rx_* left [expr {$die_height / 2}] [expr {$die_height - $clearance}]
  pin_region pay_* right $clearance [expr {$die_height / 2}]
  pin_region ctx_* top [expr {$region_east_x0 + $ctx_pin_offset_um}] $pagelist_x0
  pin_region plc_* top $pagelist_x0 [expr {$die_width - $clearance}]
  pin_region {clk reg_clk rst_n reg_rst_n scan_*} bottom [expr {$centre_x - 15}] [expr {$centre_x + 15}]
  pin_region err_* bottom [expr {$centre_x - 55}] [expr {$centre_x - 15}]
  pin_region axil_* bottom [expr {$centre_x + 15}] [expr {$centre_x + 85}]
}

proc pin_region {patterns side from to} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  set_io_pin_constraint -pin_names [lsort -dictionary $names] -region $side:[format %.2f $from]-[format %.2f $to]
}

proc stage_report {stage} {
  global build_dir
  set file $build_dir/reports/$stage.rpt
  file mkdir [file dirname $file]
  set worst_setup [sta::worst_slack_cmd max]
  set worst_hold [sta::worst_slack_cmd min]
  set report [open $file w]
  puts $report "stage $stage"
  puts $report [format "setup_wns_ps %.1f" [expr {min(0.0, $worst_setup) * 1e12}]]
  puts $report [format "setup_tns_ps %.1f" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
  puts $report [format "hold_wns_ps %.1f" [expr {min(0.0, $worst_hold) * 1e12}]]
  puts $report [format "hold_tns_ps %.1f" [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
  puts $report [format "setup_worst_slack_ps %.1f" [expr {$worst_setup * 1e12}]]
  puts $report [format "hold_worst_slack_ps %.1f" [expr {$worst_hold * 1e12}]]
  puts $report "near_zero_endpoints [near_zero_endpoints 50]"
  puts $report [format "utilization_pct %.1f" [expr {[rsz::utilization] * 100}]]
  puts $report "instances [llength [[ord::get_db_block] getInsts]]"
  puts $report "slvt_share [format %.3f [slvt_share]]"
  close $report
  puts [exec cat $file]
}

# Setup endpoints within the given slack (ps) of zero, which sizes the ECO
proc near_zero_endpoints {window} {
  set count 0
  foreach pin [sta::endpoints] {
    if {[get_property $pin slack_max] < $window} {
      incr count
    }
  }
  return $count
}

proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [expr {$cells ? double($slvt) / $cells : 0.0}]
}

# Cells added by repair and the tree join the supplies before each checkpoint
proc save_stage {name} {
  global build_dir
  global_connect
  file mkdir $build_dir
  if {[catch {write_db $build_dir/$name.odb} message]} {
    puts $::errorInfo
    error $message
  }
}

# Mean rising clock arrival (ps) at the edge-triggered registers of a clock:
# the latest arrival at the slow corner, the earliest at the fast one
proc mean_clock_arrival {clock corner} {
  set property [expr {$corner eq "fast" ? "arrival_min_rise" : "arrival_max_rise"}]
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set value [get_property $pin $property]
    if {$value ne "" && $value < 1e6 && $value > -1e6} {
      lappend arrivals $value
    }
  }
  if {![llength $arrivals]} {
    error "no register arrival on $clock"
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
