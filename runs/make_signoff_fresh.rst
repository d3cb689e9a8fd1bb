make signoff from an empty build folder
=======================================

``make signoff`` ran once from an empty build folder, in a fresh clone of
c44e881 with ``build/`` linked to an empty folder, at the flow's pinned
thread counts (8 for the partition's stages, 6 for the top's). It did not
finish: the kernel's OOM killer stopped the top's post-route detailed route
(``5_4_eco_route``, 22.9 GB resident) 2 h 34 min in, while sign-off runs of
the ECO builds ran beside it in the other build folder::

    Out of memory: Killed process 31957 (openroad.bin) total-vm:23474416kB, anon-rss:22857300kB
    make[2]: *** [/opt/orfs/flow/Makefile:839: run] Error 137
    make[1]: *** [flow/efate_corr.mk:148: efate_corr-eco] Error 2

What it rebuilt, compared with the persistent build folder whose layouts
the README's tables and the release name:

.. list-table::
   :header-rows: 1

   * - level and stage
     - fresh build against the persistent one
   * - partition: netlist, placement, detailed route
     - ``1_2_yosys.v``, ``3_place.odb`` and ``5_route.odb`` byte-identical
   * - partition: closed layout (ECO and one-row landings)
     - ``closed/6_final.odb`` byte-identical; the GDS differs only in its
       header: an XOR of every layer (KLayout, whole die) is empty
   * - partition: hand-off views
     - LEF, netlist and the Liberty at SS, TT and FF byte-identical; the
       SPEF differs (its header carries the date)
   * - top: netlist to detailed route
     - ``1_2_yosys.v``, ``2_floorplan.odb``, ``3_place.odb``, ``4_cts.odb``,
       ``5_1_grt.odb``, ``5_2_route.odb`` and ``5_3_fillcell.odb``
       byte-identical
   * - top: post-route repair sessions
     - ``5_4_1_eco_setup.odb`` to ``5_4_4_eco_setup.odb`` byte-identical
   * - top: post-route routes, finish, views (resumed, below)
     - ``6_final.v`` byte-identical; the DEF written from each
       ``6_final.odb`` byte-identical, header included; the two odb files
       differ in data that the DEF does not carry, which was not read
       further
   * - both sign-off runs; the ECO builds; hand-off; own checks
     - not reached

The top's remaining closure steps were then run in the same folder and
clone, with nothing else loading the machine: ``make efate_corr-eco
efate_corr-final efate_corr-picture efate_corr-views`` (2 h 6 min, of
which the two post-route detailed routes took about 1 h 45 min). Its logs
give the same counts as the persistent build's (2,867 nets routed again,
DRT-1231 on ``register_file/code[82]$_DFFE_PP_/SI`` and its five nets
released, 370 markers, 309 nets in the first marker round).

The partition's closure took 25 minutes from an empty folder to its
hand-off views, and the top 1 h 39 min to the end of its detailed route
and 2 h 6 min more to its views. The committed flow of c44e881 thus
rebuilds both levels' closed layouts exactly. The run does not show the
sign-off verdicts or the ECO builds from an empty folder, and the resumed
part was not ``make signoff`` itself but the same targets in its order. Issue of memory: the top's detailed routes need about 23 GB,
so nothing that loads the top (a sign-off run with four jobs, flat timing)
may run beside them on this 47 GB machine. ``make -j3 signoff`` overlaps
no such step with a top route except the partition's sign-off and ECO,
which load the partition alone.

Second run, with stamps (9317404)
---------------------------------

Since a session is shorter than ``make signoff``, and every target reran
its steps whatever the files' dates, a stopped run could not go on. From
9317404 each target of ``make signoff`` runs through ``scripts/stage.py``,
which writes a stamp under ``build/stamps`` once the target has passed:
the key hashes the committed build inputs, the tools' versions, the flow's
Makefile and platform configuration and the stamps of the targets that it
reads, and the stamp records the hashes of its outputs
(``flow/stage_outputs.txt``). It was tried before the run: a second call
skipped ``macro-views``, a changed output and a changed constraint file
each made it run again, a changed README did not change the key, and a
stamp that a target follows but that is missing stopped it with an error.

