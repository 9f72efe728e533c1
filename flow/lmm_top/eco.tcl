# lmm_top ECO edits

# The top has no change after its freeze. An edit goes here as OpenROAD
# commands on the routed database, and the ECO stage routes what it touched.
