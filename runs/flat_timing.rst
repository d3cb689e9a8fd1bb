Flat timing of the top against the levels
=========================================

The project's flat-timing check reads the routed top's netlist and the eight
partition netlists from the sign-off runs into one sta session for each mode
and corner, with each copy's parasitics under its instance. On the routed top
(top run of a09718c, the partition's closed layout) it read setup -87.4 ps at
SS in func and hold -163.9 ps at SS, while the top's own sign-off read
-357.7 ps and -25.7 ps for the same mode and corner.

Cause
-----

The netlists are flat inside each level, so their names carry the module
path (``register_file/_14373_``), and read_verilog stores each slash
escaped. The sign-off's SPEF files name the same nets with plain slashes and
``|`` as the divider. The check set sta's divider to ``|`` and read them,
so no name with a slash matched, and every net under a module was timed
without its wires::

    Warning 1650: build/signoff/efate_corr/parasitics/SS.spef line 216661, net clock_reset/bus_reset_sync/first_stage$_DFF_PN0_ not found.
    Warning 1648: build/signoff/corr_slice/parasitics/SS.spef line 178539, instance interpolate/window_i\[97\]$_DFF_P_:SI not found.

The func SS log held 1,508,224 and 865,296 such lines for the partition
copies and 248,475 and 113,976 for the top. Clock nets named after a module
were among the missing ones (the divider's inverter and the clock mux in
``clock_reset``, the leaf nets behind the partitions' clock gates), while
the trunk and taps kept their wires, so the two ends of a path lost
different amounts. The generated clock itself was not at fault. With the
wires back, ``reg_clk`` reaches the launching register at 652.8 ps at SS in
both analyses.

Fix
---

``flat_timing.py`` now writes a copy of each SPEF with ``/`` as the divider
and every slash in a name escaped, and ``flat_timing.tcl`` reads the copies
as they are. The session lists the drivers without parasitics, and the
check fails if one of them has a load or is only partly annotated. All
drivers left unannotated drive nothing (dummy clock loads, unused tie and
memory outputs, four unread AXI address bits). The session also turns on
recovery, removal and clock-gating checks, as the levels' own timing does,
and each sta runs on one thread.

The two named paths, func mode at SS (ps). The hierarchical session reads
the sign-off's top layout and parasitics (``build/signoff/efate_corr``) with
the partition's Liberty view, one corner loaded, as the top's sign-off does.
Flat before is the check's own log from the runs of a09718c.

.. list-table::
   :header-rows: 1

   * - register_file/start_request to sequencer/start_request_q (hold)
     - flat before
     - hierarchical
     - flat after
   * - launch clock at CLK (reg_clk)
     - 547.4
     - 652.8
     - 652.8
   * - CLK to D
     - 114.9
     - 213.4
     - 213.4
   * - capture clock at CLK (core_clk)
     - 817.8
     - 821.4
     - 821.4
   * - slack
     - -163.9
     - +36.2
     - +36.2

.. list-table::
   :header-rows: 1

   * - partition 3 product[1][39] to partition 4 chip_valid_q, scan_out[1] to scan_in[1] (setup)
     - flat before
     - hierarchical
     - flat after
   * - arrival at place12341/Y, the last top buffer
     - 1031.6
     - 1080.7
     - 1088.3
   * - arrival at the flop's SI (flat) or scan_in[1] (view)
     - 1704.8
     - 1428.5
     - 1761.6
   * - required
     - 1617.4
     - 1463.9
     - 1618.8
   * - slack
     - -87.4
     - +35.4
     - -142.7

Figures after the fix
---------------------

The check on the sign-off runs ``build/signoff/efate_corr`` and
``build/signoff/corr_slice``, with the top SDCs of ead370c given by
``--constraints``, against the levels' own reports (ns).

.. list-table::
   :header-rows: 1

   * - item
     - flat
     - top
     - partition
     - flat minus the lower
   * - setup func SS
     - -0.3577
     - -0.3577
     - 0.0063
     - 0.0 ps
   * - hold func SS
     - -0.0257
     - -0.0257
     - 0.0067
     - 0.0 ps
   * - setup func FF
     - -0.0555
     - -0.0555
     - 0.1098
     - 0.0 ps
   * - hold func FF
     - -0.0499
     - -0.0499
     - 0.0008
     - 0.0 ps
   * - setup shift SS
     - 1.6826
     - 3.5087
     - 2.2810
     - -598.5 ps
   * - hold shift SS
     - -0.0257
     - -0.0257
     - 0.0067
     - 0.0 ps
   * - setup shift FF
     - 2.5997
     - 3.7668
     - 3.0070
     - -407.3 ps
   * - hold shift FF
     - -0.0595
     - -0.0595
     - 0.0008
     - 0.0 ps

The check still fails, since the top misses timing in both modes. The worst
paths in func and the hold paths in shift lie inside the top, and there the
flat and the top's figures agree exactly.

Both bad cases fail. With ``tests/cases/signoff_flat_uncertainty.sdc``
setup reads -2.1457 ns at SS in func. With the partition's parasitics taken
from ``tests/cases/signoff_flat_unannotated``, which annotates one port net,
the check stops at the annotation::

    fail  func SS: 385826 loaded drivers without parasitics and 658 partly without, such as partition\[0\].slice/_12476_/Y

Shift setup
-----------

The flat worst in shift is ``scan_en`` to the SE pins of partition 7. The
partition's views are written with the mission SDC, which holds
``scan_en`` at 0, so the view's ``scan_en`` pin had no arcs and the top's
shift mode did not time ``scan_en`` into any partition. The views now come
from ``constraints/corr_slice_views.sdc``, which leaves ``scan_en`` free.
Test views written from the closed partition, one corner a session, differ
from the hand-off views only by that pin's setup and hold arcs (at SS
1674.3 ps setup and 170.0 ps hold, rising). With them, the hierarchical
session reads shift setup 1.9065 ns at SS and 2.7888 ns at FF, at
``partition[7].slice/scan_en``.

The remaining flat difference, -224.0 ps at SS and -189.1 ps at FF, has two
parts. The flat session averages the clock arrival over the partitions'
registers as well, so in shift mode ``at_mean_arrival`` picks a register
inside partition 3 (826.5 ps at SS) where the top's own run takes one near
its mean of 710.5 ps, and the port budgets count from about 116 ps later.
The rest, about 108 ps, was not taken apart. It lies in the partition's
``scan_en`` chain, whose first buffer takes 83.9 ps behind the top's last
one. The partition's own figure rests on its budget for ``scan_en``
(600 ps after its mean clock arrival), while the flat path spends 704 ps in
the top's ``scan_en`` tree after the 400 ps outside budget, so the two
figures are not expected to meet. No check compares the levels' budgets.

Partition pins
--------------

Both figures agree because the top's worst paths stay inside the top.
Paths across a partition's pins still differ, in both directions, between
the flat session and the hierarchical one with the test views (func SS)::

    path                                                      hier      flat     flat - hier
    partition[3] scan_out[1] to partition[4] scan_in[1]      +35.4    -142.7     -178.1 ps
    partition[3] scan_out[0] to partition[4] scan_in[0]     +164.4     +55.5     -108.9
    map_readout/entry[21] to partition[0] scan_in[3]        +164.6     +50.7     -113.9
    broadcast_pipeline code_block[3] to partition[4]        +160.5    +216.5      +56.0
    broadcast_pipeline pass_start to partition[7]           +220.8    +153.8      -67.0

The first is understood. ``place12341`` (BUFx3) drives 85.4 fF, and its
edge reaches ``partition[4].slice/scan_in[1]`` after 347.8 ps of wire with
a slew of 1,051 ps. The view's setup at that pin is one value (-117.5 ps),
found with the partition's own BUFx4 input driver, so it does not change
with the slew. In the flat session the first hold buffer inside the
partition takes the slow edge, and its output comes 517.4 ps after
``place12341/Y``. The view gives its inputs no slew limit, so the top's
sign-off flags only ``place12341/Y`` (349 ps against 320) and not the 1 ns
at the pin. The cause is in the top's layout, a scan link between
partitions 3 and 4 that is too long for its driver. The other rows were not
taken apart. A slow edge at the pin would explain the ones where the flat
session reads worse. Where it reads better (the code_block inputs), a
likely cause, not confirmed, is that the view's checks carry the
partition's on-chip variation over its own clock tree, which the flat
session takes back as common path.

Not checked
-----------

- The TT corner, and the flat check on the present SDCs. The shift SDC's
  ``scan_en`` hold exceptions changed after ead370c, and every run here read
  the SDCs of ead370c, as the sign-off runs did.
- The top's sign-off was not rerun with the test views. The hierarchical
  figures with them come from a session like the sign-off's on its top
  layout and parasitics. The hand-off views in ``build/corr_slice/views``
  were not rewritten.
- Whether the views carry the partition's clock uncertainty or derates into
  their checks, and whether the views' own SPEF round trip annotates every
  net.
- The port-budget reference in the flat session remains as described above.

On the final top
----------------

The check on the routed top after the post-route stage of 6fb9e34, with the
views written again with ``scan_en`` free (``build/checks/logs/flat_timing.log``):

.. list-table::
   :header-rows: 1

   * - figure
     - flat
     - top
     - partition
   * - setup, func, SS
     - +8.3 ps
     - +7.2 ps
     - +6.3 ps
   * - hold, func, SS
     - -10.7 ps
     - -0.1 ps
     - +6.7 ps
   * - hold, func, FF
     - -4.3 ps
     - -4.3 ps
     - +0.8 ps
   * - setup, shift, SS
     - +1,645.6 ps
     - +1,677.1 ps
     - +2,281.0 ps

The hold at SS differs on one path, from partition 6's ``map_data[34]`` to
the broadcast pipeline's stage register, by 10.6 ps. The shift setup gap
fell from 224 ps to 31.5 ps once the views timed ``scan_en``. Both are taken
apart below.


Block-to-top hold and shift setup on the final top
--------------------------------------------------

Both figures were taken apart in sessions on the sign-off runs' netlists and
parasitics of the final top of 6fb9e34 and its partition at SS, with that
partition's hand-off views. The hierarchical
session gives the top's own figures exactly (-0.1 ps hold in func,
+1,677.1 ps setup in shift) and the flat one the check's (-10.7 ps,
+1,645.6 ps).