The run: ``make -j3 signoff`` in a fresh clone of 9317404 with ``build/``
linked to an empty folder, started at 12:48:45 with an empty HOME, the
flow's pinned thread counts and nothing else running. Stamps' times and
results, against the persistent build folder of the README's tables:

.. list-table::
   :header-rows: 1

   * - target
     - done at
     - result against the persistent build
   * - partition: synthesis to detailed route
     - 13:13:45
     - ``1_2_yosys.v``, ``3_place.odb``, ``4_cts.odb``, ``5_route.odb`` and
       ``6_final.odb`` byte-identical
   * - partition: closed layout (``corr_slice-eco``) and views
     - 13:18:29
     - ``closed/6_final.odb`` and ``6_final.v`` byte-identical; GDS equal
       but for the dates of 235 structure and library records
       (``runs/gds_compare.py``); LEF, netlist and the Liberty at SS, TT
       and FF byte-identical
   * - partition: sign-off (closure)
     - 13:39:54
     - SIGNOFF PASS, 28 passed; every figure of report.json equal to the
       persistent run's (setup +1.434 ps at SS, hold +2.46 ps at FF, IR
       0.786%) but the simulation's run time
   * - partition: kit-update ECO and its views
     - 14:25:58
     - ``kit/6_final.v`` and ``kit/6_final.def`` byte-identical, the odb
       not; GDS equal but for 226 date records; the ECO views' Liberty at
       SS, TT and FF, LEF and netlist byte-identical
   * - partition: sign-off (ECO)
     - 14:46:29
     - SIGNOFF PASS, 29 passed; every figure equal to the persistent run's
       (setup +5.167 ps at SS, hold +3.256 ps at FF) but the simulation's
       run time
   * - top: synthesis to detailed route
     - 14:25:21
     - ``5_2_route.odb`` and ``5_3_fillcell.odb`` byte-identical
   * - top: post-route stage, finish, picture, views
     - 16:29:45
     - ``6_final.v`` and ``6_final.def`` byte-identical, the odb files of
       the post-route stage not; GDS equal but for 269 date records; the
       routed picture byte-identical to runs/efate_corr_routed.png; the
       top's views (Liberty at SS and FF, LEF, netlist) byte-identical to
       the hand-off's closure views
   * - feed points (``sources-check``)
     - 16:29:47
     - passed
   * - top: kit-update ECO (``efate_corr-kit-eco``)
     - 17:31:15
     - ``kit/6_final.v`` and ``kit/6_final.def`` byte-identical; GDS equal
       but for 260 date records. Every session of this run read the
       partition's final ECO views, where the persistent build's
       replacement, repair, clock and route sessions had read those of
       55db25f: the repair log is the same line for line but for paths,
       and the result is the same layout
   * - top: sign-off (closure)
     - 18:15:24
     - SIGNOFF OPEN, 28 passed, open only ir (6.496% on VDD, 4.281% on VSS,
       the 'tool:' row), levels passing on this run's partition sign-off;
       every figure of report.json equal to the persistent run's but the
       simulation's run time (runs/signoff/efate_corr_fresh.txt)
   * - hand-off (``make handoff``), beside the top's sign-offs
     - 17:43:18
     - both levels and builds written; ``check_handoff.py`` passed on all
       four folders (PASS handoff)
   * - top: sign-off (ECO)
     - 18:57:48
     - SIGNOFF OPEN, 29 passed, open only ir (6.523% on VDD, the 'tool:'
       row); setup +6.571 ps at SS, hold +3.328 ps at FF; every figure of
       report.json equal to the persistent run's but the simulation's run
       time (runs/signoff/efate_corr_eco_fresh.txt)

``runs/gds_compare.py`` was seen to fail on a copy of the partition's ECO
GDS with one bit flipped mid-file ("difference outside a date field").

