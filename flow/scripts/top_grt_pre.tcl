# on M6 and M7 the top's wires run over the partitions, with no pins and
# no cells below: the platform's 25% reserve for pin access is kept on M2
# to M5 only. At 25% the global route of the 40 um strip overflowed
# horizontally on M6 over the partitions next to the spine, where the map
# data to and from the midpoint, the broadcast and the bus cross. At 10%,
# with the readout's merge at the midpoint, the last overflows (25 to 91,
# in M6 gcells under the top's M6 straps, which keep one track of nine)
# went at the 30th extra iteration; 5% changed nothing up to the 15th
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
