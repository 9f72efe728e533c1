# lmm_tile_150 clock tree

# scan_en's tree
# Timing-driven placement leaves scan_en behind chains of inverter pairs,
# since case analysis holds it in the flow's modes. In release 1.4's first
# layout the chain to the operand gates took 5.5 ns inside the tile, and
# the switch of scan_en missed the gates by 1.94 ns in the shift mode at
# the slow corner. A tree built by location takes its place.
source flow/grade_150/scan_enable.tcl
build_scan_enable_tree {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_buf_16}

# Tree from the clock pin in the middle of the west edge
# Leaves drive at most 8 pins, the kit's fanout limit, and the skew bound
# keeps the builder from spending skew on timing, so that the tile's
# registers stay within the 2.0 ns of insertion that the tile is given.
set_wire_rc -clock -layer Metal4
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_size 8 -max_skew 0.15