The top's closure took 3 h 11 min from the partition's views, with the
partition's sign-off, ECO and ECO sign-off beside it (done 1 h 43 min
before the top's closure). The partition's ECO route (14 to 15 GB) ran
beside the top's detailed route (22.8 GB); the least free memory seen in
one-minute samples was 10.9 GB.

The excerpts runs/signoff/corr_slice_fresh.txt, corr_slice_eco_fresh.txt
and efate_corr_fresh.txt are the sign-off lines of this run's log. In the
fresh clone no lock folder stands beside the checkout, so each of these
runs gives lock as not applicable, since it finds no lock to compare
with (the excerpts shorten that line); the persistent runs of the README's tables compared the
committed limits with the lock and passed it.

Against the persistent runs, the counts of passed checks differ only by
lock (not applicable here, passed there) and record (passed here; not
applicable in the persistent closure runs, which were written by runs
without it): the checks' verdicts are otherwise the same. The project's
own checks (``scripts/signoff_checks.sh``) ran as the last step: 35
passed, 0 open, 0 failed, among them scan shift through every chain of the
final top (2,598 s), flat timing of both builds, top_ir 1.52% and
top_ir_kit, ir_sum and ir_sum_kit, the SLVT shares and the kit checks
(runs/signoff/own_checks_fresh.txt).

``make -j3 signoff`` ended with exit status 0 at 19:54:11, after 7 h 5 min
of wall-clock time, in one piece: no target was resumed, and the stamps
served only to record what had passed. Its largest process held 24.7 GB.
So one ``make signoff`` from an empty build folder rebuilt both levels and
both builds to GDS, gave SIGNOFF PASS at ``corr_slice`` and
``corr_slice_eco`` and SIGNOFF OPEN at ``efate_corr`` and
``efate_corr_eco`` on the ir row alone, wrote and checked the hand-off and
passed every own check.

Third run, with the abstract's supply pins at the landings (3ae8fa8)
--------------------------------------------------------------------

The partition's abstract changed after the second run: its supply pins
are now the M5 straps at the top's landing points alone
(``flow/scripts/landing_pins.tcl``, runs/efate_corr_ir.rst), which
changes the partition's views and every top session that reads them.
``make -j3 signoff`` therefore ran again in a fresh clone of 3ae8fa8 with
``build/`` linked to an empty folder, started at 03:04:35 with an empty
HOME and the flow's pinned thread counts. From 05:35 to 06:51 a scratch
trial of the partition's ECO route (4 threads, 14.9 GB at its peak; in
its own clone and folder, runs/corr_slice_kit_eco.rst, Signal nets alone
at DRT-1231) ran beside it; nothing else did. Stamps' times and results,
against the persistent build folder of the README's tables:

