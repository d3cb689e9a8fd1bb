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
the broadcast pipeline's stage register, by 10.6 ps; the cause is not yet
read from the two analyses. The shift setup gap fell from 224 ps to 31.5 ps
once the views timed ``scan_en``.

