# lmm_top power grid

# Core grid: Metal1 rails, TopMetal1 and TopMetal2 straps and a ring in the
# 20 um margin
# Every TopMetal2 line is at most 5 um wide, so the kit's rule on wide
# TopMetal2 lines side by side never applies.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid top -layers {TopMetal1 TopMetal2} -widths 4.5 -spacings 2.0 -core_offsets 4.0
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid top -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# SRAMs: Metal5 straps across their Metal4 supply pins, up to TopMetal1
define_pdn_grid -name sram -macro -cells $sram_name -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -pitch 12.0 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Tiles: TopVia1 from TopMetal1 onto their Metal5 straps
define_pdn_grid -name tile -macro -cells lmm_tile -grid_over_boundary
add_pdn_connect -grid tile -layers {Metal5 TopMetal1}

pdngen
