Engine count from the tile's first synthesis
============================================

The tile was synthesized at the planned 32 engines and then at 26, 27 and 28,
each with the flow's synthesis script (``make synth-lmm_tile`` settings, slow
corner, every register kept) on a copy of the RTL whose ``ENGINES`` default
was changed. The counts include buffers and ties, and the areas are before the
scan swap.

.. list-table::
   :header-rows: 1

   * - E
     - Cells
     - Flops
     - Cell area (um2)
     - Synthesis slack estimate (ns)
   * - 26
     - 15,718
     - 3,269
     - 284,328
     - +1.46
   * - 27
     - 16,176
     - 3,325
     - 291,267
     - -0.09
   * - 28
     - 16,711
     - 3,381
     - 298,059
     - +1.47
   * - 32
     - 18,673
     - 3,702
     - 330,804
     - +0.28

At 32 engines the tile was 17% over the 16,000 cells of the plan. Each
engine costs about 490 cells: its popcount tree and cost, and two codes of
each window. E = 27 lies nearest 16,000 (176 cells over) and was chosen. It
gives a 27x24 search and 1,056 cycles a patch, inside the 1,300 of the rate.

The synthesis slack estimates differ by more than the logic does, because the
synthesis tool gives spare time back as area. The placed tile at E = 27 had
+1.70 ns of setup slack at the slow corner, so the estimate of -0.09 ns is not
a timing problem.

Not run: the plan's estimate of the top (13,000 cells) was not compared in the
same way, since E changes the top only in the minimum unit's stored row.
