# lmm_top_150 clock tree

# Trees from clk and pclk on the north edge
# The core tree runs down the feeder column to the SRAM channels, the census
# band, each tile's clock pin and the east band, within 2.5 ns to the tile
# pins. Leaves drive at most 8 pins, the kit's fanout limit.
set_wire_rc -clock -layer Metal5
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_size 8 -max_skew 0.2
