set "::so::activity(clk)" {2e+09 0.5}
set "::so::activity(en)" {1e+08 0.25}
set "::so::activity(u_array.g_col\[0\].u_column.ring_q\[0\]\$_DFFE_PP_.CLK)" {5e+08 0.125}
set "::so::activity(u_array.g_col\[0\].u_column.ring_q\[0\]\$_DFFE_PP_.QN)" {1e+08 0.5}
set "::so::activity(u_norm.l2_low_q\[0\]\$_DFF_P_.CLK)" {2e+09 0.5}
set "::so::activity(u_norm.l2_low_q\[0\]\$_DFF_P_.QN)" {1e+06}
set "::so::activity(u_drain.z_q\[0\]\$_DFF_P_.CLK)" {2e+09 0.5}
set "::so::activity(u_drain.z_q\[0\]\$_DFF_P_.QN)" {5e+08 0.5}
set "::so::activity(u_drain.u_sram.u_macro.clk)" {2e+09 0.5}
set "::so::activity(u_drain.u_sram.u_macro.ce_in)" {1e+08 0.25}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
