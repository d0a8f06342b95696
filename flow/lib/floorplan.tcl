source [file dirname [info script]]/flow.tcl

read_libraries
read_verilog $build/1_synth.v
link_design $level
read_constraints $::env(SDC_FILE)
source $level_dir/setup.tcl

# die, macros and pins
source $level_dir/floorplan.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# taps
# rows are cut around each macro by its halo, which also keeps cells off the macro pins
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# power grid
source $level_dir/pdn.tcl
pdngen

run_hook POST_FLOORPLAN_TCL
save_stage 2_1_floorplan
