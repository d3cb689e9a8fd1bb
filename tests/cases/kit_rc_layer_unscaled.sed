# M4 left at the kit's capacitance in the layer RC
s/^(set_layer_rc -layer M4 -resistance \S+ -capacitance )\S+/\11.89434E-01/