.. list-table::
   :header-rows: 1

   * - target
     - done at
     - result against the persistent build
   * - partition: synthesis to detailed route
     - 03:26:42
     - ``1_2_yosys.v``, ``3_place.odb``, ``5_route.odb`` and
       ``6_final.odb`` byte-identical
   * - partition: closed layout (``corr_slice-eco``) and views
     - 03:31:20
     - ``closed/6_final.odb`` and ``6_final.v`` byte-identical; GDS equal
       but for 235 date records (``runs/gds_compare.py``); LEF, netlist
       and the Liberty at SS, TT and FF byte-identical, the LEF with its
       supply pins at the landings; the view SDC equal but for the order
       of two derate lines, the SPEF but for its header's date
   * - partition: sign-off (closure)
     - 03:51:25
     - SIGNOFF PASS, 28 passed; every figure of report.json equal to the
       persistent run's (setup +1.434 ps at SS, hold +2.46 ps at FF, IR
       0.786%) but the simulation's run time
       (runs/signoff/corr_slice_fresh3.txt)
   * - partition: kit-update ECO and its views
     - 04:36:29
     - ``kit/6_final.v`` and ``kit/6_final.def`` byte-identical, the odb
       not; GDS equal but for 226 date records; LEF, SDC, netlist and
       the Liberty at SS, TT and FF of the ECO views byte-identical
   * - partition: sign-off (ECO)
     - 04:57:00
     - SIGNOFF PASS, 29 passed; every figure equal to the persistent
       run's (setup +5.167 ps at SS, hold +3.256 ps at FF) but the
       simulation's run time (runs/signoff/corr_slice_eco_fresh3.txt)
   * - top: synthesis to detailed route
     - 04:35:55
     - ``1_2_yosys.v``, ``2_floorplan.odb``, ``3_place.odb``,
       ``4_cts.odb``, ``5_1_grt.odb``, ``5_2_route.odb`` and
       ``5_3_fillcell.odb`` byte-identical
   * - top: post-route stage, finish, picture, views
     - 06:34:22
     - ``6_final.v`` and ``6_final.def`` byte-identical, the odb not; GDS
       equal but for 269 date records; the top's views (LEF, SDC,
       netlist, Liberty at SS, TT and FF) byte-identical, the SPEF not
       compared past its header. The routed picture is byte-identical
       to the persistent build's and differs from the one of 9317404 in
       the partitions' pin shapes; runs/efate_corr_routed.png is now this
       run's
   * - feed points (``sources-check``)
     - 06:34:23
     - passed
   * - top: kit-update ECO (``efate_corr-kit-eco``)
     - 07:29:48
     - ``kit/6_final.v`` and ``kit/6_final.def`` byte-identical, the odb
       not; GDS equal but for 260 date records
   * - hand-off (``make handoff``), beside the top's closure sign-off
     - 07:41:24
     - both levels and builds written; ``check_handoff.py`` passed on
       each (PASS handoff)
   * - top: sign-off (closure)
     - 08:11:09
     - SIGNOFF PASS, 29 passed, levels passing on this run's partition
       sign-off; every figure of report.json equal to the persistent
       run's (setup +12.3 ps at SS, hold +5.9 ps at FF, IR 1.163%) but
       the simulation's run time (runs/signoff/efate_corr_fresh3.txt)
   * - top: sign-off (ECO)
     - 08:52:32
     - SIGNOFF PASS, 30 passed; every figure of report.json equal to the
       persistent run's (setup +6.571 ps at SS, hold +3.328 ps at FF, IR
       1.194%) but the simulation's run time
       (runs/signoff/efate_corr_eco_fresh3.txt)
   * - own checks (``scripts/signoff_checks.sh``), the last step
     - 09:52:27
     - 43 passed, 0 open, 0 failed (runs/signoff/own_checks_fresh3.txt),
       among them scan shift through every chain of the final top
       (2,794 s), flat timing of both builds, ``landing_pins`` on the
       four partition abstracts, top_ir (0.84% on VDD, 1.03% on VSS) and top_ir_kit (0.84%, 1.05%), ir_sum on
       sign-off's figures (1.79% / 1.82% for the closure, 1.80% / 1.85%
       for the ECO, against 3%), the SLVT shares and the kit checks
       (81 and 82 instances changed besides the replacements, 0.17% and
       0.21%)

``make -j3 signoff`` ended with exit status 0 at 09:52:27, after 6 h
48 min of wall-clock time, in one piece: no target was resumed and every
target ran (no stamp was there to skip one). Its largest process, the
top's post-route detailed route, held 24.1 GB; the least free memory in
one-minute samples was 9.5 GB, at 06:16, with the scratch trial's route
beside the top's. So one ``make signoff`` from an empty build folder at
3ae8fa8 rebuilt both levels and both builds to GDS, gave SIGNOFF PASS at
``corr_slice``, ``corr_slice_eco``, ``efate_corr`` and
``efate_corr_eco``, wrote and checked the hand-off folders and passed
every own check. As in the earlier runs, lock is not applicable in the
fresh clone, since no lock folder stands beside it (the excerpts shorten
that line). The tops therefore count one check fewer than their
persistent runs, which compared the committed limits with the lock and
passed it; the partitions' counts are equal, since their persistent runs
passed lock but had record not applicable and these pass record. The
checks' verdicts are otherwise the same.

