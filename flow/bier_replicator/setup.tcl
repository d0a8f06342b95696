# cells
set_dont_use $::env(DONT_USE_CELLS)
set tap_cell TAPCELL_ASAP7_75t_R

# floorplan
# the outline follows from the partitions' abstracts and the channels between them. The engine
# channel may come out a track or two narrower once the engines are put on the tracks. The arbiter
# channels are two halos and six rows wide, for the buffers that the repairs put on the straight
# wires between the arbiter and the engines; with no rows there, they put them west of the arbiter
# and led the wires back along the channels.
set core_margin 1.08
set engine_channel 11.5
set arbiter_channel 3.78
# the lane and scan outputs get their port buffers in rows between the arbiter and the east edge,
# a halo and some 3 um of cells wide; without them the buffers went west of the arbiter
set port_strip 4.32
# the southern engines are mirrored about x to face the band
set macro_orientations {fwd_engine {R0 MX} replica_arbiter {R0}}
# the outline follows from the partitions, so this is only the share of the free rows that the top
# logic is expected to take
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
set scan_buffer BUFx2_ASAP7_75t_R

# routing
set signal_layers M2-M7
set clock_layers M4-M7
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

# power
# the platform gives M8 and M9 no resistance, which stops the drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
