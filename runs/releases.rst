Releases
========

A release is a tagged commit at which every configuration gave SIGNOFF PASS
with ``signoff run --release``. The figures of the released layouts are in
the README's table of targets.

Release 1.3
-----------

Release 1.3 is the commit tagged ``release-1.3``. It adds the interrupt
ECO build, ``efate_corr_irq``, to the four configurations of release 1.2,
whose RTL, scripts and configurations are unchanged. Every configuration
signs off: ``make signoff SIGNOFF_FLAGS=--release`` from an empty build
folder at e1f613b, in a fresh clone with an empty HOME that stood beside
the lock folder, ran ``signoff run --release`` on each, and nothing is
open.

.. list-table::
   :header-rows: 1

   * - configuration
     - ``--release`` verdict
     - run
   * - ``corr_slice``
     - SIGNOFF PASS, 29 passed
     - runs/signoff/corr_slice_release13.txt (e1f613b)
   * - ``efate_corr``
     - SIGNOFF PASS, 30 passed
     - runs/signoff/efate_corr_release13.txt (e1f613b)
   * - ``corr_slice_eco``
     - SIGNOFF PASS, 30 passed
     - runs/signoff/corr_slice_eco_release13.txt (e1f613b)
   * - ``efate_corr_eco``
     - SIGNOFF PASS, 31 passed
     - runs/signoff/efate_corr_eco_release13.txt (e1f613b)
   * - ``efate_corr_irq``
     - SIGNOFF PASS, 31 passed
     - runs/signoff/efate_corr_irq_release13.txt (e1f613b)

The run rebuilt every layout with the netlists and DEF of the persistent
build folder (the third run from an empty folder for the four released
configurations, the recorded sign-off of 88bc119 for the interrupt ECO),
and every sign-off figure equals those runs' but the simulation's run
time. It wrote and checked the hand-off folders of both levels and all
three builds, passed all 51 own checks (runs/signoff/own_checks_release13.txt)
and took 5 h 46 min 53 s (runs/make_signoff_fresh.rst, Fourth run, with
the machine's speed and the stage times). CI (``make test`` through
``.ci/run``, empty HOME, fresh clone) passed 13 steps on e748fe9, whose
build inputs are those of e1f613b, and on the tagged commit 3655d4c
(14 min 13 s). Up to the release, the commits after
e1f613b changed only the README, the build manual and the run records.

Closed at release 1.3: the interrupt (``irq``, ``IRQ_STATUS``,
``IRQ_ENABLE``) as a functional ECO of the kit-update top, its bench run
(``test=interrupt``) on RTL and netlist, its sign-off, own checks and
hand-off; ``make signoff`` of all five configurations within six hours on
this machine; the labelled placement picture and the worst-path excerpts
of every configuration; the specification's setup margin corrected from
the signed-off run. Open at release 1.3: the README's list.

Release 1.2
-----------

Release 1.2 is the commit tagged ``release-1.2``. Every configuration signs
off: each was run with ``signoff run --release``, and nothing is open.

.. list-table::
   :header-rows: 1

   * - configuration
     - ``--release`` verdict
     - run
   * - ``corr_slice``
     - SIGNOFF PASS, 29 passed
     - runs/signoff/corr_slice_release_second.txt (9318e80; layout of
       c329784)
   * - ``efate_corr``
     - SIGNOFF PASS, 30 passed
     - runs/signoff/efate_corr_release_second.txt (3a4bef8)
   * - ``corr_slice_eco``
     - SIGNOFF PASS, 30 passed
     - runs/signoff/corr_slice_eco_release_third.txt (9318e80; layout of
       a4a596f)
   * - ``efate_corr_eco``
     - SIGNOFF PASS, 31 passed
     - runs/signoff/efate_corr_eco_release_third.txt (3a4bef8)