Fourth run, with the interrupt ECO (e1f613b)
--------------------------------------------

The interrupt ECO (``efate_corr_irq``) and its check groups joined
``make signoff`` after the third run, and from e1f613b ``make signoff``
runs its parts three at once by itself, the longest chain first, with the
scan shifts through the tops' chains on the final databases beside the
sign-off runs (doc/build.rst). ``make signoff SIGNOFF_FLAGS=--release`` ran
in a fresh clone of e1f613b with ``build/`` linked to an empty folder,
started at 19:48:38 with an empty HOME, the flow's pinned thread counts and
nothing else running but CI (``.ci/run`` on e748fe9, whose build inputs
are e1f613b's, from 21:40 to 21:56, while the top's post-route stage ran
alone). The clone stood beside the lock folder, so lock was compared in
every run and passed. Every sign-off run had the release bars.

The machine (``build/machine_speed.txt``, written first): AMD EPYC, 15
cores, 47.2 GB; SHA-256 over 8 GB took 4.50 s in one process and 4.84 s in
one process on each of the 15 cores.

Stage times from ``build/stage_times.txt`` (``scripts/stage.py times``),
hours from the start:

.. list-table::
   :header-rows: 1

   * - target
     - start
     - end
     - minutes
   * - partition: synthesis to detailed route (``corr_slice-route``)
     - 0:00:01
     - 0:22:22
     - 22.4 (detailed route 12.6)
   * - partition: finish, closing ECO and views
     - 0:22:22
     - 0:26:53
     - 4.5
   * - partition: sign-off (closure)
     - 0:26:53
     - 0:46:18
     - 19.4
   * - partition: kit-update ECO and its views
     - 0:46:19
     - 1:29:03
     - 42.7
   * - interrupt sources, rules and patched synthesis
     - 1:29:03
     - 1:29:51
     - 0.8
   * - partition: sign-off (kit update)
     - 1:29:03
     - 1:48:51
     - 19.8
   * - top: synthesis to global-route repair
     - 0:26:53
     - 0:48:14
     - 21.4
   * - top: detailed route (``efate_corr-route``)
     - 0:48:14
     - 1:28:33
     - 40.3
   * - top: post-route stage (``efate_corr-eco``)
     - 1:28:33
     - 3:23:07
     - 114.6
   * - top: finish, picture, views, feed points
     - 3:23:07
     - 3:29:43
     - 6.6
   * - top: sign-off (closure)
     - 3:29:43
     - 4:12:28
     - 42.8
   * - top: kit-update ECO
     - 3:29:42
     - 4:26:26
     - 56.7
   * - interrupt ECO (``irq-eco``)
     - 4:26:27
     - 4:57:58
     - 31.5
   * - top: sign-off (kit update)
     - 4:26:27
     - 5:09:14
     - 42.8
   * - hand-off (``make handoff``, all three builds)
     - 5:09:15
     - 5:25:24
     - 16.1
   * - top: sign-off (interrupt ECO)
     - 4:57:59
     - 5:44:04
     - 46.1