The hold path from ``partition[6].slice/map/map_data[34]$_DFF_P_`` to
``broadcast_pipeline/map_data[334]$_DFF_P_/D`` has the same capture side in
both (824.0 ps at CLK, 8 ps of uncertainty, 26.9 ps of common path, 3.5 ps of
hold). The launch differs (ps, func, SS).

.. list-table::
   :header-rows: 1

   * - element
     - flat
     - top
     - top minus flat
   * - ``clock_tap_2`` A to Y
     - 32.2
     - 37.4
     - +5.2
   * - ``clock_tap_2/Y`` to the partition's ``map_data[34]``
     - 406.2
     - 412.5
     - +6.3
   * - ``map_data[34]`` to the stage register's D
     - 5.7
     - 5.0
     - -0.7
   * - data arrival
     - 797.9
     - 808.6
     - +10.7
   * - slack
     - -10.7
     - -0.1
     - +10.6

The largest part lies in the view. write_timing_model writes one
clock-to-output arc for each edge, taken from the late path and without
derates. A view written with every derate set to 1 is identical to the
hand-off view, and its ``map_data[34]`` fall arc at 5 fF (425.9 ps) is the
partition's late arrival without derates. The top applies its early derate
of 0.95 to that figure. The early path runs through the same cells with the
kit's lower pin capacitances and is 16.5 ps shorter (409.3 ps), so the top
launches 15.7 ps late. Over the partition's 56 outputs the early path is
14.2 to 17.8 ps (3.2 to 4.5%) shorter than the arc. Two smaller parts come
from the clock pin. The view was written with an ideal edge at
``core_clk``, while in the flat session the edge reaches
``clkbuf_0_core_clk/A`` with 70 ps of slew, 10.1 ps later than the view
allows. The view's ``core_clk`` is a lumped 12.1 fF, which ``clock_tap_2``
drives 5.2 ps slower than the real port wire::

    flat  Pi model C2=3.7155 Rpi=0.7369 C1=21.3760, Ceff=15.4752   Delay = 33.9194
    top   Pi model C2=0.2022 Rpi=0.1534 C1=25.6861, Ceff=22.9958   Delay = 39.3329