The release rests on the persistent build folder: the partition's closed
layout of c329784 and its ECO layout of a4a596f, both unchanged since, with
their views written again at 9318e80 (timing models byte-identical, the
abstract's supply pins at the landings); the top built again from its
floorplan at 9318e80 and its ECO from that closed top, whose final DEF and
netlists are byte-identical to those of the ``make signoff`` from an empty
folder at 9317404 (runs/make_signoff_fresh.rst). ``make handoff`` wrote the
hand-off folders of both levels and builds again, and its check passed.
All 43 own checks passed, ``landing_pins`` on all four partition abstracts
among them (runs/signoff/own_checks_seventh.txt). CI (``make test`` through
``.ci/run``, empty HOME, fresh clone) passed 11 steps on 9d441ce, whose
build inputs are those of 3ae8fa8, and on c66c0f7, which records the third
run from an empty folder. Up to the release, the commits after them changed
only the README and the run records.

The release's build inputs are those of 3ae8fa8. One ``make -j3 signoff``
from an empty build folder, in a fresh clone of 3ae8fa8 with an empty HOME,
rebuilt both levels in both builds to GDS with the same netlists and DEF as
the persistent build, and gave SIGNOFF PASS at all four configurations
(``corr_slice`` 28 passed, ``corr_slice_eco`` 29, ``efate_corr`` 29,
``efate_corr_eco`` 30). It wrote and checked the hand-off folders and passed
every own check (43 passed, 0 open, 0 failed), and it ended with exit
status 0 after 6 h 48 min (runs/make_signoff_fresh.rst, Third run; excerpts
runs/signoff/\*_fresh3.txt and own_checks_fresh3.txt). Every layout's
netlist and DEF and every sign-off figure but the simulators' run times
equal those of the persistent build. Lock is not applicable in a fresh
clone, which has no lock beside it, so the tops count one check fewer than
their persistent runs. The partitions' counts are equal, since their
persistent runs passed lock but had no record to compare.

Sign-off runs
~~~~~~~~~~~~~

The latest sign-off of each configuration at the release:

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - runs
   * - ``corr_slice`` (closure)
     - SIGNOFF PASS, 28 passed; ``--release`` PASS, 29 passed
     - runs/signoff/corr_slice_fourth.txt (c329784),
       corr_slice_release_second.txt (9318e80, same layout),
       corr_slice_fresh3.txt (3ae8fa8, empty folder)
   * - ``efate_corr`` (closure)
     - SIGNOFF PASS, 30 passed; ``--release`` PASS, 30 passed
     - runs/signoff/efate_corr_eighth.txt (4eb6ed8),
       efate_corr_release_second.txt (3a4bef8), efate_corr_fresh3.txt
       (3ae8fa8, empty folder, 29 passed without lock)
   * - ``corr_slice_eco`` (kit update)
     - SIGNOFF PASS, 29 passed; ``--release`` PASS, 30 passed
     - runs/signoff/corr_slice_eco_third.txt (a4a596f),
       corr_slice_eco_release_third.txt (9318e80, same layout),
       corr_slice_eco_fresh3.txt (3ae8fa8, empty folder)
   * - ``efate_corr_eco`` (kit update)
     - SIGNOFF PASS, 31 passed; ``--release`` PASS, 31 passed
     - runs/signoff/efate_corr_eco_fourth.txt,
       efate_corr_eco_release_third.txt (3a4bef8),
       efate_corr_eco_fresh3.txt (3ae8fa8, empty folder, 30 passed without
       lock)

The third run's record compares every figure of report.json with the
persistent runs' and finds them equal but for the simulation's run time
(runs/make_signoff_fresh.rst, Third run). The figures were earlier quoted
from the persistent runs with their commits: the partition from
corr_slice_fourth (c329784) and corr_slice_eco_third (a4a596f), the top
from efate_corr_eighth (4eb6ed8) and efate_corr_eco_fourth (3a4bef8), the
period processing time and the bus stages from the bench of a8861ec, the
utilization from
floorplan_targets at 88e698b, the channels from floorplan_targets at
fbf8a38, and the own checks' figures from
runs/signoff/own_checks_seventh.txt. signoff/pending was empty at the
release.

The top's IR drop at the partition's abstract
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's static IR drop, the last check open before the release, was
mended at the partition's abstract. ``write_abstract_lef`` gave each M5
supply strap as one pin over the partition's full height, and sign-off's
solver loads an instance at its pin shapes' centres, so it put each strap's
share of the partition's current at its middle, 4 to 5 um of 0.12 um M5
from the nearest landing. The abstract's supply pins are now the straps at
the top's landing points alone (``flow/scripts/landing_pins.tcl``, own check
``landing_pins``), where the partition's own analysis is fed. Sign-off
reads 1.004% on VDD and 1.163% on VSS at the closed top (was 6.50% and
4.28%) and 1.011% and 1.194% at the ECO, each worst at the top's own cells
at the spine's midpoint stage. Summed with the partition's 0.786% and
0.658%, that is 1.790% and 1.821% at the closure and 1.798% and 1.851% at
the ECO, against 3% (runs/efate_corr_ir.rst, Supply pins at the landings).
The sums are those of ``ir_sum_signoff`` and ``ir_sum_signoff_kit`` in the
third run from an empty folder (runs/signoff/own_checks_fresh3_figures.txt).
The earlier 'tool:' reason for this row was wrong: the tool loaded what the
abstract said.