The own checks are no stage and have no line there; their logs' dates and
seconds give: ``closure-layout`` (the scan shift through the closed top's
chains, 3,030 s) from 3:29:43 beside the top's closure sign-off and
kit-update ECO; ``closure`` (19 checks) after the top's closure sign-off;
``kit`` (18) after the hand-off; ``irq-layout`` (9, the scan shift through
the interrupt top's chains 2,917 s of it) from 4:58 beside the interrupt
ECO's sign-off, ending at 5:46:53; and ``irq`` (5) after that sign-off.

Results against the persistent build folder, whose layouts the README's
tables and release 1.2 name:

.. list-table::
   :header-rows: 1

   * - what
     - result
   * - partition: netlist, closed layout, kit-update layout, views
     - ``1_2_yosys.v``, ``closed/6_final.odb``, ``closed/6_final.v``,
       ``kit/6_final.v`` and ``kit/6_final.def`` byte-identical; the
       closure's and the ECO's LEF and Liberty (SS, FF) byte-identical;
       the GDS files equal but for 235 and 226 date records
       (``runs/gds_compare.py``)
   * - top: closure and kit-update ECO
     - ``1_2_yosys.v``, ``5_2_route.odb``, ``6_final.v`` and
       ``6_final.def`` of the closure and ``kit/6_final.v`` and
       ``kit/6_final.def`` byte-identical; GDS equal but for 269 and 260
       date records; the routed picture byte-identical to
       runs/efate_corr_routed.png
   * - interrupt ECO
     - ``irq/6_final.v``, ``irq/6_final.def`` and the list of new cells
       byte-identical to those of the recorded sign-off (88bc119); the odb
       not; GDS equal but for 260 date records. The route ended with 0
       violations and no DRT-1231
   * - sign-off, ``--release``, all five
     - SIGNOFF PASS at each: ``corr_slice`` 29 passed, ``efate_corr`` 30,
       ``corr_slice_eco`` 30, ``efate_corr_eco`` 31, ``efate_corr_irq`` 31
       (runs/signoff/\*_release13.txt). Every figure and every item of each
       report.json equal to the persistent runs' but the simulation's run
       time, the folders' names, lock (passed here, not applicable in the
       third run) and record (passed here, not applicable in the interrupt
       ECO's recording run)
   * - own checks
     - 51 passed, 0 open, 0 failed (runs/signoff/own_checks_release13.txt),
       each figure as in own_checks_fresh3.txt and own_checks_irq.txt
   * - hand-off
     - written for both levels and all three builds, and checked (PASS
       handoff)

``make signoff SIGNOFF_FLAGS=--release`` ended at 01:35:31 after 5 h 46 min
53 s of wall-clock time, in one piece and with no error in its log (its
exit status was not captured), with every target run (no stamp was
there to skip one) and the summary of the own checks passing as its last
step (runs/signoff/make_signoff_release13_times.txt). The largest process
in the flow's logs was the top's detailed route (23.2 GB); the least free
memory in one-minute samples was 7.2 GB, at 00:03, with the top's
kit-update ECO route, the closure top's sign-off and the scan shift side
by side.

Where the time went: one chain sets the whole run, the partition's
closure (27 minutes), the top's closure (3 h 3 min, of which the
post-route stage with its two detailed routes took 1 h 55 min), the top's
kit-update ECO (57 minutes), the interrupt ECO (32 minutes), and then the
interrupt ECO's sign-off (46 minutes) beside the checks of its database
(49 minutes). All that runs beside the chain (the partition's sign-offs
and ECO, the closure top's sign-off, the kit-update sign-off, the hand-off
and the other checks) ended before it. Against the third run (6 h 48 min,
without the interrupt ECO), the top's closure sign-off and its checks no
longer wait for the kit-update ECO, and the scan shifts (47 to 50 minutes
each) start from the final databases instead of after their sign-off
runs. The interrupt ECO's sign-off took 46 minutes here, against 35 alone,
since the kit-update sign-off and three heavy checks ran beside it; its
drc started 30 minutes in. The top's stages keep the flow's pinned six
threads and the partition's eight, so a result repeats exactly; the cores
that one flow step leaves idle are taken by the parts beside it.

The stage times of this machine are those of the third run to the minute
(partition 27 minutes, top's closure 3 h 3 min, kit-update ECO 55 to 57
minutes). A machine of the same kind may be slower: a clean checkout of
1404881 took 3 h 1 min to the partition's closure sign-off on one such
machine, against 46 minutes here. ``build/machine_speed.txt`` gives the
figures by which two machines can be set side by side; none was written
on that machine, so its ratio to this one is not known.

The partition's timing views were also read for the kit's trap of views
written with several corners loaded: each view is written in a session of
its own with the corner's libraries alone and the clock port undriven
(``flow/scripts/corr_slice_views.tcl``), and the clock-to-output of
``map_valid`` reads 241 to 346 ps in the FF view and 412 to 643 ps in the
SS view of the closure (245 and 418 ps at the least load in the ECO's
views), so the fast view carries the fast delays.

