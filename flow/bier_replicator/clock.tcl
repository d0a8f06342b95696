# tree wires
set_wire_rc -clock -layer M5

# tree
# the partitions' clock pins and the top flops share one balanced tree from the south pin
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels
