# Scan swap: every DFFHQNx* becomes its SDFHx* twin, with SE on scan_en and SI held until stitching

source [expr {[info exists ::env(PNR_SETTINGS)] ? $::env(PNR_SETTINGS) : "flow/settings.tcl"}]
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_db $build_dir/2_2_pdn.odb
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no cell $name"
  }
  return $master
}

# The twin keeps the flop's name, so later steps still find registers by their RTL names.
# SI sits on the flop's own QN net until the chains are stitched by location.
set swapped 0
set others {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $master_name -> drive suffix]} {
    if {[regexp {^(DFF|ASYNC_DFF|DHL|DLL|SDFL)} $master_name]} {
      lappend others "[$inst getName] $master_name"
    }
    continue
  }
  set twin [find_master SDFHx${drive}_$suffix]
  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set scan_inst [odb::dbInst_create $block $twin "${name}_scan_swap"]
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  foreach pin {D CLK QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}

# Clock gates that synthesis inferred have their test enable tied low; every gate takes scan_en
set rewired 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if {$net eq $scan_enable} {
    continue
  }
  if {$net ne "NULL"} {
    set tied 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {!$tied} {
      error "clock gate [$inst getName] has its test enable on [$net getName], neither scan_en nor a tie"
    }
    $enable disconnect
  }
  $enable connect $scan_enable
  incr rewired
}

# Tie cells left with nothing to drive go
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set output [lindex [$inst getITerms] [lsearch -exact [lmap iterm [$inst getITerms] {$iterm isOutputSignal}] 1]]
  set net [$output getNet]
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

puts "scan swap: $swapped flops swapped to SDFH, $rewired clock gates moved onto scan_en"
if {[llength $others] > 0} {
  error "sequential cells without a scan twin: [lrange $others 0 9]"
}
if {$swapped == 0} {
  error "no DFFHQNx* flop found"
}

global_connect

write_db $build_dir/2_3_scan.odb
write_def $build_dir/2_3_scan.def