The project's own check ``top_ir`` fed each partition's current in at its
landing vias. It read 1.52% on VDD and 1.28% on VSS with the old abstract
(the second run from an empty folder, runs/make_signoff_fresh.rst), and
0.835% and 1.026% at the closure and 0.841% and 1.051% at the ECO with the
supply pins at the landings (the third run,
runs/signoff/own_checks_fresh3_figures.txt). This fall was not explained:
the mechanism was not read. The check and the IR sum built on its figure
are withdrawn, since sign-off's ir judges the top.

Closed at release 1.2
~~~~~~~~~~~~~~~~~~~~~

- partition closure: scan chains stitched by location, clock tree with the
  memories on the register tree, routing with no violation, ECO by
  threshold-voltage swaps, the register files' V4 landings split into
  one-row vias so that no 0.096 um M4 patch stands where the memories'
  cells are empty (runs/corr_slice_pdn.rst), GDS and hand-off views;
  SIGNOFF PASS;
- top closure: reset distribution by region, scan through the partitions
  in RTL order, clock trunks and the H-tree balanced one corner at a time,
  global route with no overflow, repair sessions at global route and after
  routing one corner a session, the marked nets routed again, drc passing
  with the partition's new landings; 28 sign-off checks pass and flat
  timing passes (runs/efate_corr_third_pass.rst, runs/flat_timing.rst);
- top supply: the SoC's bumps (80 um array, 40 um pads) as sign-off's
  sources, M8 and M9 at 2.0 um on 6.0 um, and the partition's abstract with
  its supply pins at the landing points; sign-off's ir passes at both
  levels in both builds (Efate-CORR integration; runs/efate_corr_ir.rst);
- kit update: the banned list derived from the Liberty and checked against
  the specification, the scaled extraction rules and layer RC, the ECO of
  both levels by script on the closed databases (``make corr_slice-kit-eco``,
  ``make efate_corr-kit-eco``): twins in place of the banned cells, repair
  by threshold-voltage swaps, the top's clock delay chains shortened where
  the banned cells' twins made them slow, the changed nets routed again
  with marker rounds, the partition's ``code_block[7]`` input routed again
  on M5 by guides of its own, a hold step with its own route after the
  route, and threshold-voltage swaps and useful skew on the routed ECO's
  own extraction; both ECOs sign off (runs/corr_slice_kit_eco.rst,
  runs/efate_corr_kit_eco.rst);
- hand-off: ``make handoff`` writes GDS, LEF, Liberty at SS, TT and FF,
  netlist, SPEF, SDC by mode and the pin order of both levels for both
  builds, with a manifest, and ``make handoff-check`` reads them back
  (Efate-CORR integration, Hand-off folders);
