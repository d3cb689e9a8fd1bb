Efate-CORR build
================

Both levels of Efate-CORR are built from a clean checkout to GDS by
``make signoff``, with OpenROAD-flow-scripts (``$FLOW_HOME``) and the
project's hooks in ``flow/``. The same target runs the sign-off command on
every configuration, writes the hand-off folders and runs the project's own
checks. A configuration is signed off only when ``signoff run`` gives
SIGNOFF PASS.

Steps
-----

The partition is built first: synthesis, floorplan, placement, clock tree,
global and detailed route, finish, the ECO that closes it, and its hand-off
views. The top follows with synthesis, floorplan, placement, the clock tree
with its one-corner balance and its setup and hold sessions, global route
and its repair sessions, detailed route, the post-route stage, finish, the
routed picture and its hand-off views.

``make signoff`` also checks that the committed feed points match the top's
grid (``make sources-check``), writes the memory views for power, runs
``signoff run`` on each configuration, builds the kit-update ECO of the
partition (with its views) and of the top, then the interrupt ECO of the
kit-update top (``make irq-eco``: the patched sources and their synthesis,
the netlist patch, hold on the new flops, the route of the changed nets),
each with its own sign-off run, writes the hand-off folders of both levels
and of the three builds (``make handoff``), and runs the project's own
checks (``scripts/signoff_checks.sh``), each also on its bad input.

The steps are grouped into make targets (parts) whose prerequisites give
their order, and ``make signoff`` runs the parts three at once by itself
(``SIGNOFF_JOBS``, 3 unless given), so a plain ``make signoff`` uses the
cores that one flow step leaves idle. The parts are listed with the
longest chain first (the top's closure, its kit-update ECO, the interrupt
ECO and its sign-off), since make starts the first ready part when a slot
frees. Beside that chain run the partition's sign-off and its kit-update
ECO (during the top's closure); the top's closure sign-off and the scan
shift through its chains (during the top's kit-update ECO); and the
kit-update sign-off, the hand-off and the kit-update checks (during the
interrupt ECO). The interrupt ECO's sign-off runs beside the checks that
read its final database alone, the scan shift through its chains among
them.

The own checks run in five groups (``scripts/signoff_checks.sh --group``):
``closure-layout`` and ``irq-layout`` read final databases only and start
as soon as the layout exists, before its sign-off run; ``closure``, ``kit``
and ``irq`` read the sign-off runs as well and follow them. Each group runs
up to six checks side by side and three heavy ones, and ``--summary``
prints all their verdicts at the end. Three limits hold for every
schedule. The top's detailed routes and ECO routes take about 23 GB and a
top's sign-off about 9 GB, so no two top builds run together, and each
sign-off run and group of checks first waits for 12 GB of free memory. A
top's sign-off reads its partition's run folder, which a run empties
first, so each top run follows the partition run that it reads.

``make signoff SIGNOFF_FLAGS=--release`` gives every sign-off run the
release bars, under which an open item fails. The flags count in each
target's key (below), so a stamp of a run without them does not stand for
one with them.

Before its parts, ``make signoff`` writes ``build/machine_speed.txt``
(``scripts/machine_speed.py``: processor, cores, memory, and the seconds
for SHA-256 over 8 GB in one process and in one process a core), so that a
run's times can be set beside another machine's; after them it prints each
target's start, end and minutes from ``build/stage_times.txt``
(``scripts/stage.py times``).

Stamps
------

Each group runs its targets in order through ``scripts/stage.py``. Every
target gets a stamp in ``build/stamps`` with a key and the hashes of the
target's outputs, which ``flow/stage_outputs.txt`` lists. The key is a hash
of:

- the committed files that the build reads, which are all tracked files but
  ``README.md``, ``runs/``, ``.ci/``, the documents other than the
  specification and the own checks' list of open misses
  (``scripts/signoff/pending``, which only the checks' summary reads);
- the versions of OpenROAD, Yosys, ``signoff``, Verilator, Icarus Verilog
  and KLayout;
- the flow's Makefile and the ASAP7 platform configuration under
  ``$FLOW_HOME``;
- the target's name and the stamps of the targets that it reads (those
  named after ``--after``).

A target whose key and outputs are unchanged is not run again, so a
``make signoff`` that was stopped goes on where it stopped, and a checkout
with other file dates changes nothing. A change to any committed build
input runs every target again, and a target's new outputs run again the
targets that read them. A stamp is written only after its target has
passed, and an output pattern that matches no file fails the target.

Note that a new tracked file outside the excluded folders is a build input
too, so committing a script or a test case that no target reads still runs
every target again.

Measured times
--------------

With ``make signoff SIGNOFF_FLAGS=--release`` from an empty build folder
at e1f613b (*make signoff from an empty build folder*, Fourth run), on a
machine of 15 cores and 47 GB whose speed ``build/machine_speed.txt``
records, the partition's closure took 27 minutes, the top's closure 3 h
3 min after it, the top's kit-update ECO 57 minutes, the interrupt ECO 32
minutes, the tops' sign-offs 43 to 46 minutes each and the scan shifts
through the tops' chains 49 to 51 minutes each. The whole run took 5 h
47 min, and its largest process, the top's detailed route, held 23.2 GB.
The third run, before the interrupt ECO and with the checks after the
sign-off runs, took 6 h 48 min.

Other targets
-------------

.. list-table::
   :header-rows: 1

   * - target
     - builds
   * - ``make test``
     - the checks that CI runs, ending with a line of passed and failed
       steps
   * - ``make cases``
     - the bench cases, from the reference model
   * - ``make corr_slice-place``, ``make efate_corr-place``
     - the flow of each level through placement
   * - ``make corr_slice-views``
     - the partition's abstract and timing views
   * - ``make handoff``, ``make handoff-check``
     - the hand-off folders, and their check

Repository
----------

.. list-table::
   :header-rows: 1

   * - folder
     - contents
   * - doc/
     - specification, interface manual, integration notes, design review
       and this build manual
   * - rtl/
     - SystemVerilog of the partition (slice/), the top (top/) and the
       shared wrappers (common/)
   * - models/
     - behavioral models of the two kit memories
   * - model/
     - Python reference model and the generator of the bench cases
   * - tb/
     - self-checking top-level testbench
   * - tests/cases/
     - generated bench inputs and expected results, and the flow checks'
       bad inputs
   * - constraints/
     - SDC per level and mode
   * - flow/
     - ORFS configurations, make rules and hook scripts per level
   * - signoff/
     - sign-off configurations, the specification's locked limits, the
       feed points of both levels (generated) and, while any is open, the
       sign-off's open items (pending)
   * - scripts/
     - CI checks, and the project's own sign-off checks (signoff/) with
       their open items (signoff/pending)
   * - runs/
     - run table, run records, sign-off excerpts, recorded figures and
       pictures

Known open items
----------------

The times above are one machine's. On a second machine of the same kind
(*make signoff from an empty build folder*, Fifth run) the flow's stages
took 1.7 to 4.1 times as long, about twice for most and 2.8 times for the
top's detailed route, while the SHA-256 figure of
``build/machine_speed.txt`` differed by 1.27 only, so that figure does not
predict the flow's time; the whole run would take about 12 to 16 hours
there. An earlier release's run on another such machine was about four
times slower on the partition's part, with no speed recorded.
