# Scan chains stitched by location after global placement, then port buffers and repairs

source [expr {[info exists ::env(PNR_SETTINGS)] ? $::env(PNR_SETTINGS) : "flow/settings.tcl"}]
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_db $build_dir/3_2_place_gp.odb
source flow/timing_setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set clock_chains 8
set band_height [expr {round($scan_band_height * $dbu)}]

# Driver of a net: {inst pin}, or {port name} for a net of a port
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  return {}
}

# Follows a net back through buffers, inverters and clock gates to a port or to another cell
proc trace_back {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "" || [lindex $driver 0] eq "port"} {
      return $driver
    }
    set inst [lindex $driver 0]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return $driver
    }
  }
  error "net [$net getName] traces back through more than 64 cells"
}

# Scan flops by clock domain
set domain_of [dict create]
set flops [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [trace_back [[$inst findITerm CLK] getNet]]
  if {[lindex $source 0] ne "port" || [lindex $source 1] ni {clk pclk}} {
    error "flop [$inst getName] is clocked by neither clk nor pclk ($source)"
  }
  dict lappend flops [lindex $source 1] $inst
  dict set domain_of [$inst getName] [lindex $source 1]
}

# A synchroniser's first stage never ends a chain. It is known by its name, and any flop whose data
# comes straight from a port or from a flop of the other domain is taken as one too.
proc first_stage {inst} {
  global domain_of scan_sync_first_stage
  if {[regexp $scan_sync_first_stage [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set source [trace_back $net]
  if {[lindex $source 0] eq "port"} {
    return 1
  }
  set driver [lindex $source 0]
  set name [$driver getName]
  return [expr {[dict exists $domain_of $name]
                && [dict get $domain_of $name] ne [dict get $domain_of [$inst getName]]}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine order over bands of band_height: west to east in even bands, back in odd ones.
# Tcl sorts stably, so sorting by band after sorting along the band keeps both orders.
proc serpentine {insts north} {
  global band_height
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set band [expr {$y / $band_height}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  if {!$north} {
    set keyed [lreverse $keyed]
  }
  return [lmap item $keyed {lindex $item 2}]
}

proc by_x {insts} {
  set keyed [lmap inst $insts {list [lindex [centre $inst] 0] $inst}]
  return [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
}

# The last flop of a chain is moved back if it is a first stage
proc safe_end {chain} {
  for {set i [expr {[llength $chain] - 1}]} {$i >= 0} {incr i -1} {
    if {![first_stage [lindex $chain $i]]} {
      set last [lindex $chain $i]
      return [concat [lreplace $chain $i $i] [list $last]]
    }
  }
  error "every flop of a chain is a synchroniser's first stage"
}

# Chains 0 to 7 take eight stripes of clk flops, equal in count, from west to east. Each runs north
# through the west half of its stripe and back south through the east half, so that both of its
# ends lie near the scan pins. Chain 8 holds the pclk flops.
set chains {}
set clock_flops [by_x [dict get $flops clk]]
set count [llength $clock_flops]
for {set k 0} {$k < $clock_chains} {incr k} {
  set stripe [lrange $clock_flops [expr {$k * $count / $clock_chains}] [expr {($k + 1) * $count / $clock_chains - 1}]]
  set half [expr {[llength $stripe] / 2}]
  set chain [concat [serpentine [lrange $stripe 0 [expr {$half - 1}]] 1] \
    [serpentine [lrange $stripe $half end] 0]]
  lappend chains [safe_end $chain]
}
set pclk_flops [by_x [dict get $flops pclk]]
if {[llength $pclk_flops] == 0} {
  error "no pclk flops for chain 8"
}
lappend chains [safe_end [serpentine $pclk_flops 1]]

# A net on an unused QN, so that every flop can feed the next
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# Stitching: scan_in[k] to the first SI, each QN to the next SI, the last QN to scan_out[k]
set out [open $build_dir/scan_chains.tsv w]
puts $out "# chain\tposition\tinstance\tdomain"
for {set k 0} {$k < [llength $chains]} {incr k} {
  set chain [lindex $chains $k]
  set scan_in [$block findBTerm "scan_in\[$k\]"]
  set scan_out [$block findBTerm "scan_out\[$k\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "no scan_in\[$k\] or scan_out\[$k\] port"
  }
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_$k"]
    $scan_in connect $in_net
  }
  set previous $in_net
  set position 0
  foreach inst $chain {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $inst]
    puts $out [join [list $k $position [$inst getName] [dict get $domain_of [$inst getName]]] "\t"]
    incr position
  }

  # The RTL ties scan_out low, and synthesis may put a buffer behind the tie cell. Both go once the
  # port leaves them: a buffer left behind keeps the port's net name and reads as a second driver.
  set old_net [$scan_out getNet]
  $scan_out disconnect
  while {$old_net ne "NULL"} {
    set driver [net_driver $old_net]
    set next "NULL"
    if {[llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0 && $driver ne ""
        && [regexp {^(TIE|BUF)} [[[lindex $driver 0] getMaster] getName]]} {
      set input [[lindex $driver 0] findITerm A]
      if {$input ne "NULL"} {
        set next [$input getNet]
      }
      odb::dbInst_destroy [lindex $driver 0]
    }
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
    set old_net $next
  }
  $scan_out connect $previous
  puts "chain $k: [llength $chain] flops, [dict get $domain_of [[lindex $chain 0] getName]] domain"
}
close $out

# A buffer at every switching port, then the repairs. The functional constraints hold scan_en low,
# and a net held by case analysis keeps all its loads, so the case is lifted for the repair to give
# scan_en its buffer tree.
estimate_parasitics -placement
buffer_ports

# Port nets kept from the repairs
# At 833.3 ps a later setup repair tied logic straight to pix_tvalid, past its port buffer, which
# sign-off fails. The nets between the data ports and their buffers are therefore kept as they are.
foreach port [get_ports {pix_* prm_* tok_* apb_*}] {
  set_dont_touch [get_nets -of_objects $port]
}
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

write_db $build_dir/3_3_scan_stitch.odb
write_def $build_dir/3_3_scan_stitch.def
