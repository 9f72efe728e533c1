# lmm_tile_150 ECO edits

# No edit yet. An edit goes here as OpenROAD commands on the routed
# database, and the ECO stage routes what it touched.
