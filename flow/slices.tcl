# Bit-sliced placement of the array and unfold registers

source [expr {[info exists ::env(PNR_SETTINGS)] ? $::env(PNR_SETTINGS) : "flow/settings.tcl"}]
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_db $build_dir/2_3_scan.odb
source $build_dir/floorplan/plan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set array_rows 16
set ring_entries 14
set bits {act_q 8 wgt_shadow_q 8 wgt_active_q 8 prod_q 16 ring_q 32 unfold_q 8}

# Registers by name
# Accepts u_array.g_col[2].u_column.act_q[3][5], a flat bit index such as act_q[29], and _reg
# forms; escaped brackets are taken as plain ones.
set slice_pattern {^(.*?)\m(act_q|wgt_shadow_q|wgt_active_q|prod_q|ring_q|unfold_q)(?:_reg)?((?:\[\d+\])+)}
set registers [dict create]
set columns {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp $slice_pattern $name -> path register indices]} {
    continue
  }
  set indices [regexp -all -inline {\d+} $indices]
  set width [dict get $bits $register]
  if {[llength $indices] == 1} {
    set element [expr {[lindex $indices 0] / $width}]
    set bit [expr {[lindex $indices 0] % $width}]
  } else {
    lassign [lrange $indices end-1 end] element bit
  }
  if {$register eq "unfold_q"} {
    set column gather
  } elseif {[regexp {g_col\[(\d+)\]} $path -> column]} {
    if {$column ni $columns} {
      lappend columns $column
    }
  } else {
    error "slice register $name lies in no column"
  }
  dict lappend registers [list $column $register] [list $inst $element $bit]
}

set columns [lsort -integer $columns]
set column_count [llength $columns]
if {$column_count == 0} {
  error "no array column registers found"
}
set expected [dict create act_q 128 wgt_shadow_q 128 wgt_active_q 128 prod_q 256 ring_q 448]
foreach column $columns {
  dict for {register count} $expected {
    set key [list $column $register]
    set found [expr {[dict exists $registers $key] ? [llength [dict get $registers $key]] : 0}]
    if {$found != $count} {
      error "column $column: $found $register cells, $count expected"
    }
  }
}
set found [expr {[dict exists $registers {gather unfold_q}] ? [llength [dict get $registers {gather unfold_q}]] : 0}]
if {$found != 128} {
  error "$found unfold_q cells, 128 expected"
}

# Rows, taps and bands
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_count [expr {round($fp_height * $dbu) / $row_height}]
set core_y [[$block getCoreArea] yMin]

set row_pieces [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_pieces [expr {([$box yMin] - $core_y) / $row_height}] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taps [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    set box [$inst getBBox]
    dict lappend taps [expr {([$box yMin] - $core_y) / $row_height}] [list [$box xMin] [$box xMax]]
  }
}

# Array row r is a band of rows at the same height in every column block, least significant bit
# at the bottom. The bands sit above a strip of rows that the sequencer, parameter input and APB
# take at the south edge of the array.
set south_rows [expr {round($slice_south_margin * $dbu) / $row_height}]
set band_rows [expr {($row_count - $south_rows) / $array_rows}]
if {$band_rows < 16} {
  set band_rows [expr {$row_count / $array_rows}]
  set south_rows [expr {$row_count - $band_rows * $array_rows}]
}
if {$band_rows < 16} {
  error "$row_count rows give bands of $band_rows rows; prod_q needs 16"
}

# The ring spans the whole array height, two of its 32 bits to a band
proc bit_row {register element bit} {
  global south_rows band_rows
  if {$register eq "ring_q"} {
    return [expr {$south_rows + ($bit / 2) * $band_rows + ($bit % 2) * ($band_rows / 2)}]
  }
  return [expr {$south_rows + $element * $band_rows + $bit}]
}

# A column of cells fits at x when every row it uses has a row piece under it and no tap in it
proc column_fits {x width rows} {
  global row_pieces taps site_width
  foreach row $rows {
    set inside 0
    foreach piece [dict get $row_pieces $row] {
      lassign $piece x0 x1
      if {$x >= $x0 && $x + $width <= $x1} {
        set inside 1
      }
    }
    if {!$inside} {
      return 0
    }
    if {[dict exists $taps $row]} {
      foreach tap [dict get $taps $row] {
        lassign $tap x0 x1
        if {$x < $x1 + $site_width && $x + $width > $x0 - $site_width} {
          return 0
        }
      }
    }
  }
  return 1
}

