# on M6 and M7 the top's wires run over the partitions, with no pins and
# no cells below: the platform's 25% reserve for pin access is kept on M2
# to M5 only. A gcell of 0.57 um holds 9 M6 or M7 tracks, so any reserve
# from 1% to 11% leaves the same 8.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