The path is not alone. Flat timing finds 14 stage registers of
``broadcast_pipeline`` below zero, from -10.7 to -0.1 ps, where the top
finds only this one. Each of them reads 7.8 to 10.7 ps worse flat.

The same cause reaches every path into a partition. The views' setup and
hold values carry no derate either, and the top derates no timing check.
Against the partition's own derated figures, taken from the same reference
point, the views' setup values are 18.3 to 107.3 ps short (22.8 ps in the
middle) and their hold values 18.7 to 25.4 ps short, over all 126 inputs
and both edges. No path into a partition is within 10 ps of hold in either
analysis today.

The shift setup gap of 31.5 ps on ``scan_en`` to
``partition[3].slice/interpolate/window_q[0]$_DFF_P_/SE`` is the sum of two
larger parts (ps, shift, SS).

.. list-table::
   :header-rows: 1

   * - element
     - flat minus top
   * - port budget reference, ``partition[1].slice/reader/chips[88]`` (777.9) against ``register_file/code[900]`` (895.4)
     - +117.5
   * - derates missing from the view's setup value (1,737.5 derated, 1,632.6 without)
     - -104.9
   * - slow edge at ``partition[3].slice/scan_en`` (251 ps) in the partition's first buffers
     - -50.8
   * - ``clock_tap_3`` driving the lumped ``core_clk``
     - -5.2
   * - ideal clock edge in the view, capture side
     - +9.9
   * - rest (view 1,634.6 against 1,632.6 recomputed)
     - +2.1
   * - sum
     - -31.4

