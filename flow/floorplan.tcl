# Floorplan: outline, SRAMs, rows, tracks and pins from the plan of floorplan.py

set settings_file [expr {[info exists ::env(PNR_SETTINGS)] ? $::env(PNR_SETTINGS) : "flow/settings.tcl"}]
source $settings_file
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $placement_libs {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design tpe

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Netlist dump for the planner
set dump_dir $build_dir/floorplan
file mkdir $dump_dir

set out [open $dump_dir/cells.tsv w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [expr {[$master isBlock] ? "block" : "core"}]
  puts $out [join [list [$inst getName] [$master getName] \
    [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] $kind] "\t"]
}
close $out

# Nets of small fanout, so that the planner can give unnamed gates the region of the registers around them
set out [open $dump_dir/nets.tsv w]
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[$net getSigType] ne "SIGNAL" || [llength $iterms] > 32} {
    continue
  }
  set names {}
  foreach iterm $iterms {
    lappend names [[$iterm getInst] getName]
  }
  puts $out [join $names "\t"]
}
close $out

set out [open $dump_dir/masters.tsv w]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    puts $out [join [list [$master getName] \
      [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]] "\t"]
  }
}
close $out

set out [open $dump_dir/ports.tsv w]
foreach bterm [$block getBTerms] {
  puts $out [join [list [$bterm getName] [$bterm getIoType]] "\t"]
}
close $out

set out [open $dump_dir/sram_pins.tsv w]
set sram [[ord::get_db] findMaster $sram_master]
foreach mterm [$sram getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  puts $out [join [list [$mterm getName] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] "\t"]
}
close $out

set out [open $dump_dir/tracks.tsv w]
foreach layer_name [list $pin_layer_side $pin_layer_south] {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  puts $out [join [list $layer_name [expr {double([$layer getPitch]) / $dbu}] 0.0] "\t"]
}
close $out

set site ""
foreach lib [[ord::get_db] getLibs] {
  if {$site eq ""} {
    set site [$lib findSite $site_name]
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

# Plan
set planner [list python3 flow/floorplan.py --settings $settings_file \
  --dump $dump_dir --row-height $row_height --site-width $site_width \
  --tcl $build_dir/floorplan/plan.tcl --json $build_dir/floorplan/plan.json \
  --report $build_dir/reports/2_1_floorplan.rpt]
set failed [catch {exec {*}$planner 2>@1} output]
puts $output
if {$failed} {
  error "floorplan planner failed: $output"
}
source $build_dir/floorplan/plan.tcl

# Outline, rows and tracks
set die_width [expr {$fp_width + 2 * $fp_margin}]
set die_height [expr {$fp_height + 2 * $fp_margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $fp_margin $fp_margin [expr {$fp_margin + $fp_width}] [expr {$fp_margin + $fp_height}]] \
  -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# SRAMs
proc track_grid {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set lines [$grid getGridY]
  } else {
    set lines [$grid getGridX]
  }
  return [list [lindex $lines 0] [expr {[lindex $lines 1] - [lindex $lines 0]}]]
}

proc snap_offset {value grid} {
  lassign $grid origin pitch
  set index [expr {round(double($value - $origin) / $pitch)}]
  return [expr {$origin + $index * $pitch - $value}]
}

# Moves an SRAM so that the centre of its first signal pin sits on an M4 track and, when turned, on an M5 track
proc align_pins_to_tracks {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      break
    }
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set dy [snap_offset $y [track_grid M4]]
  set dx 0
  if {[string match *90 [$inst getOrient]] || [string match *270 [$inst getOrient]]} {
    set dx [snap_offset $x [track_grid M5]]
  }
  lassign [$inst getLocation] location_x location_y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$location_x + $dx}] [expr {$location_y + $dy}]
}

set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if {![dict exists $fp_macros $name]} {
    error "SRAM $name has no place in the plan"
  }
  lassign [dict get $fp_macros $name] x y orient
  # Without -exact the SRAM is nudged so that its M4 pins sit on routing tracks
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  align_pins_to_tracks $inst
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != [dict size $fp_macros]} {
  error "placed $placed SRAMs, the plan has [dict size $fp_macros]"
}

# Keep-outs: no rows within the halo of an SRAM
cut_rows -halo_width_x $fp_halo -halo_width_y $fp_halo

# Pins
foreach {name where} $fp_pins {
  lassign $where layer x y
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin"
  }
}

# Routing layers
set_routing_layers -signal $route_signal_min-$route_signal_max -clock $route_clock_min-$route_clock_max

# The router must reach every SRAM pin, whichever edge the orientation turns it to
if {[catch {pin_access} message]} {
  error "SRAM pins without access in the $fp_arrangement arrangement: $message"
}
set sram_pins 0
set reached 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    incr sram_pins
    if {[llength [$iterm getPrefAccessPoints]] > 0} {
      incr reached
    }
  }
}
set report [open $build_dir/reports/2_1_floorplan.rpt a]
puts $report "\nSRAM pin access ($fp_arrangement): $reached of $sram_pins connected signal pins have an access point"
close $report
if {$reached != $sram_pins} {
  error "[expr {$sram_pins - $reached}] SRAM pins have no access point"
}

write_db $build_dir/2_1_floorplan.odb
write_def $build_dir/2_1_floorplan.def
