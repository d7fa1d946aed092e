# Supply layer resistance

# Give M8 and M9 the extraction rules' resistance, which the platform leaves out. Without it the power grid
# analysis of the final report stops (PSM-0021) on the straps there.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
