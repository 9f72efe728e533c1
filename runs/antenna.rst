Antennas with the stricter deck
===============================

Sign-off's antenna check reads the routed database, and the kit's antenna
deck passes a net that a diode reaches only through a higher metal. The
tiles' abstracts also carry no antenna figures, so the nets that cross a
tile's edge are judged on the merged GDS alone. A copy of the kit's deck
that gives no credit for a diode which a net reaches only later was made
outside the checkout and run by hand on the top's GDS, tiles and SRAMs
merged:

.. code-block:: sh

   D=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
   sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/' \
       -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
       -e "s|^ *script_dir = .*|script_dir = '$D'|" $D/antenna.drc > /tmp/strict.drc
   klayout -b -r /tmp/strict.drc -rd input=build/lmm_top/final.gds \
       -rd topcell=lmm_top -rd report=top_antenna.lyrdb

It ran for 27 minutes on one core and wrote a report of its 31 rule
categories (Ant.a to Ant.i on every metal and via) with no marker. The deck
was not seen to fail on a bad input here, so this result is a reading, not a
check of the project's.
