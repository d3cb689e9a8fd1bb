Top rebuilt on the partition's new views
========================================

The top was rebuilt from synthesis once the partition closed on its wider
M5 grid (88e698b) and its views carried derated checks, with the views'
early arcs derated by 0.907 in the top's port constraints (11e4637). The
netlist was the same as before. The floorplan put 460 VDD and 437 VSS
landing points on the partition (360 and 342 before), which
``signoff/corr_slice.sources.toml`` now holds.

Hold from the partitions at SS
------------------------------

With the derated early arcs the top read hold at SS at -23.0 ps after
global route (TNS -1,791.8 ps), on paths from the partitions' outputs into
the broadcast pipeline, which no session repaired at SS. A fifth global-route
session now repairs hold at SS in func with a setup margin of 5 ps, and the
post-route setup session at SS repairs hold as well.

Port budgets read without wires
-------------------------------

The SDC takes its port budgets' reference registers from the clock
arrivals that it sees. The repair sessions read it before the parasitics,
so the bus inputs' reference came 20.4 ps late at FF
(``cube_bus/cube_out_data[0]/CLK`` at 400.86 ps against
``cube_bus/second_data[541]/CLK`` at 380.46 ps in sign-off), and the stage
read +16.0 ps on ``first_data[283]`` where sign-off read -4.4 ps. Every
repair session now reads the wires first, then the SDC, then the wires
again.

Broadcast slew
--------------

``repair_design`` left the INVx4 drivers of the broadcast nets to the eight
partitions at up to 346 ps on the extracted wires (377 ps routed) against
320 ps. The post-route setup session sizes any driver over 272 ps up, in
its own Vt and then in SLVT; in this run 89 drivers were sized and none
stayed over.

Figures
-------

From the stage logs of the run (variant ``base``), ps.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - hold WNS
     - hold buffers
   * - global route, before repair (func)
     - +7.1
     - -23.0 (SS)
     -
   * - after the global-route sessions
     - +5.2
     - +10.2 (SS), +10.0 (FF func), +10.1 (FF shift)
     - 709 FF func, 24 FF shift, 40 SS
   * - routed and extracted, before the post-route stage
     - +12.6
     - -13.8 (FF func)
     -
   * - after the post-route sessions
     - +12.6
     - +10.0 (FF), +25.2 (SS)
     - 738 FF func, 42 FF shift

Detailed route took 45 minutes at 6 threads with no violation. The
post-route route of 2,867 nets stopped once with DRT-1231 on
``register_file/code[82]$_DFFE_PP_/SI``, which the step now reads from its
log, and after the second attempt it ended 64 iterations with 370 markers
(142 cut spacing, 122 shorts, 68 metal spacing), most of them on the
west strip's broadcast nets such as ``pin_chip_data[13]`` and
``pin_chip_first``.

Sign-off of that layout (``runs/signoff/efate_corr_fourth.txt``) passes 24
checks. slack, electrical and levels have nothing under their pending rows,
which were then removed.

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off
   * - setup, func, SS
     - +11.9 ps (``res_ready`` into the map readout)
   * - hold, func, FF / SS
     - +4.9 ps / +23.0 ps
   * - hold, shift, FF
     - +9.5 ps (``cube_in_data[473]`` into the first bus stage)
   * - slew, SS
     - 0 pins over, worst 0.3146 ns
   * - clock-pin slew, TT
     - 40.0 ps
   * - bus port skew, SS
     - 39.3 ps against 50
   * - power, TT
     - 409.8 mW (estimate)

It fails drc on 874 M4.W.3 markers inside the partitions, which come from
the partition's widened M5 pairs (runs/corr_slice_pdn.rst). The kit's deck
did not report the router's 370 markers in its windows.

Marker reroute
--------------

A step that takes the marked nets' wires and routes them again
(``top_eco_drc_route.tcl``, up to two rounds) was added to the post-route
stage. On a copy of the layout (variant ``fix``, since moved to ``base``)
it released 309 nets, and the router ended with 2 and then 0 markers. The
sign-off run of that layout (``runs/signoff/efate_corr_fifth.txt``) passes
27 checks, routing with no router marker among them.

.. list-table::
   :header-rows: 1

   * - figure
     - before the reroute
     - after it
   * - setup, func, SS
     - +11.9 ps
     - +12.3 ps
   * - hold, func, FF
     - +4.9 ps
     - +5.9 ps
   * - hold, shift, FF
     - +9.5 ps
     - +8.7 ps
   * - router markers
     - 370
     - 0
   * - wire length
     - 592,130 um
     - 591,821 um

It failed drc on the partitions' M4.W.3 markers, whose row was added as a
tool limitation during the run (runs/corr_slice_pdn.rst), and levels on its
stale row. The own checks on it pass, flat timing included
(``runs/signoff/own_checks_fourth.txt``).

Open
----

Run again with the pending rows as they now stand
(``runs/signoff/efate_corr_sixth.txt``), the final top reads SIGNOFF OPEN
with 28 checks passed and drc and ir open, both with 'tool:' reasons. Scan
shift through every chain ran on the layout before the reroute only.
