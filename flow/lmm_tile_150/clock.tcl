# lmm_tile_150 clock tree

# Tree from the clock pin in the middle of the west edge
# Leaves drive at most 8 pins, the kit's fanout limit, and the skew bound
# keeps the builder from spending skew on timing, so that the tile's
# registers stay within the 2.0 ns of insertion that the tile is given.
set_wire_rc -clock -layer Metal4
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_size 8 -max_skew 0.15
