# Least Metal2 and Metal3 area only
source($input, $topcell)
report("least Metal2 and Metal3 area", $report)
threads(4)
flat

# Select merged polygons under the kit's least area
input(10, 0).with_area(nil, 0.144.um2).output("M2.d", "Metal2 area under 0.144 um2")
input(30, 0).with_area(nil, 0.144.um2).output("M3.d", "Metal3 area under 0.144 um2")
