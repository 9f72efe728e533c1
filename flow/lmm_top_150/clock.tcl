# lmm_top_150 clock tree

# scan_en's tree
# Case analysis holds scan_en in the flow's modes, so no path of it is
# timed while the layout is made, and placement and repair left it behind
# chains of up to 45 small buffers: in R15 its switch reached the tiles'
# clock gates 2.9 ns late in the shift mode at the slow corner. Release
# 1.3.1 removed the buffers alone and built a tree in their place; the
# inverter pairs that timing-driven placement had added stayed, and in
# release 1.4's first layout they made the top's part of the switch 6.8 ns
# long. The tree now replaces buffers and inverters alike.
source flow/grade_150/scan_enable.tcl
build_scan_enable_tree {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_buf_16 sg13g2_buf_16}

# Trees from clk and pclk on the north edge
# The core tree runs down the feeder column to the SRAM channels, the census
# band, each tile's clock pin and the east band, within 2.5 ns to the tile
# pins. Leaves drive at most 8 pins, the kit's fanout limit.
set_wire_rc -clock -layer Metal5
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_size 8 -max_skew 0.2
