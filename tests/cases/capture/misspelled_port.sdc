# Capture constraints with one port name misspelled, which the timer only warns about
source [file join [file dirname [info script]] ../../../constraints/capture.sdc]
set_input_delay -clock clk -max 4000.0 [get_ports scan_enable]
