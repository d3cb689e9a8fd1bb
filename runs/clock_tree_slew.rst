Clock-tree slew and partition input slew
========================================

The partition's constraints limit the slew on the clock path to 90 ps
(``set_max_transition 90 -clock_path``). Sign-off's clocks check reads
register clock pins at TT only, against 60 ps, and its electrical check
reads every pin against Liberty's 0.32 ns alone: with the limit in both
sign-off modes' constraints, ``signoff run signoff/corr_slice.toml --only
electrical`` on the released closure partition still gave 0 pins over and
a worst slew of 0.3019 ns at SS against 0.32. The own check ``tree_slew``
(``scripts/signoff/tree_slew.py``) therefore reads the slew at every pin of
the clock network on the final layout, one session a corner and mode.

Released closure partition
--------------------------

Run: ``tree_slew.py partition`` on the sign-off run of the released
closure partition, rebuilt byte for byte at 0d76add (release 1.3's
inputs) in a clone on this machine, with the constraints of a950496.
Excerpt: ``runs/signoff/tree_slew_closure_released.txt``.

.. list-table::
   :header-rows: 1

   * - pins
     - count
     - worst at SS
     - worst at TT
     - worst at FF
   * - buffers
     - 974
     - 121.74 ps
     - 108.18 ps
     - 107.12 ps
   * - register clock pins
     - 3,772
     - 48.63 ps
     - 41.67 ps
     - 39.21 ps
   * - clock gates
     - 44
     - 33.67 ps
     - 24.82 ps
     - 20.67 ps
   * - inverters
     - 174
     - 51.19 ps
     - 35.19 ps
     - 26.55 ps
   * - memory clock pins
     - 4
     - 28.36 ps
     - 20.65 ps
     - 16.67 ps
   * - other cells (CKINVDC)
     - 46
     - 30.74 ps
     - 21.67 ps
     - 17.22 ps
   * - port ``core_clk``
     - 1
     - 46.92 ps
     - 31.12 ps
     - 22.20 ps

Both modes read the same figures. Fifteen pins are over 90 ps at SS, ten of
them at TT and FF: the inputs of the level-4 buffers of the drain's row 0
and row 1 trees. Each collect row's gated clock has a root BUFx8 that
drives its 16 level-4 BUFx12f buffers directly. On row 0 that net has
97 um of routed wire (40 um on M4, 55 um on M5) over a spread of about 22
by 29 um; the root's output reads 86.0 ps at SS and its farthest loads
121.7 ps. Estimated from placement, the same net reads 96.9 ps. Since the
degradation along the wire is most of the figure, a larger root alone does
not meet the limit: in a session on the sign-off layout, an SLVT twin of
the root gave 113.3 ps, a BUFx12f 103.3 ps and a BUFx16f 96.4 ps, and each
took the drain rows' clocks earlier and the setup slack from +1.434 ps to
-6.6, -10.2 and -12.2 ps.

The register clock pins stay at 48.63 ps, as the flow's repair leaves them;
the tree builder's buffering stops at the root nets of the gated row
clocks, and the flow repairs no clock net after the tree.

Released kit-update partition
-----------------------------

Run: ``tree_slew.py partition`` on the sign-off run of the released
kit-update partition (rebuilt at 0d76add; ``signoff run --release`` gave
SIGNOFF PASS, 29 passed), constraints of a950496. Excerpt:
``runs/signoff/tree_slew_kit_released.txt``. The ECO keeps the closure's
tree and adds 10% of wire capacitance on M2 to M7: the same level-4 buffer
inputs read 124.07 ps at SS, 110.06 ps at TT and 108.78 ps at FF, 21 pins
over 90 ps at SS; register clock pins 51.04 ps at SS.

Repairs tried, not adopted
--------------------------

Neither repair below reached a routed layout or the flow. Both misses
stood in ``scripts/signoff/pending`` and in the README until the repair in
the flow below closed them.

1. On the routed closure partition, before its closing threshold-voltage
   ECO: a session on the partition's own extraction gave each clock net
   with an input pin over 75 ps at SS a twin of its driver for the half of
   its loads farther from the driver, at their centre, with every other
   cell held (the four drain rows' root nets: 85.5, 89.4, 93.1 and
   121.7 ps; estimated worst after the twins 74.5 ps), and the kit-update
   ECO's route step routed the 12 changed nets. The router left shorts and
   spacing markers between these nets and unchanged nets in the drain's
   rows, on M4 at x of about 51.8, 55.9, 59.8 and 67.8 um, through two
   rounds of fresh guides: 31 signal nets with the tree's double-spacing
   rule, 11 with the default rule, and 17 when the changed clock nets were
   routed again as well. Each full route took about 10 minutes on 8
   threads.