- the project's own checks (``scripts/signoff_checks.sh``), each seen to
  fail on its bad input, including scan shift through every chain on the
  final top, the ECO layouts' SLVT share, IR drop summed over the levels
  and flat timing, and the kit checks (banned instances, changed share,
  frozen macros, pins, outline and special wires).

Open at release 1.2
~~~~~~~~~~~~~~~~~~~

signoff/pending was empty. These were the weaknesses and the items not
checked:

- the stamps in build/stamps of the persistent folder are older than the
  abstract's change, since the top's targets of the previous pass ran by
  hand, so the next ``make signoff`` there runs every target again;
- the lock check was not applicable in the runs from an empty folder,
  whose fresh clone has no lock beside it; the persistent runs compared
  the committed limits with the lock and passed it;
- the top's ECO: its hold at FF (+3.328 ps in sign-off) is not checked
  inside the ECO, whose top sessions load one corner. Its earlier sessions
  in the persistent build read the partition's ECO views of 55db25f; the
  second and third ``make signoff`` from an empty folder ran every session
  with the final views and wrote the same netlist and DEF
  (runs/make_signoff_fresh.rst);
- the partition closes with 1.434 ps of setup and 2.46 ps of hold; its ECO
  reached +5.167 ps only by useful skew on the register files' clock
  leaves, and its hold at FF is +3.256 ps at the new buffer;
- the partition ECO's route step releases the five nets of a flop that
  DRT-1231 names, its clock leaf net among them. A scratch trial that
  released the four signal nets alone routed cleanly and signed off
  (SIGNOFF PASS, setup +5.034 ps at SS, hold +3.25 ps at FF, against
  +5.167 and +3.256 ps, runs/signoff/corr_slice_eco_trial_signal.txt) and kept the clock leaf net as the closure drew it; it is
  not adopted, since it changes a build input and improves no margin
  (runs/corr_slice_kit_eco.rst, Signal nets alone at DRT-1231);
- the top's cell count of about 31,000 at synthesis is over the locked
  plan of 26,000, within the 1.5 times that the size check allows;
- LANES = 6 is specified and modelled but the RTL builds only the chosen 4.

Release 1.1
-----------

Release 1.1 (tag ``release-1.1``, cdb3dae) had the same layouts with the
old abstract. Its ``--release`` runs gave ``corr_slice`` and
``corr_slice_eco`` PASS and both tops FAIL on ir alone, under a 'tool:'
reason now withdrawn (runs/signoff/efate_corr_release.txt,
efate_corr_eco_release_second.txt).

Release 1.0
-----------

Release 1.0 (tag ``release-1.0``, c44e881) came before the partition's ECO
passed. Its ``--release`` runs gave ``corr_slice`` PASS, ``efate_corr``
FAIL on ir, ``corr_slice_eco`` FAIL on the slew at the ``code_block[7]``
input and ``efate_corr_eco`` FAIL on ir and levels
(runs/signoff/\*_release.txt).

RTL changes
-----------

The RTL is frozen at commit a8861ec (the rotator's input register), with
the reset of ``res_last`` from 54890c7 before it. Each later RTL change
needs a reason from a report, a review or a failing test. The changes of
the closure pass and their reasons:

- ``res_last`` reset: the four-state reset simulation found it unknown
  after reset;
- the rotator's input register and the LTA's read one cycle later: global
  route on the 53% outline missed by 27 ps in the rotator's first multiply
  stage;
- the top's scan wiring through the partitions: the scan plan.

After the first routed top, the top's reset distribution changed. Sign-off
of a09718c read setup -357.7 ps at SS on the release of the core reset
synchronizer, which served both the divider in the west strip and
``res_valid`` in the east strip (commit 857906b,
runs/efate_corr_second_pass.rst). The partition's outline from that pass
is a goal on ``die_area_um2`` (18,364 um2) in signoff/corr_slice.toml.
