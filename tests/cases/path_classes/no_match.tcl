# Class of a tile that the top does not hold

# The top holds u_tile0 to u_tile3, so this class must stop the run
path_class "u_tile4 stall in" -to {pins u_tile4/stall}
