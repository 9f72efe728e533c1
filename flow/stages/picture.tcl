# Layout picture
# The router draws no pictures, so the open OpenROAD reads the stage's DEF.
set kit [file join $::env(FLOW_HOME) platforms ihp-sg13g2 lef]
read_lef [file join $kit sg13g2_tech.lef]
read_lef [file join $kit sg13g2_stdcell.lef]
read_lef [file join $kit RM_IHPSG13_1P_256x48_c2_bm_bist.lef]
foreach lef $::env(EXTRA_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
save_image -resolution $::env(RESOLUTION) $::env(PICTURE)
