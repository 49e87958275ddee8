# Taps and power grid

source [expr {[info exists ::env(PNR_SETTINGS)] ? $::env(PNR_SETTINGS) : "flow/settings.tcl"}]
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_db $build_dir/2_1_floorplan.odb
source $build_dir/floorplan/plan.tcl
set block [ord::get_db_block]

# Taps, with a tap cell as the endcap so that every row piece beside an SRAM carries its own tap
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $fp_halo -halo_width_y $fp_halo

set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [$box xMin]
  }
}
set untapped 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set tapped 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set tapped 1
        break
      }
    }
  }
  if {!$tapped} {
    incr untapped
  }
}
if {$untapped > 0} {
  error "$untapped row pieces have no tap"
}
puts "taps: [llength [$block getRows]] row pieces, each with a tap"

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails on M1 and M2, straps on M5 to M9, the block's pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer
add_pdn_stripe -grid core -layer M1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn_m5_width -spacing $pdn_m5_spacing -pitch $pdn_m5_pitch \
  -offset $pdn_m5_offset
add_pdn_stripe -grid core -layer M6 -width $pdn_m6_width -spacing $pdn_m6_spacing -pitch $pdn_m6_pitch \
  -offset $pdn_m6_offset
add_pdn_stripe -grid core -layer M7 -width $pdn_m7_width -spacing $pdn_m7_spacing -pitch $pdn_m9_pitch \
  -offset $pdn_m9_offset
add_pdn_stripe -grid core -layer M8 -width $pdn_m8_width -spacing $pdn_m8_spacing -pitch $pdn_m8_pitch \
  -offset $pdn_m8_offset
add_pdn_stripe -grid core -layer M9 -width $pdn_m9_width -spacing $pdn_m9_spacing -pitch $pdn_m9_pitch \
  -offset $pdn_m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The stock via arrays above M6 break the cut spacing rules (V6 and V8), so their cuts are spread
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $pdn_v6_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $pdn_v8_cut_pitch

# SRAMs standing upright: dense M5 straps cross their horizontal M4 supply pins and meet the core M6
define_pdn_grid -name sram_upright -macro -cells $sram_master -orient {R0 MY MX R180} \
  -halo $fp_halo -voltage_domains CORE
add_pdn_stripe -grid sram_upright -layer M5 -width $pdn_m5_width -spacing $pdn_m5_spacing \
  -pitch $pdn_sram_m5_pitch -offset $pdn_sram_m5_offset
add_pdn_connect -grid sram_upright -layers {M4 M5}
add_pdn_connect -grid sram_upright -layers {M5 M6}

# SRAMs turned R90: their M4 supply pins run north, so the core M6 straps cross them through M5
define_pdn_grid -name sram_turned -macro -cells $sram_master -orient {R90 R270 MXR90 MYR90} \
  -halo $fp_halo -voltage_domains CORE
add_pdn_connect -grid sram_turned -layers {M4 M6}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $build_dir/reports/2_2_pdn_$net.rpt
}

write_db $build_dir/2_2_pdn.odb
write_def $build_dir/2_2_pdn.def
