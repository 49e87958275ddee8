# gatesyn script for tpe. tools.mk passes the settings in the environment.

set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir/reports
set_thread_count $::env(THREADS)

# Libraries: SS corner, standard cells first (they set ps and fF), macros last
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)

# The clock gate that gating may infer is freed from the ICG* ban
set clock_gate $::env(CLOCK_GATE_CELL)
unset_dont_use $clock_gate

# Registers keep their names and polarity for the RTL and equivalence checks
set_reset_inputs {rst_n presetn}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_clock_gating -cells $clock_gate

# Defines of the part (the 1200 MHz grade's pipeline stages), none for the part of record
set define_options {}
if {[info exists ::env(RTL_DEFINES)]} {
    foreach define $::env(RTL_DEFINES) {
        lappend define_options -define $define
    }
}
read_rtl -top $::env(DESIGN) {*}$define_options $::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(FUNC_SDC)

set effort_options {}
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
    set effort_options [list -effort $::env(SYNTH_EFFORT)]
}
synthesize {*}$effort_options -stages $out_dir/synth_hints
write_hints $out_dir/synth_hints

# Reports and netlist
report_results > $out_dir/reports/synth_results.rpt
report_cell_usage > $out_dir/reports/synth_cells.rpt
report_design_area > $out_dir/reports/synth_area.rpt
report_estimate -path_count 4 > $out_dir/reports/synth_estimate.rpt
report_checks -path_count 10 -digits 1 > $out_dir/reports/synth_checks.rpt
report_check_types > $out_dir/reports/synth_electrical.rpt
write_register_record $out_dir/synth_registers.tsv
write_netlist $out_dir/1_synth.v
