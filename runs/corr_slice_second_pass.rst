Partition second pass: outline at 53%, rotator input register
=============================================================

Two runs on the outline set from the first full pass (core 94.2 x 188.5 um,
die 96.3 x 190.6 um), 8 threads each.

Outline alone
-------------

The same RTL and flow on the smaller core, from synthesis through GDS (not
kept). The tree stage repaired from -97.1 ps to -9.2 ps at SS; global route
had no overflow but stopped at::

    final | ... | -27.414 | -279.2 | -131.7 | 10 | rotator/i_cos_low\[28\]$_DFF_P_/D

The rotator's first stage multiplies the drain's output (23 bits) by both
phasor halves in one cycle, and the drain's output register reached the
multipliers only through a fan-out of 14 and a longer wire on the smaller
core. The router also left the two M4 markers of the first pass at the upper
memory of each stacked pair.

Fixes in the second run
-----------------------

- RTL: the rotator registers its inputs (value, tag, phasor) beside the
  multipliers, and the LTA's read follows one cycle later, so read data and
  sum still meet in the add. The bench passes; ``bench_period_cycles`` went
  from 8341 to 8342.
- Floorplan: the stacked memory pairs stand 2 um apart (two row halos), so
  that the upper memory's lowest read pin no longer sits 48 nm above the lower
  memory's obstruction.
- Flow: 10 ps of setup and 15 ps of hold margin in the repairs, the losses
  seen from global route to the extracted layout in the first pass.

Second run
----------

From the stage logs of ``build/corr_slice`` (the second run, commit of the
fixes above)::

    placement repair:   setup WNS +2.3 ps at SS
    clock tree repair:  setup -1.2 ps at SS, hold +14.8 ps, 2,422 hold buffers (+2.7% area)
    global route:       no overflow; setup -14.5 ps (collect/rows[0].row[88], from a lane register file)
    detailed route:     13 minutes 56 seconds, 224,656 um of wire, 0 violations
    routed, extracted:  setup -0.8 ps at SS, hold +5.7 ps at FF (the flow's own timing)
    ECO:                5 threshold-voltage swaps; setup +6.3 ps at SS, hold +5.7 ps at FF

Setup came out 13.7 ps better after detailed routing than at global route.
The ECO's hold step found no cell to slow down within its 8 ps target on the
worst hold paths.
