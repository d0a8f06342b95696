# tree wires
# the budget was set with the tree on M5 and M6 and large buffers, so it is estimated there
set_wire_rc -clock -layer M5

# tree
# the clock pin is at the middle of the south edge, so the tree spreads from there over the whole block
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 30 -balance_levels