2. In the flow, after the tree (the partition's post-tree hook), with a
   target of 65 ps on the placement estimate: five twins (the four drain
   rows' roots at 93.5 to 96.9 ps and one lane pipeline root at 66.1 ps).
   The twins halve each root's load, so the drain rows' capture clocks came
   11 to 12 ps earlier, and the repair after the tree ended at -7.06 ps of
   setup at SS, every failing endpoint a drain row register (rows 0 to 3,
   bits 20, 22 and 90), against +3.07 ps at the same point of the released
   flow. A buffer ahead of each root and its twin restored the rows' mean
   arrival to within 0.6 ps in a trial (BUFx3 or BUFx4f in LVT), but the
   step's own check then found the four leaf nets of the register tree's
   second level (``clknet_2_*__leaf_core_clk_regs``) at 72.6 to 84.6 ps
   against the 65 ps target and the clock port's net at 107.5 ps, so no
   buffer was kept and the step stopped. The clock port's net routed reads
   46.9 ps at the port and at most 33.7 ps at its clock gates, so the
   placement estimate overstates it; the leaf nets had not been judged
   before the twins, and the cause of their reading was not found.

Repair in the flow
------------------

Run: the tree step of the partition flow at e1d0a24, first as a trial from
the released closure's placement (a clone's ORFS ``do-cts``), then in
``make signoff`` from an empty build folder in a clone of e1d0a24 (the
run ``run27`` below). Excerpts: ``runs/signoff/cts_split_trial.txt`` and
``runs/signoff/cts_split_bad.txt``.

The post-tree hook now gives each clock net whose buffer loads read over
the constraints' clock-path limit, at the slow corner's placement estimate,
a level more (``flow/scripts/corr_slice_cts_split.tcl``): its loads are cut
into four groups by place and each group gets a BUFx4 at its centre, before
the repair after the tree. The four drain-row root nets are the only nets
over the limit there (93.5, 93.6, 94.4 and 96.9 ps). Choice of the new
buffer, from sessions on the released tree's database (``4_cts.odb``,
placement estimate at SS, before any repair; the rows' mean register
clock arrival before: 376.8 to 378.0 ps):

.. list-table::
   :header-rows: 1

   * - new buffer
     - rows' mean clock arrival
     - setup WNS
     - worst net that it changed
   * - none (released)
     - 376.8 to 378.0 ps
     - +3.07 ps
     - (root nets 93.5 to 96.9 ps)
   * - BUFx12f
     - 368.3 to 369.4 ps
     - -2.75 ps
     - 38.1 ps (a root net)
   * - BUFx8
     - 374.3 to 375.5 ps
     - +3.85 ps
     - 28.1 ps
   * - BUFx4
     - 385.2 to 387.2 ps
     - +10.19 ps
     - 45.3 ps

The larger buffers make the rows' clocks earlier, since the root then
drives four inputs over a short net, and the paths into the rows lose
setup; from the rows, setup has about 600 ps to spare and hold into them
at least 28 ps (sign-off layout at SS). With the BUFx4 the tree step ended
at +10.14 ps of setup and +14.89 ps of hold (released: +3.07 and +14.89),
the root nets reading 23.4 to 26.2 ps and the new nets 42.2 to 45.3 ps.
The run from an empty folder gave the same figures at the tree step, and
global route's repair ended at -0.51 ps of setup with the 10 ps margin
(released -12.73 ps), with no overflow.

The step fails where a net that it changed is still over the limit. On a
bad input, the same procedure with a 30 ps limit on the released tree,
16 nets got a level and the step stopped at ``FLW-0927`` on a new net at
37.5 ps.

The partition's timing views now carry a ``max_transition`` on each signal
pin: 90 ps on ``core_clk``, the library's 320 ps on the 128 other inputs
and 56 outputs (``view_pin_limits`` in ``flow/scripts/view_checks.tcl``),
so that the top's repairs and its electrical check judge every edge that
reaches or leaves a partition. On the previous top's database at global
route (clone at 0d76add), the placement estimate at SS read up to 562.4 ps
at partition inputs (``partition[4].slice/scan_in[1]``; 455 to 485 ps on
the next 25 pins) and 46.6 ps at the partitions' clock pins; with the
limited views, ``repair_design`` on that database inserted 234 buffers on
123 nets and left the worst partition input at 318.6 ps.

