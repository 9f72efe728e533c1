Metal density
=============

Sign-off's DRC check leaves density out (its note says "density was not
checked"), so the kit's density deck was run by hand on the signed-off tile
GDS:

.. code-block:: sh

   D=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
   klayout -b -r $D/density.drc -rd input=build/lmm_tile/final.gds \
       -rd topcell=lmm_tile -rd report=tile_density.lyrdb

It took two minutes and found seven global density faults (M1.j, M2.j, M3.j,
M4.j, M5.j, TM1.c, TM2.c):

.. code-block:: none

   Activ      Density % = 37.07%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 22.66%  [Min = 15.00%]
   Metal1     Density % = 30.23%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % =  8.16%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 16.95%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 14.81%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 16.14%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

The layouts hold filler cells and no metal fill, so only Activ and GatPoly
meet their limits. The same deck on the top's GDS, with the tiles and SRAMs
merged, took 20 minutes and found Activ below its limit as well:

.. code-block:: none

   Activ      Density % = 33.47%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 21.85%  [Min = 15.00%]
   Metal1     Density % = 27.85%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 11.98%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 16.97%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 17.36%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 16.94%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % =  6.35%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % =  6.69%  [Min = 25.00%,  Max = 70.00%]

A trial added OpenROAD's ``density_fill`` with the flow platform's fill rules
to the final stage, in a build folder of its own. In the tile it placed no
shape on Metal1, 3,016 on Metal2, 5,003 on Metal3, 14,965 on Metal4, 34,831
on Metal5, 40,349 on TopMetal1 and 45,799 on TopMetal2. The top's floorplan
then failed its supply check:

.. code-block:: none

   [WARNING PSM-0039] Unconnected instance u_tile0/VDD at location (1901.280um, 233.676um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

The fill on the tile's Metal5, the layer of its supply pins, and on the two
top metals, which belong to the top's grid, changed its abstract so that the
top's grid no longer reached the pins. Metal1 got no fill at all, so the
rules as given would not have met M1.j either. The trial was
dropped, and the signed-off layouts have no metal fill. Filling the tile on
Metal1 to Metal4 only and the top around the tiles, then signing both off
again, is the next step. Until then metal density is an open item of the
hand-off, and the README lists it.
