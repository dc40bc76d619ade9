# ft_node_compact: the node's settings with the derivative's outline and
# floorplan (Floorplan of the fat-tree switch node, section Compact derivative)
set level ft_node_compact

# floorplan: 2:1 at 60% of the patched netlist's cells and macros, 374 rows
set die_width 206.280
set die_height 103.140
set die_area_bound 21300
set core_utilization 0.60
set max_start_utilization 0.62
set max_placed_utilization 0.75

# one macro row along the north edge of the core, all macros upright, so
# that every read data pin faces the logic below the row; 66.96 um is the
# highest row whose pins meet the M4 tracks
set macro_row_bottom 66.96
set macro_row_edge north
set macro_channel 10.8
set parent_macro_flip 0

# link pins on M5 at three tracks, within the core's quarters and halves
set child_pin_spans {{1.08 52.11} {52.11 103.14} {103.14 154.17} {154.17 205.2}}
set parent_pin_spans {{63.9 103.14} {103.14 142.38}}

# placement, clear of the cells' fill of 0.70 of the free area
set place_density 0.76
