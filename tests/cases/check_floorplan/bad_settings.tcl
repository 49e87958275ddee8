# Layout settings with signals allowed on M9, which the floorplan check must refuse
source flow/settings.tcl
set route_signal_max M9
