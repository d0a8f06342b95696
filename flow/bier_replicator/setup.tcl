# cells
set_dont_use $::env(DONT_USE_CELLS)
set tap_cell TAPCELL_ASAP7_75t_R

# floorplan
# the outline is fixed; the partitions are placed in it by query
set die_area {0 0 504.036 255.15}
set core_area {1.08 1.08 502.956 254.07}
# the outline is fixed, so this is the share that the top logic is expected to take of the rows
set utilization 0.10
set macro_halo 1.08
set tap_distance 25
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5}

# placement
set place_density 0.60

# scan
# the synchronizer's flops stay plain, so no chain ends on its first stage
set scan_chains 4
set scan_exclude {u_reset_sync*}

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# power
# the platform gives M8 and M9 no resistance, which stops the drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
