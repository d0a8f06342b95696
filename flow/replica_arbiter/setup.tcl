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
