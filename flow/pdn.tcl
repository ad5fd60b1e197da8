# Power grid of tpe
source flow/common.tcl
open_stage $build_dir/floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: M1 rails, M2 followpins, M5 and M6 straps over the macros too,
# and M7 straps between the NIC bands as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width_um -pitch $rail_pitch_um -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width_um -pitch $rail_pitch_um -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width_um -spacing $m5_strap_spacing_um \
  -pitch $m5_strap_pitch_um -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width_um -spacing $m6_strap_spacing_um \
  -pitch $m6_strap_pitch_um -offset 0.513

# M7 pairs between the NIC bands, a sixth of the band pitch from each band's
# edge: two pairs in each gap and one in each edge gap. With a single pair a
# gap, the east edge gap had none, and page-list data way 1 below it read the
# block's worst drop (3.0% on VDD, 3.2% on VSS, run sig-r5).
set die_width [expr {double([[$block getDieArea] dx]) / $dbu}]
set core_x0 [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set band_pitch [expr {$die_width / $nic_band_count}]
set pair_width [expr {2 * $m7_strap_width_um + $m7_strap_spacing_um}]
foreach position {1 5} {
  set m7_offset [expr {$band_pitch * $position / 6 - $pair_width / 2 - $core_x0}]
  add_pdn_stripe -grid core -layer M7 -width $m7_strap_width_um -spacing $m7_strap_spacing_um \
    -pitch $band_pitch -offset $m7_offset
}

# The deck wants 45 nm between V6 cuts, wider than pdngen's default array
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch_um

# Macros: their M4 supply pins are joined to the M5 straps above them
define_pdn_grid -name macros -macro -default -voltage_domains CORE \
  -orient {R0 MX MY R180} -halo [list $macro_halo_um $macro_halo_um $macro_halo_um $macro_halo_um]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Every supply pin, macros included, must reach the grid
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
