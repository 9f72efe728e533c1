Clock trees and hold at both levels
===================================

The plan gives the core clock 2.5 ns from the top's pin to each tile's clock
pin and 2.0 ns inside the tile, within 5.1 ns to every flop and SRAM at the
slow corner. The tile's tree is built from its clock pin in the middle of
the west edge, with leaves of at most 8 pins (the kit's fanout limit) and a
skew bound of 0.15 ns. The top's tree is built after the tile's, from the
tile's timing views, which carry the tile's own insertion, so the builder
balances each tile's registers, not its pin, against the top's registers.

Trees
-----

.. list-table::
   :header-rows: 1

   * - Level (run)
     - Sinks
     - Clock buffers
     - Insertion at the slow corner (ns)
     - Skew between registers (ns)
   * - ``lmm_tile`` (T4)
     - 3,325
     - 618
     - 1.30 to 1.37 by the tree builder; mean 1.28 by sign-off
     - 0.066 by the tree builder, 0.085 by sign-off
   * - ``lmm_top``, ``clk`` (F7)
     - 6,035 (10 SRAMs and 4 tile pins among them)
     - 1,099
     - 0.75 to 1.96 to its own registers; 0.61 to 0.64 to the tile pins
     - 0.24 by the tree builder
   * - ``lmm_top``, ``pclk`` (F7)
     - 207
     - 31
     - 0.40
     - 0.005

The spread of 0.75 to 1.96 ns at the top counts the clock gates, which the
tree reaches about 1 ns before the registers behind them. A tile's registers
see 0.61 to 0.64 ns at the top and 1.30 to 1.37 ns inside, 1.91 to 2.01 ns in
all, so every flop and SRAM lies within 2.01 ns of the clock pin, against
the 5.1 ns cap; the top's part is within 2.5 ns and the tile's within 2.0 ns.

Hold
----

Hold is repaired after the tree at both corners in one session, keeping
0.1 ns in hand, and again on the global routes.

Run F1 repaired hold after the tree only, and its global routes left a worst
hold slack of -0.128 ns by the flow's estimate. Its final report also showed
84 SRAM inputs missing hold at the slow corner, by up to 0.293 ns:

.. code-block:: none

   Endpoint: u_feeder.u_map_bank6.u_macro  (A_DIN[29])   Corner: slow
     u_feeder.g_pair[3].wdata[29]/CLK      1.250
     ... 4 x sg13g2_buf_1                  1.898 data arrival time
     u_feeder.u_map_bank6.u_macro/A_CLK    1.138
     library hold time                     1.054
                                          -0.293 slack (VIOLATED)

That report is not a measure of the routed layout. The final stage then
extracted the parasitics without handing them to the timer, which timed the
design without wires; the final and views stages now extract for timing, and
F1's extracted hold was not measured. The SRAM's hold time at the slow
corner is 1.05 ns, so its inputs have the least hold in hand.

The routing stage now repairs setup and hold on the global routes and routes
the repair incrementally. To size that repair, the last layout was routed
once more without it (F6b): the SRAM inputs' worst hold went from +0.100 ns
after the tree (placement wires, fast corner) to +0.058 ns once routed and
extracted, so the routed wires take about 0.04 ns there, and no endpoint
missed. F6 gave the SRAMs' clock pins 0.35 ns of hold uncertainty in that
repair, which took 969 hold buffers; F7 gives them 0.15 ns, 0.1 ns over the
constraints' 0.05 ns, and takes 476.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst hold at the SRAM inputs, fast (ns)
     - Worst hold at the SRAM inputs, slow (ns)
     - Hold misses after extraction
   * - F6b, no repair on the global routes
     - +0.058
     - +0.096
     - 0
   * - F6, SRAM clock pins at 0.35 ns
     - +0.328
     - +0.705
     - 0
   * - F7, SRAM clock pins at 0.15 ns
     - +0.134
     - +0.256
     - 0

These figures come from the flow's own timing of the final database at each
corner with extracted parasitics. Sign-off, with its own extraction, gave F7
a worst hold slack of +0.066 ns at the fast corner and +0.070 ns at the slow
one, and the tile (T4) +0.118 ns and +0.233 ns; the run record on sign-off
has the table.

Scan enable
-----------

``scan_en`` and ``test_mode`` are held by case analysis in both modes, and
repair leaves such nets alone unless told. The placement stage repairs them
with the other nets, through a hook of the tool layer. In the tile,
``scan_en`` reaches its 3,366 pins through a tree of 17 levels, 8 loads a
buffer at most, and sign-off's fanout, slew and capacitance checks pass at
both levels.

Not checked: clock slew by the project's own measure, which the
requirements ask for only where the constraints limit it; they do not.
