# Supply grid above M7
# Give M8 and M9 the extraction rules' resistance, because the platform gives them none and the drop
# analysis of the final report stops on the top's M8 and M9 straps
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
