# cells
set_dont_use $::env(DONT_USE_CELLS)
set tap_cell TAPCELL_ASAP7_75t_R

# floorplan
set utilization 0.52
set macro_halo 0.0
set core_rows 230
set tap_distance 25
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5}

# placement
set place_density 0.62

# scan
set scan_chains 4
set scan_exclude {}
set scan_buffer BUFx2_ASAP7_75t_R

# routing
set signal_layers M2-M6
set clock_layers M4-M6
set layer_adjustment 0.25

# clock wires
# the platform prices clock wires at 51 ohm/um, while the tree runs on M5 and M6 at about 19
set_wire_rc -clock -layer M5

# repair after global routing
# the base keeps 50 ps of setup in hand at 1.30 ns, which the rounds at 1.25 ns spend. The hold
# margin is derived in the specification, section Timing budgets.
set setup_margin 50
set hold_margin 4
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# slew and load limits keep 15% in hand for what routing adds to the global routes
set slew_margin 15
set port_buffer BUFx4_ASAP7_75t_R
set port_reach 20.0
