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
