Tile port budgets from the routed top
=====================================

The tile is closed alone against input and output delays that give each side
of a port its own estimate plus half of what is left of the 7.29 ns cycle
(the tile's constraints, port budgets). Three of the first estimates did not
describe the top as it is laid out, and were derived again from the measured
top (run F7 in the run table: routed top, clocks propagated, parasitics
extracted, slow corner).

What was wrong
--------------

* Cost outputs. The estimate counted a 95 um wire to one register. In the
  top, the minimum unit loads the costs of all four tiles together into one
  row of 55 registers, enabled by tile 0's ``cost_valid`` through the stall
  gate, and that row stands in the middle of the stack (see the run record on
  the top placement). The outside is the wire to the middle, the gate and
  an enable tree: 2.35 ns by estimate, 2.90 ns measured.
* Scan ports in the functional mode. The estimate took them as map and patch
  inputs. Each tile chain runs straight from and to a top scan port on the
  north edge, which carries the top's own 3.0 ns port budget, 1.5 mm to
  1.7 mm from tile 0, and the top's port registers are clocked about 0.5 ns
  before the tile's registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Old budget (ns)
     - Outside, F7 (ns)
     - New budget (ns)
     - Outside margin (ns)
     - Top slack through the pin, F7 (ns)
   * - cost outputs
     - 3.6
     - 2.90
     - 4.5
     - 1.60
     - 3.69
   * - ``scan_in``
     - 3.9
     - 4.90
     - 5.4
     - 0.50
     - 1.49
   * - ``scan_out``
     - 3.6
     - 5.03
     - 6.0
     - 0.97
     - 1.74
   * - ``rst_n``
     - 3.5
     - 0.93
     - 3.5 (kept)
     - 2.57
     - 3.57
   * - ``stall``
     - 2.8
     - 0.80
     - 2.8 (kept)
     - 2.00
     - 3.29
   * - ``map_code``, ``patch_code``
     - 3.9
     - 2.32
     - 3.9 (kept)
     - 1.58
     - 4.04

The last column is the top's setup slack on the worst path through each group
of pins, timed with the tile's slow view, so it is the margin of the sum of
both sides. Inside the tile, its own sign-off run at the new budgets met
setup with +0.69 ns at the slow corner and hold with +0.12 ns at the fast
corner (run T4).

Where the derivation is written
-------------------------------

The constraints of the tile carry the new derivation, and signoff/lmm_tile.toml
the same budgets. The specification's floorplan section does not give the
budgets yet.

Not checked: flat timing of both levels together (the project's own check
reads sign-off's parasitics after a whole run), and these sums at the fast
corner.
