# cells
set_dont_use $::env(DONT_USE_CELLS)
set tap_cell TAPCELL_ASAP7_75t_R

# floorplan
set utilization 0.53
set macro_halo 2.0
set port_rows_height 3.6
set tap_distance 25

# placement
set place_density 0.62

# scan
set scan_chains 4
set scan_exclude {u_reset_sync*}
set scan_buffer BUFx2_ASAP7_75t_R

# routing
set signal_layers M2-M6
set clock_layers M4-M6
