Sharpness ECO of the top
========================

Release 1.2 adds ``SHARPNESS`` to bits 15:8 of the result word as a
functional ECO of release 1.1's routed top. This record covers the patch
stage's first run on the build of release 1.1's layouts (those of run R11),
and sign-off's and the project's checks of the ECO top that it made. The
figures of the release runs are in ``runs/signoff.rst``.

How the patch is made
---------------------

``make lmm_top_eco`` copies ``rtl/``, ``tb/`` and ``model/`` into the build
folder, applies ``eco/rtl.patch``, ``eco/model.patch`` and ``eco/tb.patch``
and generates the cases again with the patched model. The patched RTL is
synthesized with the top's own settings. ``flow/lmm_top_eco/patch.py`` then
reads both syntheses and evaluates the cone of every register input, macro
input and output port on the same random values of the registers, macros
and ports that the cones read (1,024 values each). A cone whose values
differ has changed. The patch is the patched synthesis's cones of those
inputs, down to registers and ports, copied with new names. The final
equivalence checks, sign-off's ``equiv`` and ``rtl`` and ``make
equiv-final``, prove the result, so a change that the random values missed
would fail there.

``flow/stages/patch.tcl`` applies the patch to release 1.1's routed
database (``lmm_top/eco.odb``). It finds each register by name, adds the new
cells and nets, moves the changed registers' D pins onto them and removes
the cells that nothing reads any more. The new cells start at the mean
place of the cells that they connect, and the detailed placer legalizes
them with every start cell locked. Fillers make room and come back after.
The wires of the touched nets are removed, and the global and detailed
routers route them again incrementally, followed by the antenna check.

First attempt
-------------

The first RTL patch added the two 14-bit curvatures, took the smaller and
saturated it. Synthesis mapped the adders as ripple chains, since the
released top misses its clock at synthesis (-1.35 ns, elsewhere) and the
synthesis tool relaxes the whole clock then. After the patch, the router's
timing of the final stage read -0.104 ns at slow on
``u_fit.minus_y[0]`` to ``u_result_queue.hold_data[13]``, 6.9 ns of logic in
the new cells. The patch now adds only the low bytes and saturates each
axis from its carry and high bits, before taking the smaller, which gives
the same value, since saturation keeps the order. This version's run
follows.

Patch
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Detail
   * - Changed inputs
     - 16 of 21,699
     - D of ``u_result_queue.hold_data[15:8]`` and
       ``u_result_queue.result_data[15:8]``
   * - Cells added
     - 179
     - 51 o21ai, 31 nand2, 24 inv, 13 a21oi, 13 a22oi, 12 xnor2, 8 buf_2,
       6 or2, 4 nor2, 3 or4, 2 each of nand2b, nor3, nor4 and xor2, and 1
       each of a21o, a221oi, and2, buf_1, nand4 and nor2b
   * - Cells removed
     - 24
     - ``_19652_`` to ``_19659_`` (and2, before ``hold_data[15:8]``) and
       ``_19381_`` to ``_19396_`` (a22oi and inverter pairs, before
       ``result_data[15:8]``), which gave the bits their constant 0
   * - Cells resized or moved
     - 0
     - Sign-off's ``frozen`` check, start cells only
   * - Nets rerouted
     - 331
     - Sign-off's figure. The patch stage removed the wires of 260 nets (the
       new ones, the nets that the patch reads and those that lost a load);
       the global router moved 71 more to clear an overflow of 20.
   * - New flops, scan changes
     - 0
     - No flop was added or removed. The 32 chains, traced from the
       netlists of release 1.1's top and the ECO top, hold the same flops in
       the same order (19,528 in all, 20 to 30 of 543 to 553 flops, 31 of
       207, 0 to 19 through the tiles).

The new cells lie between x = 1,313 and 1,369 um and y = 525 and 735 um,
beside the fit unit's neighbour-difference registers and the result queue.
The patch stage took 4 s, and the merge, fill and final stages of the ECO
top 9 minutes in all, most of it the fill.

Slack against release 1.1
-------------------------

Sign-off's figures in ns, release 1.1's top from run R12, the ECO top from a
run of the logic, layout and timing groups on this build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (R12)
     - ECO top
   * - Setup, functional, slow
     - 0.494
     - 0.455, ``u_fit.plus_x[1]`` to ``hold_data[13]``
   * - Setup, functional, fast
     - 2.525
     - 2.519
   * - Hold, functional, slow
     - 0.110
     - 0.110
   * - Hold, functional, fast
     - 0.078
     - 0.078
   * - Setup, shift, slow
     - 6.268
     - 5.180, ``scan_en`` to ``u_census_strip.chain[16][50]/SCE``
   * - Hold, shift, fast
     - 0.078
     - 0.078
   * - Cell area, um2
     - 609,337
     - 610,736
   * - Wire length, um
     - 2,440,205
     - 2,450,142

The shift mode's worst setup moved because the ECO top times ``scan_en``
(``runs/scan_enable.rst``).

Checks of the ECO top
---------------------

Sign-off's logic, layout and timing groups passed but for one item:
``frozen`` (ports, pins, pin order, outline, placement with the 24 removed
cells listed, clock tree, TopMetal1 and TopMetal2), ``equiv`` against the
patched synthesis, ``rtl`` against the patched RTL, structure, crossings,
placement, routing, antenna, grid, power and drop, and every slack item.
``constrained`` stays open on its pending row for ``scan_en``
(``runs/scan_enable.rst``). The function group on the patched sources
passed: the bench's 12 runs, coverage, and the mutants (4 survivors of the
kinds that ``doc/verification.rst`` proves). The project's checks with
``TOP_BLOCK=lmm_top_eco`` passed: scan shift through all 32 chains, reset
state, flat timing with ``scan_en`` rows for each tile, layout targets, fill
timing, ``scan-enable`` and final equivalence (2,983 compare points).

``make checks-bad TOP_BLOCK=lmm_top_eco`` on the same build, after the
ECO's constraints took their final form (``scan_enable.rst``), refused all
31 bad inputs in 154 s, the ECO top's own among them: its flat timing cases
(the ``scan_en`` path that does not start at the port, and a ``scan_en``
figure marked constant), the top's equivalence case on the ECO netlist, the
fill-timing cases of the ECO top, the hand-off's cases with both constraint
files, and ``scan-enable-bad``.