The first part is the flat session's own. The top's SDC counts port budgets
from the register nearest the mean clock arrival, and read flat that mean
takes in the partitions' registers as well. With the constraints as the
top's timing applied them, whose reference registers are written out, the
check reads every figure whose worst path lies in the top exactly as the
top does, and shows the views' part in full.

.. list-table::
   :header-rows: 1

   * - figure
     - flat before
     - flat after
     - top
   * - setup, func, SS
     - +8.3
     - +7.2
     - +7.2
   * - setup, func, FF
     - +231.7
     - +221.2
     - +221.2
   * - setup, shift, SS
     - +1,645.6
     - +1,528.2
     - +1,677.1
   * - setup, shift, FF
     - +2,593.5
     - +2,529.8
     - +2,635.8
   * - hold, shift, FF
     - -4.3
     - -4.7
     - -4.7

The second part is the view's. ``place12460`` (BUFx12f) drives 75 pins and
89.9 fF, and its edge reaches ``partition[3].slice/scan_en`` with 251 ps of
slew, which the view's single setup value cannot show.

Trials on the hierarchical session (ps, SS).

.. list-table::
   :header-rows: 1

   * - change
     - worst hold, func
     - hold misses, func
     - ``scan_en`` setup, shift
   * - none
     - -0.1
     - 1
     - +1,677.1
   * - early cell-delay derate 0.913 on the view
     - -16.0
     -
     -
   * - view written with 50 ps of clock slew
     - +10.3
     -
     -
   * - both
     - -6.0
     -
     -
   * - late check derate 1.064 on the view
     -
     -
     - +1,572.5
   * - early derate 0.907, views' checks replaced by the derated figures
     - -18.6
     - 34
     - +1,572.1
   * - flat, for comparison
     - -10.7
     - 14
     - +1,528.2

The last trial's view comes from the view script with the derated setup and
hold values written in, at SS only. Not checked: the TT corner, the FF
corner taken apart or its views rewritten, and the trials' effect on the
top's repair. A session that had timed the design before
write_timing_model wrote output arcs 12 to 15 ps later than a fresh one, so
the view script must keep writing first.

Fix
---

Three changes follow from this. The top's port constraints give the
partitions' view cells an early cell-delay derate of 0.907 (the top's 0.95
times the 4.5% by which the early path is shorter than the arc), so that
hold from a partition's output is read at least as short as it is. The view
script replaces each input's setup and hold value by the figure from the
same session's derated paths, after write_timing_model and without
timing the design before it. The flat check reads the constraints as the
top's sign-off applied them, with the reference registers written out.
The view's ideal clock edge stays, so the top's hold from a partition is
read up to about 10 ps more pessimistic than flat, and its setup to a
partition's output correspondingly optimistic. The top was rebuilt with
these views, and its figures are in the run record of that pass.

Figures on the rebuilt top
--------------------------

The check on the rebuilt top after the marker reroute and its sign-off run
(``runs/signoff/own_checks_fourth.txt``) passes in both modes at SS and FF::

    note  setup func SS: top 0.0123 ns, partition 0.0014 ns, flat minus the lower +1.8 ps
    note  hold func SS: top 0.0254 ns, partition 0.0153 ns, flat minus the lower +1.8 ps
    note  setup func FF: top 0.2045 ns, partition 0.1211 ns, flat minus the lower +83.4 ps
    note  hold func FF: top 0.0059 ns, partition 0.0025 ns, flat minus the lower -0.0 ps
    note  setup shift SS: top 1.9362 ns, partition 2.2403 ns, flat minus the lower -14.1 ps
    note  setup shift FF: top 2.8519 ns, partition 3.0245 ns, flat minus the lower -15.7 ps

The flat worst hold at FF lies inside partition 2 and equals the
partition's own. Setup at FF reads 83.4 ps above the partition's own,
whose worst path there starts at an input with the budget of its own
constraints. The shift setup on ``scan_en`` reads 14.1 and 15.7 ps under the
top's, the slow edge at the partitions' ``scan_en`` pins (251 ps of slew on
the previous top), which the view's single setup value cannot show.