# Places one operator column at the first free x from x_start on; returns the x after it
set slots {}
set column_report {}
proc place_column {cells register label x_start x_limit} {
  global site_width slots column_report dbu column_gap
  set width 0
  set rows {}
  foreach cell $cells {
    lassign $cell inst element bit
    set width [expr {max($width, [[$inst getMaster] getWidth])}]
    lappend rows [bit_row $register $element $bit]
  }
  set x [expr {int(ceil(double($x_start) / $site_width)) * $site_width}]
  while {![column_fits $x $width $rows]} {
    incr x $site_width
    if {$x + $width > $x_limit} {
      error "no room for the $register column from [expr {$x_start / double($dbu)}] um"
    }
  }
  foreach cell $cells {
    lassign $cell inst element bit
    place_cell $inst $x [bit_row $register $element $bit]
  }
  lappend column_report [format "%-24s x %9.3f um, %3d cells" $label [expr {$x / double($dbu)}] [llength $cells]]
  return [expr {$x + $width + $column_gap}]
}

proc place_cell {inst x row} {
  global row_pieces row_height slots core_y
  set orient [lindex [lindex [dict get $row_pieces $row] 0] 2]
  set y [expr {$core_y + $row * $row_height}]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend slots [list [$inst getName] $x $y $orient [[$inst getMaster] getName]]
}

proc cells_of {key {element {}}} {
  global registers
  set cells {}
  foreach cell [dict get $registers $key] {
    if {$element eq "" || [lindex $cell 1] == $element} {
      lappend cells $cell
    }
  }
  return $cells
}

# Array column blocks, west to east
lassign [dict get $fp_regions array] array_x0 array_y0 array_x1 array_y1
set block_width [expr {round(($array_x1 - $array_x0) * $dbu) / $column_count}]
set margin [expr {round($slice_block_margin * $dbu)}]
set column_gap [expr {round($slice_column_gap * $dbu)}]
# The ring is folded so that every step of its rotation, 13 back to 0 included, spans at most two columns
set ring_order {0 13 1 12 2 11 3 10 4 9 5 8 6 7}
foreach column $columns {
  set x0 [expr {round($array_x0 * $dbu) + $column * $block_width}]
  set x1 [expr {$x0 + $block_width}]
  set x [expr {$x0 + $margin}]
  foreach register {act_q wgt_shadow_q wgt_active_q} {
    set x [place_column [cells_of [list $column $register]] $register "column $column $register" $x $x1]
  }
  set ring_cell_width 0
  foreach cell [cells_of [list $column ring_q]] {
    set ring_cell_width [expr {max($ring_cell_width, [[[lindex $cell 0] getMaster] getWidth])}]
  }
  # The ring fills the east end of the block, with room for the taps that push its columns east
  set ring_start [expr {$x1 - $margin - $ring_entries * ($ring_cell_width + $column_gap) - 10 * $site_width}]
  set product_x [expr {min($x0 + round($slice_product_share * $block_width), $ring_start - 2 * $ring_cell_width)}]
  set x [place_column [cells_of [list $column prod_q]] prod_q "column $column prod_q" [expr {max($x, $product_x)}] \
    $ring_start]
  set x [expr {max($x, $ring_start)}]
  foreach entry $ring_order {
    set x [place_column [cells_of [list $column ring_q] $entry] ring_q "column $column ring_q\[$entry\]" $x $x1]
  }
}

# Unfold register in the gather region
lassign [dict get $fp_regions gather] gather_x0 gather_y0 gather_x1 gather_y1
place_column [cells_of {gather unfold_q}] unfold_q "gather unfold_q" [expr {round($gather_x0 * $dbu) + $margin}] \
  [expr {round($gather_x1 * $dbu)}]

# Slots for the check on the routed database
set out [open $build_dir/slices.tsv w]
puts $out "# instance\tx_um\ty_um\torient\tmaster"
foreach slot $slots {
  lassign $slot name x y orient master
  puts $out [join [list $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orient $master] "\t"]
}
close $out

set out [open $build_dir/reports/3_1_slices.rpt w]
puts $out "columns $column_count, block width [expr {$block_width / double($dbu)}] um"
puts $out "bands of $band_rows rows above $south_rows rows at the south edge"
puts $out "slice cells placed: [llength $slots]"
puts $out ""
puts $out [join $column_report "\n"]
close $out

write_db $build_dir/3_1_slices.odb
write_def $build_dir/3_1_slices.def
