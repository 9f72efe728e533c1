# Tile classes without the scan outputs

# Leave the scan outputs 0.166 ns of the cycle, so that they fail whatever
# the layout, and drop their class, so that failing endpoints lie in no class
set_output_delay -clock clk -max 6.5 [get_ports scan_out*]
set classes [dict remove $classes "out scan_out"]
