Partition clock tree, routing and first sign-off
================================================

The first full pass of ``corr_slice`` ran from the placement of the second
placement run (core 96.7 x 193.3 um) through the clock tree, global and
detailed routing, fill and GDS, on 8 threads, and then through the whole
sign-off command (``signoff run signoff/corr_slice.toml``, commit 9c799d9 for
the flow, run of 2026-12-24 at 23:05).

Clock tree
----------

The first tree hung the twelve memory clock pins (25 fF each) straight on the
nearest leaf nets of the register tree. A leaf that took both pins of a
register file drove 62 fF, with 113 ps of slew at SS, and the register file's
read clock arrived 60 ps after the drain's registers that its data feeds::

    setup WNS -17.3 ps at SS (collect/rows[1].row[22], from lanes[0] register file)
    hold WNS -5.9 ps at FF (lanes[0] register file wdata_in[14])

Each memory clock pin now has a BUFx12f of its own beside it, a sibling of the
nearest leaf buffer (``flow/scripts/corr_slice_cts_post.tcl``). The tree stage
then reads (placement parasitics, the SDC read again with the tree built)::

    slow: setup WNS -0.0 ps, TNS -0.0 ps; hold WNS 19.6 ps
    fast: setup WNS 153.4 ps; hold WNS 10.0 ps

Register latency at SS spreads from 297 ps (rotator partial stage) to 368 ps
(map write stage) across the 23 gated and ungated branches.

Routing
-------

Global route: no overflow, M3 at 41% and M2 at 25% of their resources; after
the stage's repair WNS -2.2 ps at SS, with 74 hold buffers. Detailed route:
16.5 minutes, 227,699 um of wire, 2 markers left (M4 spacing at the read pin
``rd_out[0]`` of the upper chip-buffer and upper LTA memory).

First sign-off
--------------

Report excerpt in ``runs/signoff/corr_slice_first.txt``. 24 checks passed,
among them drc, lvs, equiv, rtl, gatesim, crossings, clocks, electrical,
bench, coverage and mutants. Failed:

- routing: the two M4 spacing markers;
- slack: setup -5.9 ps at SS (rotator, 2 endpoints), hold -0.9 ps at TT and
  FF (input ``pass_cos[5]`` to its pin flop);
- ir: 2.60% on VDD and 2.46% on VSS against the partition's 1.0%, fed over the
  18 M5 strap pins alone, at the lanes[3] register file (85.7 mW in the
  workload, of which 68.7 mW is the memories' stated power, an estimate);
- record: no row in ``runs/signoff.csv`` yet.

Utilization on the final placement came to 50.3% (6,102 um2 of cells, 3,218
of macros, 83 of taps over 18,697 um2 of core), under the 53% of the
specification. The outline is therefore set again from this pass: 9,403 um2
at 53% is 17,741 um2, taken as 1,744 sites by 698 rows (core 94.2 x 188.5 um,
2:1).

The fixes that followed: the ECO stage (``corr_slice_eco.tcl`` and
``corr_slice_eco_route.tcl``) repairs the last setup and hold misses on the
routed database and routes again the nets of the router's markers; the
partition's sign-off feed points are the top's M5 to M6 vias on it
(``signoff/corr_slice.sources.toml``), as the design review asks.
