# Floorplan of tpe: outline, macros, keep-outs, NIC bands, pins and taps
source flow/common.tcl
open_stage $build_dir/synth.v
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline fixed at the RTL freeze. The core holds the cells after synthesis
# plus the macros at the starting utilization and the plan's aspect ratio, on
# the row grid. A later netlist keeps this outline, and its own fill is
# reported below.
set die_width [expr {$core_width_um + 2 * $core_margin_um}]
set die_height [expr {$core_height_um + 2 * $core_margin_um}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_um $core_margin_um [expr {$core_margin_um + $core_width_um}] [expr {$core_margin_um + $core_height_um}]]
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "core %.3f x %.3f um, cells %.0f um2, macros %.0f um2, starting utilization %.1f%%" \
  [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]]

# Macros by master and instance path, in index order
proc find_macros {master pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != $count} {
    error "expected $count $master matching $pattern, found [llength $found]"
  }
  return [lsort -dictionary $found]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

set region_ways [find_macros fakeram7_64x256 *region* 4]
set pagelist_data [find_macros fakeram_256x128 *pagelist* 2]
set pagelist_tags [find_macros fakeram7_256x34 *pagelist* 2]
set conn_banks [find_macros fakeram_256x128 *conn* 4]
lassign [master_size fakeram7_64x256] way_width way_height
lassign [master_size fakeram_256x128] bank_width bank_height
lassign [master_size fakeram7_256x34] tag_width tag_height

# Stacked macros stand one row apart, since place_macro moves each onto its
# pin tracks and abutted copies would then overlap.
set stack_gap_um $row_height_um

# Page-list cluster in the north-east corner: data way 0, channel, both tag
# ways stacked, channel, data way 1 at the east edge. Data way 0 is mirrored
# so that its pins face the tags across the first channel, and the lower tag
# is flipped in y so that both tag read buses meet at mid-height.
set data1_x [expr {$core_x1 - $bank_width}]
set tag_x [expr {$data1_x - $pagelist_channel_um - $tag_width}]
set data0_x [expr {$tag_x - $pagelist_channel_um - $bank_width}]
set pagelist_y [expr {$core_y1 - $bank_height}]
place_macro -macro_name [lindex $pagelist_data 0] -location [list $data0_x $pagelist_y] -orientation MY
place_macro -macro_name [lindex $pagelist_tags 0] -location [list $tag_x [expr {$core_y1 - $tag_height}]] -orientation R0
place_macro -macro_name [lindex $pagelist_tags 1] -location [list $tag_x [expr {$core_y1 - 2 * $tag_height - $stack_gap_um}]] -orientation MX
place_macro -macro_name [lindex $pagelist_data 1] -location [list $data1_x $pagelist_y] -orientation R0

# Region cluster at north centre, west of the corridor: two mirrored pairs
# around one vertical channel. The lower pair is flipped in y, so that all
# four read buses meet at mid-channel where compare and select sit.
set region_x1 [expr {$data0_x - $corridor_um}]
set region_x0 [expr {$region_x1 - 2 * $way_width - $region_channel_um}]
set east_way_x [expr {$region_x1 - $way_width}]
set upper_y [expr {$core_y1 - $way_height}]
set lower_y [expr {$core_y1 - 2 * $way_height - $stack_gap_um}]
place_macro -macro_name [lindex $region_ways 0] -location [list $region_x0 $upper_y] -orientation MY
place_macro -macro_name [lindex $region_ways 1] -location [list $east_way_x $upper_y] -orientation R0
place_macro -macro_name [lindex $region_ways 2] -location [list $region_x0 $lower_y] -orientation R180
place_macro -macro_name [lindex $region_ways 3] -location [list $east_way_x $lower_y] -orientation MX

# Connection banks in the south-west corner: two mirrored pairs, each around
# its own channel, read buses at the top toward framing
set bank_x $core_x0
foreach {west east} $conn_banks {
  place_macro -macro_name $west -location [list $bank_x $core_y0] -orientation R180
  set bank_x [expr {$bank_x + $bank_width + $conn_channel_um}]
  place_macro -macro_name $east -location [list $bank_x $core_y0] -orientation MX
  set bank_x [expr {$bank_x + $bank_width}]
}

# Keep-outs. Rows stop a halo short of every macro. Each channel keeps its
# mouth free of cells, so that the wiring of the logic inside can leave it,
# and the corridor between the two north clusters is kept for the ctx_ and
# plc_ wiring. Soft blockages steer global placement and still let the
# legalizer use the rows.
proc keep_out {x0 y0 x1 y1} {
  create_blockage -region [list $x0 $y0 $x1 $y1] -soft
}
keep_out [expr {$region_x0 + $way_width}] $lower_y $east_way_x [expr {$lower_y + $channel_mouth_um}]
keep_out [expr {$data0_x + $bank_width}] $pagelist_y $tag_x [expr {$pagelist_y + $channel_mouth_um}]
keep_out [expr {$tag_x + $tag_width}] $pagelist_y $data1_x [expr {$pagelist_y + $channel_mouth_um}]
set bank_top [expr {$core_y0 + $bank_height}]
foreach channel_x [list [expr {$core_x0 + $bank_width}] [expr {$core_x0 + 3 * $bank_width + $conn_channel_um}]] {
  keep_out $channel_x [expr {$bank_top - $channel_mouth_um}] [expr {$channel_x + $conn_channel_um}] $bank_top
}
keep_out $region_x1 $pagelist_y $data0_x $core_y1

# NIC bus bands. A third of M7 is reserved in evenly spaced vertical bands,
# each centred in its share of the die width. They carry no block wire or strap.
set band_pitch [expr {$die_width / $nic_band_count}]
set band_width [expr {$band_pitch * $nic_band_share}]
for {set band 0} {$band < $nic_band_count} {incr band} {
  set band_x0 [expr {$band * $band_pitch + ($band_pitch - $band_width) / 2}]
  create_obstruction -layer M7 -region [list $band_x0 0 [expr {$band_x0 + $band_width}] $die_height]
}

# Pins by interface
constrain_pins
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

# Rows, halos and taps
tapcell -distance $tap_distance_um -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo_um -halo_width_y $macro_halo_um

report_design_area
save_stage floorplan
