# Layout settings of the 1200 MHz grade: those of the 1066.7 MHz part, with the changes below

source flow/settings.tcl

# Clock tree
# Hold is fixed at its cause before any hold cell: the SRAMs are clocked ahead of their writers, and
# the port capture registers ahead of the mean arrival.
set cts_raised_sram_gates 1
set cts_raised_leaf_registers {^u_pixel_in\.write_data_q\\?\[}
set cts_raised_gate_registers {wgt_active_q|u_param_in\.skid_data_q}

# Timing repair
# The grade's goal is +25 ps of setup at SS, so repair aims a little above it
set repair_setup_margin 28.0