Fifth run, on a second machine (33ce3fc)
----------------------------------------

The machine that held the fourth run was replaced between sessions, and
its build folder went with it. ``make signoff SIGNOFF_FLAGS=--release``
ran again in a fresh clone of 33ce3fc, whose build inputs are those of
e1f613b, with ``build/`` linked to an empty folder and an empty HOME,
from 02:08:58 on 2026-12-28. The machine is of the same kind (AMD EPYC,
15 cores, 47.2 GB), but SHA-256 over 8 GB took 5.72 s in one process and
5.89 s on each of the 15 cores, against 4.50 and 4.84 s for the fourth
run's (``build/machine_speed.txt``). From 02:11 to 03:08 a build of the
second pass's partition at 71cb9bf (8 threads) and its ``--only slack``
sign-off ran beside it (run record Partition power grid over the register
files, Setup margin against the second pass), so the partition's route
shared the cores with another 8-thread route.

Stage times (``scripts/stage.py times --since build/machine_speed.txt``),
in minutes, against the fourth run; the parts side by side were the same
in both runs:

.. list-table::
   :header-rows: 1

   * - target
     - fourth run
     - fifth run
     - ratio
   * - ``corr_slice-synth``
     - 1.4
     - 2.6
     - 1.9
   * - ``corr_slice-place``
     - 3.0
     - 6.6
     - 2.2
   * - ``corr_slice-cts``
     - 1.7
     - 3.6
     - 2.1
   * - ``corr_slice-global-route``
     - 3.2
     - 5.4
     - 1.7
   * - ``corr_slice-route`` (shared, see above)
     - 12.6
     - 24.1
     - 1.9
   * - partition, synthesis to views
     - 26.9
     - 51.7
     - 1.9
   * - partition sign-off (closure)
     - 19.4
     - 38.8
     - 2.0
   * - ``efate_corr-place``
     - 7.5
     - 16.1
     - 2.1
   * - ``efate_corr-cts``
     - 6.6
     - 18.7
     - 2.8
   * - ``efate_corr-grt-repair``
     - 4.7
     - 19.2
     - 4.1
   * - ``efate_corr-route`` (detailed route, 6 threads)
     - 40.3
     - 112.8
     - 2.8
   * - ``corr_slice-kit-eco``
     - 41.3
     - 115.2
     - 2.8
   * - partition sign-off (kit update)
     - 19.8
     - 38.5
     - 1.9

Both partition sign-offs gave SIGNOFF PASS with every figure of the fourth
run's: ``corr_slice`` 29 passed (setup +1.434 ps, hold +2.46 ps,
50.102 mW) and ``corr_slice_eco`` 30 passed (setup +5.167 ps, hold
+3.256 ps, 50.312 mW). The largest process up to the stop was the top's
detailed route, whose log gives a peak of 23,555,512 KB.

At 4:08 from the start everything but the top's chain had ended, and the
top's post-route stage (114.6 minutes in the fourth run) ran alone on 6 of
the 15 cores. The run was stopped at 06:53:18, 4 h 44 min from the start,
in that stage's route after its repair sessions (``5_4_eco_route``), since
no further part could end within the session; it stopped before the top's
closure, its sign-off, the kit-update and interrupt ECOs
of the top, the hand-off and the own checks; those parts of the fifth run
did not run. The flow's stages took 1.7 to 4.1 times as long here, most
of them about twice, the multi-threaded ones up to 2.8 times, while the
SHA-256 figure differs by 1.27, so that figure does not predict the flow's
time. Scaled by the ratios above, the fourth run's 5 h 47 min would take
about 12 to 16 hours here, against the six hours of a session. The chain
through the top sets that time: its stages keep their pinned thread
counts so that the layouts repeat, and nothing else can run beside the
top's post-route stage, since every remaining part reads its result.
