# lmm_tile power grid

# Grid: Metal1 rails, Metal4 and Metal5 straps, pins on Metal5
# The top lands TopVia1 on the Metal5 straps, so they run the tile's length.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins Metal5
add_pdn_stripe -grid tile -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid tile -layer Metal4 -width 2.0 -pitch 40.32 -offset 10.08
add_pdn_stripe -grid tile -layer Metal5 -width 3.0 -pitch 37.80 -offset 9.45
add_pdn_connect -grid tile -layers {Metal1 Metal4}
add_pdn_connect -grid tile -layers {Metal4 Metal5}
pdngen
