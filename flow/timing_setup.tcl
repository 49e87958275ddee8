# Libraries, functional constraints and wire values for the stages that time the design

foreach lib $placement_libs {
  read_liberty $lib
}
read_sdc $::env(FUNC_SDC)
source $platform_dir/setRC.tcl
# The platform gives M8 and M9 no resistance, which stops the power analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use $dont_use_cells
