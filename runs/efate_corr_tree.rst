Top scan, clock trees and global route
======================================

Scan
----

The top's 5,728 flops were swapped to SDFH after floorplan (the six
asynchronous-reset synchronizer flops stay out of the chains) and stitched
by location in the IO-placement step, after the pins: core chains of 998,
1,000, 1,000 and 999 top flops, each continued through chain ``k`` of
partitions 0 to 7, and bus chains of 865 and 866 flops. Placed with the
functional SDC: setup +88.7 ps at SS, hold 0.0 ps at FF, 33,676 cells, 19.8%
SLVT; +9.3 ps at SS with the flow SDC, where ``scan_en`` is free.

First tree
----------

A trunk of five BUFx12f from the west pin to the centre of the taps, an
H-tree to four BUFx8 taps on the spine (each feeds the two facing
partitions), roots for the top's registers from the trunk, the leaf trees by
the tree builder, and BUFx2 delay cells to balance to the partitions' pins
plus their views' insertion. Mean arrival at SS: partition pins plus view
insertion 628.0 ps, core registers 626.1 ps, register domain 625.4 ps.
Clock-pin slew at TT on ``bus_clk`` was 133.8 ps (limit 60). The hold repair
added about 10,000 buffers (cells 33,676 to 46,838), and global route stopped
with an overflow of 350,834 over the west strip and partitions 0 and 4.

Diagnosis: only about 1,060 endpoints failed hold at FF alone; most buffers
came from the repair with both corners loaded, where the divided clock took
the slow corner's latency at the fast corner, and from a 20 ps margin. The
views of the placed partition left out its clock insertion, so the top's
registers were balanced 240 ps late against the partitions. In shift mode
the register domain skipped the divider and ran 110 ps ahead. The 576 bus
inputs failed by about 36 ps each.

Second tree
-----------

Hold repaired with both corners for core and bus paths and at FF alone where
``reg_clk`` is involved, 10 ps margin, delay cells allowed; placement repair
setup-only; register-domain flops in one stretch of each chain; the clock
mux's test input delayed to match the divider; a bus clock trunk along the
spine with its valid and synchronizer flops on nets of their own. Views from
the partition's clock-tree database. After the tree, one corner a session:

    SS setup +15.5 ps, hold +8.3 ps; TT setup +207.5, hold -0.1; FF setup +288.2, hold -8.3 ps (res_ready)
    875 hold buffers, 35,444 cells, 20.7% SLVT
    clock-pin slew at TT: core 34.7 ps, reg 21.2 ps, bus 24.5 ps

Global route (probe, 5 iterations): total overflow 196,363, M6 62,935, M7
43,807, M5 42,823, almost all at x < 60 um, over the register file's output
buses (code, coefficients, delay rates, phases) leaving a 20 um west strip
vertically. The strip is now 40 um wide; shift mode gets its own hold pass
at FF, and ``scan_en``'s hold is checked against the clock of the flop it
reaches.

Third run: 40 um west strip
---------------------------

The same scripts on a 40 um west strip (die 467.5 x 393.4 um), with the
routed partition's views (insertion 332 ps at SS, 208 ps at FF). After the
tree, the hold pass at FF alone for ``reg_clk`` paths added 153 buffers and
the new pass for shift mode 194. One corner a session
(``efate_corr-clock-report``)::

    SS: setup WNS -91.4 ps, TNS -3513.6 ps; hold WNS 10.0 ps
    TT: setup WNS 111.4 ps; hold WNS 9.9 ps
    FF: setup WNS 212.6 ps; hold WNS -6.1 ps, TNS -9.9 ps
    core_clk registers at SS: mean 849.9 ps (min 386.4, max 909.4); partitions' registers 719.0 ps
    clock-pin slew at TT: core 34.9 ps, reg 27.6 ps, bus 33.3 ps (SS figures are larger)

The FF-only passes cannot see setup, and they put 111 ps delay cells
(HB4xp67) on paths that are critical at SS, such as ``map_readout``; the
wider strip also left the top's core registers about 130 ps after the
partitions' registers at SS. The placement picture
(``runs/efate_corr_placed.png``, density in 6 um bins) shows the register
file still packed in the middle third of the strip's height. Global route
was stopped at its 18th extra iteration of 30, with overflow left; the top
was not routed in this pass.

Next steps that these figures call for: spread the register file fence over
the whole strip height; repair the shift-mode and ``reg_clk`` hold with the
slow corner loaded for setup (one session a mode, with the divided clock's
latency taken from a one-corner session); rebalance the top's register
roots to the partitions' registers after the strip change.

Fourth run: one west fence and the readout's merge at the midpoint
------------------------------------------------------------------

Placement. The west strip is one fence at placement density 0.35, so the
code generator's and the sequencer's selects sit among the register file's
settings that they read; the readout's merge of the eight partitions' map
data (293 cells) stands in the midpoint fence, so 50 bits travel east
instead of 400. Placement slack with the flow SDC: +90.1 ps (run ``v3``;
-2.9 ps with the merge in the readout's band). The placement picture shows
the west strip's cells spread over most of its height.

Global route, overflow after extra iterations 5, 10, 15, 20, 25 and 30:

    fences fixed, merge in the readout, 25% reserve (base): 10,964, 3,198, 804, 3,581, 932, 727 (M6 700); stopped with GRT-0116
    merge at the midpoint, 10% reserve on M6 and M7 (v3):     454, 128, 46, 91, 25, 0
    the same with 5% (v4, stopped at the 15th):               478, 164, 46

The last overflows lay over the partitions next to the midpoint and the
bus's middle stage, in M6 gcells that the router counts at one to three
free tracks (one gcell row holds an M6 strap, the other none). Two more
runs of the same flow (``v4`` with plain hold buffers, 2,301 of them, and
``v5`` with 1,342) ended with 765 and 1,177 overflows after 30 iterations,
so the step now ends with what is left (``-allow_congestion``) and detailed
routing judges it. The stock repair at global route, with the router's
parasitics, rerouted nets at every buffer it put in; in run ``v3``
repair_design had not ended 25 minutes in, at 29,000 of 38,000 nets. With
both corners loaded the register clock read about 140 ps early at SS, and
3,091 endpoints into the register domain seemed to miss setup. Setup is
now repaired before global route in a session of the slow corner alone
(SS -150.3 to -11.6 ps, placement parasitics, ``v5``), then hold in one of
the fast corner alone (-27.7 to +10.0 ps), and global route only routes.

Clock tree. A session of the slow corner alone found the register domain
late by +72.2 ps (delays after the clock mux, ``v3``) and +139.7 ps (delays
ahead of the divider, ``v4``) where the two-corner tree step had it
balanced; it took out 4 and 8 delay buffers (-1.2 and -5.5 ps). With the
delays after the mux the divider itself was clocked about 640 ps before the
core registers and missed setup by 200.8 ps at SS, so they stand ahead of
the divider again. After the tree of ``v4``, one corner a session with
placement parasitics::

    SS: setup WNS -67.6 ps, TNS -2045.6 ps; hold WNS -14.0 ps (SS)
    FF: setup WNS 227.5 ps; hold WNS 10.0 ps
    SS arrivals: partitions' registers 729.4 ps, top core registers about 764 ps, register domain 761.6 ps

The setup misses at SS are the divider's reset input (-67.6 ps: the core
reset synchronizer stands in the east strip, 420 um away, behind three
BUFx3) and the result data behind ``res_ready`` (-61.1 ps: five hold
buffers from the shift-mode pass, then a BUFx3 with a fanout of 23).