Closure partition after the repair
----------------------------------

Run: ``make signoff`` from an empty build folder in a clone of e1d0a24
(run27; build folder outside the clone, 8 flow threads, three targets at a
time). The partition's closure gave SIGNOFF PASS (28 passed; lock, frozen,
antenna, rebuilt, levels and faults not applicable): setup +5.254 ps at SS
(released +1.434 ps), hold +2.431 ps at FF (released +2.46 ps), clock-pin
slew 42.742 ps at TT, worst slew 0.2836 ns at SS, 47,596 placed cells at
53.68% utilization. Excerpt: ``runs/signoff/corr_slice_run27.txt``.

``tree_slew.py partition`` on that sign-off run passes at every corner and
mode. At SS: 1,006 buffer pins, worst 74.64 ps (a register-tree leaf
buffer's input, ``clkbuf_leaf_31_core_clk_regs/A``); 3,772 register clock
pins, worst 49.59 ps; gates 32.01 ps; inverters 51.35 ps; memory clock pins
28.37 ps; the port 46.95 ps. At TT the buffers read 61.72 ps and at FF
57.22 ps. The bad case ``tree_slew_leaf_weak`` on the same run fails as it
should: at SS the weakened buffer's output reads 106.94 ps and the
register clock pins behind it up to 107.34 ps.
Excerpt: ``runs/signoff/tree_slew_closure_run27.txt``.

Kit-update partition after the repair
-------------------------------------

Run: the same ``make signoff`` (run27). The kit-update ECO of the rebuilt
closure gave SIGNOFF PASS (29 passed; lock, antenna, rebuilt, levels and
faults not applicable; frozen passed with no change of ports, pins, pin
order, outline or logic): setup +5.244 ps at SS, hold +3.218 ps at FF,
clock-pin slew 44.942 ps at TT, worst slew 0.2712 ns at SS. Its ECO took no
clock twin and removed no clock delay stage (worst register clock-pin slew
44.94 ps at TT in its own session). Excerpt:
``runs/signoff/corr_slice_eco_run27.txt``.

``tree_slew.py partition`` on that run passes at every corner and mode: at
SS the buffers read 77.88 ps (the same leaf buffer's input), the register
clock pins 51.99 ps and the port 48.90 ps; at TT 64.35 ps and 44.94 ps, at
FF 59.62 ps and 42.47 ps. Excerpt: ``runs/signoff/tree_slew_kit_run27.txt``.

The top at global route
-----------------------

Run: sessions on the top's global-route database (``5_1_grt.odb``) of the
previous build (clone at 0d76add, views without pin limits) and of run27
(views of e1d0a24), each with the partition's SS view and the kit's SS
libraries, placement estimate at SS.

.. list-table::
   :header-rows: 1

   * - build
     - worst partition input
     - partition clock pins
     - worst partition output
     - pins over their limit
   * - previous (0d76add)
     - 562.4 ps (``partition[4].slice/scan_in[1]``)
     - 46.5 to 46.6 ps
     - 173.9 ps
     - not judged (no limit in the views)
   * - run27 (e1d0a24)
     - 204.0 ps (``partition[7].slice/pass_sin[7]``)
     - 46.5 to 46.7 ps
     - 172.2 ps
     - none (``report_check_types -max_slew -violators``)

The top's flow met the views' limits with its own repairs, which now see
them. Their counts (``RSZ-0034``/``RSZ-0038``) are close to the previous
build's, since most of their work is elsewhere: in global placement 3,765
buffers on 1,594 nets and 1,262 on 677 (previous 3,727 on 1,590 and 1,467
on 785), after placement 28 buffers on 14 nets (previous 1 on 1), and
after global route 25 on 17 (previous 12 on 12). The top's repair after
global route ended at +8.85 ps of setup at SS (previous build +5.24 ps)
and +26.95 ps of hold. These are estimates before routing; the routed
tops' figures come from their sign-off, which has not run yet (below).

Closure top of run27
--------------------

The top's post-route ECO ended and ``signoff run signoff/efate_corr.toml``
gave SIGNOFF PASS (29 passed; lock, frozen, antenna, rebuilt and faults not
applicable): setup +9.38 ps at SS, hold +7.51 ps at FF, and the electrical
check, which now judges the partitions' pins against the views' limits,
found 0 pins over at every corner and mode, worst 0.3181 ns at SS
(``cube_bus/place11632/A``, a top pin).

The own check ``tree_slew_top`` as run27 built it (e1d0a24) failed on this
run before reading a pin: "the kit's Liberty files give 2 default slew
limits, not one". The SIMPLE libraries of the kit give a
``default_max_transition`` of 4000 ps, the others 320 ps; the check took
the top's session's Liberty list, in which both kinds stand. Once it took
the strictest value, it found no pin inside any partition behind any of
the 1,016 partition inputs, since it matched each load's name against its
instance's name as a pattern, in which ``partition[7].slice`` stands for
``partition7.slice``. Both are mended at b200c4c. The top mode's bad case
had counted as failing on a crash of its own edit script, which read a
variable of the session (``count``) as its dictionary; it now runs in a
procedure of its own, and the check harness takes an expected failure for
a bad case (``--expect``), which caught the bad case while the check still
read no load (it failed on the clock tree alone).

The mended check (b200c4c) on run27's closure sign-off run, in a copy of the
checkout with ``build/`` linked to run27's build folder
(``scripts/signoff_checks.sh --out`` elsewhere): the partitions' trees pass
at every corner and mode (buffers 74.64 ps at SS, 61.72 ps at TT, 57.22 ps
at FF, register clock pins 49.59 ps at SS, the same as the partition run),
and the partition inputs fail at SS in both modes:

.. list-table::
   :header-rows: 1

   * - corner
     - worst pin inside a partition behind an input
     - pins over 320 ps
   * - SS
     - 341.60 ps at ``partition[7].slice/wire4548/A`` (``BUFx12f``) from
       ``code_block[6]``, driven by ``place12330/Y`` at 146.07 ps
     - 8 in each mode, all the first buffers of ``code_block[6]`` and
       ``code_block[7]``
   * - TT
     - 319.70 ps at ``partition[6].slice/wire4547/A`` from
       ``code_block[7]``
     - none
   * - FF
     - 315.87 ps at the same pin
     - none

The bad case ``tree_slew_partition_weak`` fails as it should on both of its
edits: the weakened leaf buffer of ``partition[0]`` at 106.94 ps (its
register clock pins 107.53 ps), and the net given 150 fF more, which
reaches ``partition[0].slice/hold9164/A`` behind ``chip_buffer`` at
591.82 ps. The top's own tree has no limit in its constraints; its buffers
read 115.06 ps at SS (``clock_branch_0/A``), its register clock pins
46.34 ps. Excerpt: ``runs/signoff/tree_slew_top_run27.txt``.

Cause
~~~~~

The pins over the limit are each the first cell of a partition input, 130
um from its pin: ``code_block[6]`` enters at (1.06, 190.54) um on the
north edge and reaches ``wire4548`` at (1.89, 61.83) um. The placer pulls
an input's port buffer, or the buffer that its timing mode puts before it,
towards the loads. The partition's sign-off drives the pin with a
``BUFx4`` and no wire and reads 258.63 ps at ``wire4548/A`` at SS; the top
judges the pin itself, which its sign-off session read at 167.94 ps
against 320. Neither level holds the end of the partition's wire with the
top's real edge at the pin; read flat, it is 341.60 ps.

Limits on the views' pins below the kit's were tried and are not adopted.
In the partition's view session at SS, ``code_block[6]``'s load read
220.5 ps with a ``BUFx12f`` at the pin (12.2 ps there), 258.6 ps with a
``BUFx4`` (107.5 ps), 319.4 ps with a ``BUFx2`` (210.1 ps) and 476.9 ps
with an ``INVx1`` (413.7 ps), so a limit of about 195 ps at the pin
would hold the load within 310 ps. The top's layout already meets such
limits at the pins that fail: ``partition[7].slice/code_block[6]`` reads
167.94 ps, ``partition[6].slice/code_block[7]`` 135.47 ps against about
163 ps. Read flat, where the top's driver charges the whole net, the
loads of the 15 worst inputs are about 19 to 48 ps slower than the view's
ramp at the pin predicts (each taken along the view's slope near its
limit, 0.6), so a view's limit cannot bound them without a margin of that
size.

Trial of input buffers at the pins
----------------------------------

Run: t28, ``make signoff-run-slice`` in a clone of 270e854 with an empty
build folder (8 flow threads, beside run27's kit-update top sign-off). At
270e854 the partition's ``POST_GLOBAL_PLACE_TCL`` moved each input's first
cell, its port buffer or a buffer that the placer's timing mode had put
before it, beside its pin (all 126, the farthest by 130.0 um), before the
resizer's repair. Every data input's first cell then stood within 4.7 um
of its pin, and with the sign-off's ``BUFx4`` at the pin the worst of them
read 16.4 ps at SS (258.63 ps at ``wire4548/A`` in run27).

The partition failed sign-off (24 passed; slack, clocks, electrical and
record failed). The moved buffers now drove the whole wire to their
registers, which the resizer did not split: ``wire4547`` (``BUFx12f``),
moved to (1.19, 188.46) um, drove ``code_block_q[7]$_DFF_P_/D`` at (1.51,
24.03) um at 413.4 ps at SS (14 pins over at SS, 19 at TT and FF); setup
missed by 53.5 ps at SS (7 endpoints, ``control.coefficients[27]`` to
``interpolate/product[0][143]``), and one register clock pin read 68.9 ps
at TT against 60. The flow went back to e1d0a24's hooks at ac82eb7, and the
hook stays in ``flow/trials/corr_slice_port_buffers.tcl``, outside the
build. The resizer's repair after the move (``3_4_place_resized``) changed no
cell: 46,094 instances before and after, as in run27, so on its placement
estimate the 164 um wire behind the moved ``BUFx12f`` was within the
limits that sign-off's extracted wire broke. A mend that moves the buffers
must also repair the wire that they then drive (a length bound, or the
repair on the routed estimate), and keep the partition's timing; neither
was tried.

Kit-update top of run27
-----------------------

Run: the same ``make signoff`` (run27). The kernel's out-of-memory killer
stopped the top's kit-update ECO in its detailed route (22.3 GB) while the
closure group's flat checks ran beside it, which stopped ``make signoff``;
``make signoff-top-kit`` and then ``make signoff-run-top-kit`` in the same
clone and build folder resumed it from its stamps. Since b200c4c the
closure group waits for both top ECOs. ``signoff run signoff/efate_corr_eco.toml`` gave SIGNOFF PASS
(30 passed; lock, antenna, rebuilt and faults not applicable): setup
+10.49 ps at SS, hold +3.941 ps at FF, worst slew 0.3109 ns at SS with the
partitions' pins judged against the views' limits, 0 pins over. Excerpt:
``runs/signoff/efate_corr_eco_run27.txt`` (the closure top's is
``runs/signoff/efate_corr_run27.txt``).

The mended ``tree_slew.py top`` (b200c4c) on that run and the kit-update
partition's: the partitions' trees pass (buffers 77.88 ps at SS, 64.35 ps
at TT, 59.62 ps at FF; register clock pins 51.99 ps at SS), and the
partition inputs fail at SS and TT in both modes, 2 pins each, the first
buffers of ``code_block[6]`` in ``partition[3]`` and ``partition[7]``,
which ``place12330`` drives: 358.87 ps at SS (the driver's output 154.72
ps), 331.57 ps at TT, 319.12 ps at FF (passes). Excerpt:
``runs/signoff/tree_slew_top_kit_run27.txt``.

Repair in the partition: each input's first cell at its pin
-----------------------------------------------------------

Flow at c36bdee: the partition's ``POST_GLOBAL_PLACE_TCL``
(``flow/scripts/corr_slice_pin_buffers.tcl``) puts a ``BUFx6f`` at the pin
of every input whose port buffer the placer left more than 20 um inside,
in front of that buffer, which stays where the placer put it; the net from
each of the 126 signal inputs to its first cell is then held don't-touch,
so that no later repair puts a cell between them or takes the first cell
out. The wire from the pin buffer on is the partition's own net, which its
repair and sign-off see with a real driver; the top's edge ends at the pin
buffer's input, beside the pin, which the views' 320 ps limit judges. The
partition's views fail the flow where an input's first cell has left its
pin's reach: on run27's final partition that check fails as it should, with
16 inputs whose first cell lies 42.3 to 131.2 um from the pin.

Unlike the trial above, no buffer moves: the wire behind the pin buffer is
the one that run27's partition signed off with an ideal ``BUFx4`` at the
pin (258.63 ps at ``wire4548/A`` at SS).

Run: run29, ``make signoff`` from an empty build folder in a clone, three
times:

- at b6786ec the first cells were held don't-touch as well, and the
  closure ECO's flavour swaps stopped on a pin buffer (``ODB-0368``, odb
  gives no new master to a don't-touch instance). The placement had given
  19 inputs a pin buffer (their port buffers up to 131.2 um away), and at
  global route every first cell stood within 17.8 um of its pin. In a session on that
  build's global-route database, a held input net alone kept all 19 pin
  buffers from ``remove_buffers``, while a port buffer on a free net was
  removed; since 381e68c only the nets are held.
- at 381e68c the placement gave the same 19 pin buffers, the views' check
  found every first cell within 17.8 um of its pin on the final layout,
  and the partition's sign-off failed one item: clocks, a register clock
  pin at 68.538 ps at TT in both modes against 60
  (``collect/index[0]$_SDFFE_PP0P_/CLK``, 1 of 3,764 pins); every other
  item passed, slack among them. The tree builder had hung that register
  on a level-2 net of the tree with 13 buffers, four of them the memories'
  clock buffers, 53.1 um from its driver; run27's tree had no register on
  such a net. Since c36bdee the post-tree hook gives each register on a
  net that drives two or more buffers a ``BUFx4`` leaf of its own
  (``FLW-0914``).
- at c36bdee the tree step gave ``collect/index[0]`` its leaf
  (``clkbuf_register_0``, the only register on such a net), and the
  partition's closure gave SIGNOFF PASS (28 passed; lock, frozen, antenna,
  rebuilt, levels and faults not applicable): setup +7.276 ps at SS
  (run27 +5.254 ps), hold +1.131 ps at FF on ``pass_cos[11]`` to
  ``pass_cos_q[11]`` (run27 +2.431 ps), register clock pins 38.783 ps at
  TT, worst slew 0.2636 ns at SS (run27 0.2836 ns at ``wire4547/A``),
  47,575 placed cells at 53.65% utilization. The views' check found every
  first cell within 17.8 um of its pin. Excerpt:
  ``runs/signoff/corr_slice_run29.txt``.

The hold margin on the inputs is thinner than before: the held input nets
take no hold buffer in front of the first cell, so the repair puts it
behind.

Run32, ``make signoff`` from an empty build folder in a clone of 2d5bfad
(the partition flow of c36bdee; a5a65b7 changed only the top's post-route
stage), built and signed off both partitions:

- the closure partition gave SIGNOFF PASS (29 passed, lock among them;
  frozen, antenna, rebuilt, levels and faults not applicable) with every
  item that run29's excerpt cites equal to run29's, setup +7.276 ps and
  hold +1.131 ps among them (``runs/signoff/corr_slice_run32.txt``). The
  own check ``tree_slew``, partition mode, run on that sign-off folder
  passes: buffer inputs 76.28 ps at SS, 62.47 ps at TT and 57.33 ps at FF
  (``clkbuf_leaf_31_core_clk_regs/A``), register clock pins 45.94 ps at
  SS, the same in both modes (``runs/signoff/tree_slew_closure_run32.txt``);
- the kit-update partition gave SIGNOFF PASS (30 passed): setup
  +5.463 ps, hold +3.245 ps at FF on ``pass_cos[11]``, worst slew
  0.2766 ns, register clock pins 41.098 ps at TT
  (``runs/signoff/corr_slice_eco_run32.txt``); ``tree_slew`` passes:
  buffer inputs 79.87 ps at SS, 65.38 ps at TT and 59.97 ps at FF, register
  clock pins 48.66 ps at SS (``runs/signoff/tree_slew_kit_run32.txt``).

Both ``tree_slew`` figures were read by running the check by hand on the
run's two partition sign-off folders while the tops were building; the
run's own check group, which runs the same checks with their bad cases,
waits for the tops and had not run when this was written. The tops of
this flow, and with them the flat reading of the partition inputs, were
still building (the closure top in its detailed route, five hours from the
start), so the figures above for the tops are run27's, of the previous
flow.


Not run
-------

On the flow of c36bdee, run29 and run32 have built and signed off both
partitions; both tops, the interrupt ECO and every top-mode ``tree_slew``
are still to run.

The interrupt ECO of run27's kit-update top was started and stopped in its
route, to leave memory for the partition's trial beside it, so no
interrupt top was built from e1d0a24 and ``tree_slew_irq`` has not run.
The interrupt ECO changes no cell on the nets into the partitions (it adds
its cells beside the register file and locks every other cell), so its top
keeps the kit-update top's partition inputs; this is reasoned, not
measured. The repair of c36bdee has not yet reached a top: the miss
stands on both run27 tops and is listed in ``scripts/signoff/pending``.

