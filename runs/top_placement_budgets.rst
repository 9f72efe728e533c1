Top placement against the tile's port budgets
=============================================

The flow as first committed placed the top with positive slack, but the paths
across the tile boundary did not keep to the tile's port budgets. The tile's
constraints give the outside of each port a share of the 7.29 ns cycle (the
constraints of the tile, port budgets). The top measures that share as the
arrival at a tile input pin, or the time from a tile output pin to the
capturing register, from ideal clocks at placement (runs P1 to P4 below) and
from the mean clock arrival at the tile's registers once the trees stand
(run F7 in the run table).

Runs P1 to P4 are placements of the top at the slow corner, each from the
same synthesis and tile views, with ``make place-lmm_top``.

Before
------

Run P1, the committed flow, worst paths through the tile pins:

.. code-block:: none

   u_tile0 cost_valid  slack 2.349  pin arrival 0.555  end u_min.in_cost[50]/D
   u_tile0 rst_n       slack 0.683  pin arrival 4.531
   u_tile3 rst_n       slack 1.255  pin arrival 3.981
   u_tile0 scan_out    slack 0.030  pin arrival 0.715  end scan_out[3]

The cost outputs took 4.4 ns outside the tile against 3.6 ns, and the core
reset reached the tiles at 3.6 to 4.5 ns against 3.5 ns. The scan output of
tile 0 took 3.5 ns to the top's scan port, with 0.03 ns left.

Diagnosis
---------

* The minimum unit was not held in the east band. A tenth of its registers
  stood in the 19 um channels between the tiles, 0.7 mm from their partners,
  and its input registers, which all load on tile 0's ``cost_valid`` through
  the stall gate, were spread over the whole 1.3 mm of the stack. The enable
  reached them through a chain of 8 repair buffers.
* The core reset synchronizer stood at the feeder column's north third, and
  timing repair had threaded the tiles' reset pins into chains of 20 buffers
  that served the top's 6,000 flops on the way.
* The scan ports of the tiles' chains stood on the north edge above the
  census band, up to 3.4 mm from the tiles' east edges.

Fix
---

* A region holds the east band's registers and the logic that feeds them
  alone, from the tiles' east edges to the core's. The placer keeps every
  other cell out of a region, so a region that held only the registers
  pushed their logic and every later repair buffer across the tile stack
  (run P2: -3.17 ns, on ``result_data`` through buffers at x = 1169 um).
  The regions now guide global placement only and are removed after it.
* The minimum unit's 55 input registers have their own 120 um box at the
  middle of the stack, so that every tile's costs and the enable arrive from
  at most half the stack.
* The channels between the tiles take repeaters only (15% placement
  density).
* The east band is 120 um wide in place of 70 um. Its logic is 89,700 um2,
  which filled the first 70 um (93 um with the channel) to 57% before
  repair buffers.
* The core reset synchronizer is fixed in the middle of the feeder column.
  The tiles' reset pins hang on a buffer of their own beside it, and the rest
  of the reset net on a second one, and both are kept from the repairs.
* The scan inputs of the tiles' chains stand above the feeder column and
  their scan outputs above the east band.

After
-----

.. list-table::
   :header-rows: 1

   * - Path outside the tile (ns)
     - Budget before
     - P1
     - P4 (placement)
     - F7 (routed, clocks built)
     - Budget now
   * - ``map_code``
     - 3.9
     - 0.87
     - 0.85
     - 1.18
     - 3.9
   * - ``patch_code``
     - 3.9
     - 1.59
     - 1.58
     - 2.32
     - 3.9
   * - ``stall``
     - 2.8
     - 0.48
     - 0.71
     - 0.80
     - 2.8
   * - ``rst_n``
     - 3.5
     - 4.53
     - 1.26
     - 0.93
     - 3.5
   * - cost outputs
     - 3.6
     - 4.39
     - 2.74
     - 2.90
     - 4.5
   * - ``scan_in``
     - 3.9
     - 5.40
     - 4.42
     - 4.90
     - 5.4
   * - ``scan_out``
     - 3.6
     - 6.55
     - 4.39
     - 5.03
     - 6.0

Figures are the worst of the four tiles. The scan figures of P1 come from P3,
the last run before the scan ports moved, since P1 was not measured for
them; the scan outputs count the top's 3.0 ns port budget. At P1 and P4 the
outputs include the capturing register's setup time. At F7 they are counted from the mean
clock arrival at the tile's registers (1.89 to 1.92 ns, the tile pin's
arrival plus the tile's own mean insertion of 1.28 ns at the slow corner),
with the top's clocks propagated and its parasitics extracted. The
re-derived budgets are in the run record on the tile's port budgets.

Not checked here: the fast corner, where these paths have more room, and the
shift mode, whose ports have 8.0 ns at a 20 ns period.
