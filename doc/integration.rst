Integration notes
=================

These notes are for you when you place ``lmm_top`` in the navigation
processor. The ports and registers are in the interface description, and the
function, floorplan and clocking in the specification.

Views
-----

``make handoff`` builds both levels from the RTL and collects the views of
each in ``build/handoff/<level>/``:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout, with the tiles and SRAMs merged into the top
     - ``<level>.gds``
   * - abstract
     - ``<level>.lef``
   * - timing models
     - ``<level>_slow.lib``, ``_typ.lib`` and ``_fast.lib``, each written
       in a session of its own from the constraints without driving cells
   * - netlist
     - ``<level>.v``
   * - parasitics of the flow's extraction
     - ``<level>.spef``
   * - constraints, both modes
     - ``<level>.sdc``

The SRAMs are the kit's ``RM_IHPSG13_1P_256x48_c2_bm_bist``, and their views
come from the kit. Their timing at the slow corner comes from the kit's
Liberty, which has all three corners.

Clocks and timing
-----------------

``clk`` must be 133 MHz or slower and ``pclk`` 50 MHz or slower, with no
phase relation between them. The block's clock tree reaches its own flops and
SRAMs, the tiles' included, 1.65 to 2.17 ns after the ``clk`` pin at the slow
corner (flat timing of the signed-off layouts, recorded in ``runs/``). The
warp engine and the navigation core expect at most 5.1 ns, so your tree to
the ``clk`` pin may take up to about 2.9 ns.

The port budgets of the constraints assume that each neighbor registers its
side of the interface: 3.0 ns for the patch stream from the adjacent warp
engine, 4.1 ns for the strip stream from the DMA, 3.8 ns for the result port
and 8 ns for APB, each counted from the mean clock arrival at the block's port
registers. ``result_ready`` is the one input that is not registered at the
boundary. It drives the result output register's load enable through one gate,
so drive it from a register.

Every clock-domain crossing inside the block is bounded by a maximum delay of
one core period and has no hold check. In your own constraints, keep ``clk``
and ``pclk`` asynchronous to each other.

Resets
------

Assert ``rst_n`` and ``presetn`` for at least 80 ns with both clocks running.
They may be asserted at any time and in any order. After ``rst_n`` the strip
error flag is set, so load a strip with a job that has ``NEW_STRIP`` set before
you trust a result. A sender that is cut by ``rst_n`` may finish its frame; the
block discards the remainder.

Software sequence
-----------------

1. After reset, read ``ID`` and ``CONFIG``. ``CONFIG`` gives the engine count
   E, from which the largest legal x0 is 41 - E.
2. Enable the ``DONE`` interrupt in ``IRQ_ENABLE`` if you want it.
3. Write a ``JOB`` with ``NEW_STRIP`` set for the first patch of a strip, and
   start the DMA on the strip. The strip is taken once that job reaches the
   head of the queue and every earlier result has been delivered to the
   result queue.
4. Write one ``JOB`` for every patch that the warp engine sends. A write that
   returns ``apb_pslverr`` was not queued: the FIFO was full, or ``rst_n`` was
   asserted. Retry it later.
5. Take the results from the result port in job order. Check the error flags
   before you use ``DX``, ``DY`` and the subpixel offsets.

Nothing in the block waits for software between jobs, so a sustained stream
needs only jobs ahead of the patches. With E = 27 the block takes 1,056 core
cycles a patch with searches back to back.

Physical integration
--------------------

The die is a 1.6:1 rectangle. The stream ports are on the west edge, the
result port on the east edge, and APB, ``irq``, scan, ``clk`` and ``rst_n`` on
the north edge. Signals use Metal1 to Metal5. The supply ``VDD`` and ``VSS``
is on TopMetal1 and TopMetal2 straps and a ring in the 20 um margin. No
TopMetal2 line of the block is wider than 5 um. The static drop of the block
is specified at 1.5% of the supply in the top and 1.5% in each tile, 3% in
all.

The GDS holds floating metal and Activ fill on the kit's filler layers
(datatype 22), which the specification's fill section describes, and the
kit's density deck passes on it. The fill keeps 2 um from the die edge and
0.42 um or more from every pin. The SPEF and the timing views leave the
fill out. Fill that you add at the chip must keep off the block's layers
inside its outline.

Scan
----

Every flop is a scan flop. There are 32 chains, which shift with ``scan_en``
and ``test_mode`` at 1 and both clocks at 50 MHz or slower. Chains 0 to 19 run
through the tiles, chains 20 to 30 hold the top's ``clk`` flops and chain 31
its ``pclk`` flops. The chains are stitched by location after placement, so
their order changes with the layout, and the netlist is the reference for an
ATPG tool.
