# Efate-CORR

Efate-CORR is the range-migration-compensating PMCW correlator of a long-range
automotive radar SoC. It correlates the received chip stream against the
transmitted code and integrates the result coherently over up to 64 code
periods of 1,024 chips, for eight velocity hypotheses at once. Each hypothesis
realigns the chips by an integer shift and a 4-tap fractional-delay
interpolator and rotates each period's result by a phasor before it is added,
so that a migrating target stays in one range bin. The block holds eight
identical range-slice partitions (`corr_slice`, 64 bins each) and a top
(`efate_corr`) with the AXI4-Lite register port, the sequencer, the map
readout and a 576-bit pass-through bus. It is built on ASAP7 at 1.1 GHz with
OpenROAD-flow-scripts and the project's own Tcl hooks.

![routed partition](runs/corr_slice_routed.png)

The picture is the routed partition with its macros and clock nets: chip
buffers on the west edge and LTA banks on the east edge, both near the north
pin edge, each pair 2 um apart, and the four pass-accumulator register files
in the south half. The routed top, with its two rows of four partitions, the
bus on M6 over them and the west strip, is in runs/efate_corr_routed.png; its
placement density is in runs/efate_corr_placed.png.

## Status

Both levels are at GDS in both builds: the closure, under the original kit,
and the kit-update ECO of the closed layouts. The latest sign-off of each
configuration:

| configuration | verdict | open | run |
|---|---|---|---|
| `corr_slice` (closure) | SIGNOFF PASS, 28 passed; `--release` PASS, 29 passed | none | runs/signoff/corr_slice_fourth.txt (c329784), corr_slice_release_second.txt (9318e80, same layout), corr_slice_fresh3.txt (3ae8fa8, empty folder) |
| `efate_corr` (closure) | SIGNOFF PASS, 30 passed; `--release` PASS, 30 passed | none | runs/signoff/efate_corr_eighth.txt (4eb6ed8), efate_corr_release_second.txt (3a4bef8), efate_corr_fresh3.txt (3ae8fa8, empty folder, 29 passed without lock) |
| `corr_slice_eco` (kit update) | SIGNOFF PASS, 29 passed; `--release` PASS, 30 passed | none | runs/signoff/corr_slice_eco_third.txt (a4a596f), corr_slice_eco_release_third.txt (9318e80, same layout), corr_slice_eco_fresh3.txt (3ae8fa8, empty folder) |
| `efate_corr_eco` (kit update) | SIGNOFF PASS, 31 passed; `--release` PASS, 31 passed | none | runs/signoff/efate_corr_eco_fourth.txt, efate_corr_eco_release_third.txt (3a4bef8), efate_corr_eco_fresh3.txt (3ae8fa8, empty folder, 30 passed without lock) |

Every configuration signs off, in the persistent build folder and in one
`make signoff` from an empty folder, and signoff/pending is empty. The top's static IR drop, its last open check,
was mended at the partition's abstract: `write_abstract_lef` gave each M5
supply strap as one pin over the partition's full height, and sign-off's
solver loads an instance at its pin shapes' centres, so it put each strap's
share of the partition's current at its middle, 4 to 5 um of 0.12 um M5
from the nearest landing. The abstract's supply pins are now the straps at
the top's landing points alone (`flow/scripts/landing_pins.tcl`, own check
`landing_pins`), where the partition's own analysis is fed, and sign-off
reads 1.00% on VDD and 1.16% on VSS at the closed top (was 6.50% and
4.28%) and 1.01% and 1.19% at the ECO, each worst at the top's own cells at
the spine's midpoint stage; summed with the partition's 0.79% and 0.66%
that is 1.79% and 1.82% against 3% (runs/efate_corr_ir.rst, Supply pins at
the landings). The earlier 'tool:' reason for this row was wrong: the tool
loaded what the abstract said.

One `make -j3 signoff` from an empty build folder, in a fresh clone of
3ae8fa8 with an empty HOME, rebuilt both levels in both builds to GDS and
gave SIGNOFF PASS at all four configurations (`corr_slice` 28 passed,
`corr_slice_eco` 29, `efate_corr` 29, `efate_corr_eco` 30), wrote and
checked the hand-off folders, and passed every own check (43 passed, 0 open, 0 failed);
it ended with exit status 0 after 6 h 48 min. Lock is not applicable in
a fresh clone, which has no lock beside it, so the tops count one check
fewer than their persistent runs; the partitions' counts are equal, since
their persistent runs passed lock but had no record to compare. Every layout's netlist and DEF and every
sign-off figure but the simulators' run times equal those of the
persistent build (runs/make_signoff_fresh.rst, Third run; excerpts
runs/signoff/*_fresh3.txt and own_checks_fresh3.txt). CI (`make test`
through `.ci/run`, empty HOME, fresh clone) passed 11 steps on 9d441ce,
whose build inputs are those of 3ae8fa8, and again on c66c0f7, which
records this run.

| target (specification) | limit | closure (run, commit) | kit-update ECO (run, commit) |
|---|---|---|---|
| core clock, partition | 909 ps at SS, hold at FF, both modes | setup +1.4 ps at SS, hold +2.5 ps at FF (corr_slice_fourth, c329784) | setup +5.2 ps at SS, hold +3.3 ps at FF (corr_slice_eco_third, a4a596f) |
| core clock, top | 909 ps | setup +12.3 ps at SS, hold +5.9 ps at FF; met in both modes at every corner (efate_corr_eighth, 4eb6ed8) | setup +6.6 ps at SS, hold +3.3 ps at FF; met in both modes at every corner (efate_corr_eco_fourth, 3a4bef8) |
| setup / hold uncertainty | 30 / 8 ps | in every SDC; sign-off's sdc check passes (both levels) | same SDC (both levels) |
| port budgets | chip 410, result 360, AXI 900, bus 400 ps | in the SDC from the mean clock arrival; clocks check passes | same SDC |
| bus port skew | 50 ps | 38.1 ps (efate_corr_eighth) | 35.0 ps (efate_corr_eco_fourth) |
| period processing time | 8,800 cycles | 8,342 cycles (`bench_period_cycles`, a8861ec) | same RTL |
| SLVT share | 28% of cells | partition 24.4% of 47,774; top 15.9% of 39,130 (slvt_share, own_checks_seventh) | partition 23.2% of 47,775; top 13.9% of 39,127 (slvt_share_*_kit, own_checks_seventh) |
| banned cells | none after the kit update | 652 in the partition, 800 in the top (the ECO's starts) | none left: partition 652 replaced in place; top 796 in place, 4 delay stages removed (kit_banned_*, kit_share_*, own_checks_seventh) |
| changed instances besides the replacements | 5% per partition | | partition 80 swaps and 1 hold buffer, 0.17%; top 77 swaps, 4 clock delay stages removed, 1 buffer added, 0.21% (kit_share_*, own_checks_seventh) |
| partition utilization | 53% on the final placement | 53.7% (floorplan_targets, 88e698b) | unchanged |
| partition outline | 2:1 | core 2.001, die 1.979 | unchanged (frozen) |
| channels between partitions | 10 um or less | 9.936 um, spine 9.99 um (floorplan_targets, fbf8a38) | unchanged (frozen) |
| static IR drop | 3% per rail (1.0% partition, 2.0% top) | partition 0.80% / 0.66% (corr_slice_fourth); top 1.00% / 1.16% (efate_corr_eighth), summed 1.79% / 1.82% (ir_sum_signoff); own top_ir 0.84% / 1.03% (own_checks_seventh and own_checks_fresh3; 1.52% / 1.28% with the old abstract, the mechanism not read) | partition 0.79% / 0.66% (corr_slice_eco_third); top 1.01% / 1.19% (efate_corr_eco_fourth), summed 1.80% / 1.85% (ir_sum_signoff_kit); own top_ir_kit 0.84% / 1.05% (same runs) |
| power | (workload) | partition 50.1 mW, top 409.8 mW at TT (estimates) | partition 50.3 mW; top 411.6 mW (estimates) |
| slew and load | Liberty's limits, 0.32 ns | met at both levels, top worst 0.315 ns (efate_corr_eighth) | partition met, worst 0.2986 ns (corr_slice_eco_third); top met, worst 0.3125 ns (efate_corr_eco_fourth) |
| clock-pin slew | 60 ps at TT | partition 41.7 ps; top 40.0 ps | met at both levels |
| bus stages / accumulate loop | exactly 3 / one cycle | 3 (`test=bus`); one cycle, RF return assertion in every bench run (a8861ec) | same RTL; bench and gate simulation pass in the ECO runs |
| cells | partition 48,000, top 26,000 (locked ceilings) | partition 43,763 at synthesis; top 31,215 at synthesis, 39,130 placed (size check passes) | partition 47,775 standard cells, top 39,127 (slvt_share_*_kit); size check 41,083 and 27,600 cells, buffers and ties aside (corr_slice_eco_third, efate_corr_eco_third) |
| coverage / mutants | 90%; 26 of 30, 14 of 20 | 100% / 100%; 29 of 30, 20 of 20 at both levels | same benches, passed in the ECO runs |

Figures that rest on the memories' typical-only views (every path into or out
of a memory, and the memories' power and IR drop) are estimates. The own
checks' figures are from runs/signoff/own_checks_seventh.txt.

Closed:

- partition closure: scan chains stitched by location, clock tree with the
  memories on the register tree, routing with no violation, ECO by
  threshold-voltage swaps, the register files' V4 landings split into one-row
  vias so that no 0.096 um M4 patch stands where the memories' cells are
  empty (runs/corr_slice_pdn.rst), GDS and hand-off views; SIGNOFF PASS;
- top closure: reset distribution by region, scan through the partitions
  in RTL order, clock trunks and the H-tree balanced one corner at a time,
  global route with no overflow, repair sessions at global route and after
  routing one corner a session, the marked nets routed again, drc passing
  with the partition's new landings; 28 sign-off checks pass and flat timing
  passes (runs/efate_corr_third_pass.rst, runs/flat_timing.rst);
- top supply: the SoC's bumps (80 um array, 40 um pads) as sign-off's
  sources, M8 and M9 at 2.0 um on 6.0 um, and the partition's abstract with
  its supply pins at the landing points; sign-off's ir passes at both
  levels in both builds (doc/integration.rst, runs/efate_corr_ir.rst);
- kit update: the banned list derived from the Liberty and checked against
  the specification, the scaled extraction rules and layer RC, the ECO of
  both levels by script on the closed databases (`make corr_slice-kit-eco`,
  `make efate_corr-kit-eco`): twins in place of the banned cells, repair by
  threshold-voltage swaps, the top's clock delay chains shortened where the
  banned cells' twins made them slow, the changed nets routed again with
  marker rounds, the partition's `code_block[7]` input routed again on M5
  by guides of its own, a hold step with its own route after the route,
  and threshold-voltage swaps and useful skew on the routed ECO's own
  extraction; both ECOs sign off (runs/corr_slice_kit_eco.rst,
  runs/efate_corr_kit_eco.rst);
- hand-off: `make handoff` writes GDS, LEF, Liberty at SS, TT and FF,
  netlist, SPEF, SDC by mode and the pin order of both levels for both
  builds, with a manifest, and `make handoff-check` reads them back
  (doc/integration.rst, Hand-off folders);
- the project's own checks (`scripts/signoff_checks.sh`), each seen to fail
  on its bad input, including scan shift through every chain on the final
  top, the ECO layouts' SLVT share, IR drop summed over the levels and flat
  timing, and the kit checks (banned instances, changed share, frozen
  macros, pins, outline and special wires).

Open (signoff/pending is empty; these are weaknesses and items not
checked):

- the stamps in build/stamps of the persistent folder are older than the
  abstract's change, since the top's targets of the previous pass ran by
  hand, so the next `make signoff` there runs every target again;
- the lock check was not applicable in the runs from an empty folder,
  whose fresh clone has no lock beside it; the persistent runs compared
  the committed limits with the lock and passed it;
- the top's ECO: its hold at FF (+3.3 ps in sign-off) is not checked inside
  the ECO, whose top sessions load one corner. Its earlier sessions in the
  persistent build read the partition's ECO views of 55db25f; the second
  and third `make signoff` from an empty folder ran every session with the
  final views and wrote the same netlist and DEF
  (runs/make_signoff_fresh.rst);
- the partition closes with 1.4 ps of setup and 2.5 ps of hold; its ECO
  reached +5.2 ps only by useful skew on the register files' clock leaves,
  and its hold at FF is +3.3 ps at the new buffer;
- the partition ECO's route step releases the five nets of a flop that
  DRT-1231 names, its clock leaf net among them. A scratch trial that
  released the four signal nets alone routed cleanly and signed off
  (SIGNOFF PASS, setup +5.03 ps at SS, hold +3.25 ps at FF, against +5.17
  and +3.26 ps) and kept the clock leaf net as the closure drew it; it is
  not adopted, since it changes a build input and improves no margin
  (runs/corr_slice_kit_eco.rst, Signal nets alone at DRT-1231);
- the top's cell count of about 31,000 at synthesis is over the locked plan
  of 26,000, within the 1.5 times that the size check allows;
- LANES = 6 is specified and modelled but the RTL builds only the chosen 4.

## Release 1.2

Release 1.2 is the commit tagged `release-1.2`, which carries this
section. Every configuration signs off: each was run with
`signoff run --release`, and nothing is open.

| configuration | `--release` verdict | run |
|---|---|---|
| `corr_slice` | SIGNOFF PASS, 29 passed | runs/signoff/corr_slice_release_second.txt (9318e80; layout of c329784) |
| `efate_corr` | SIGNOFF PASS, 30 passed | runs/signoff/efate_corr_release_second.txt (3a4bef8) |
| `corr_slice_eco` | SIGNOFF PASS, 30 passed | runs/signoff/corr_slice_eco_release_third.txt (9318e80; layout of a4a596f) |
| `efate_corr_eco` | SIGNOFF PASS, 31 passed | runs/signoff/efate_corr_eco_release_third.txt (3a4bef8) |

The release rests on the persistent build folder: the partition's closed
layout of c329784 and its ECO layout of a4a596f, both unchanged since, with
their views written again at 9318e80 (timing models byte-identical, the
abstract's supply pins at the landings); the top built again from its
floorplan at 9318e80 and its ECO from that closed top, whose final DEF and
netlists are byte-identical to those of the `make signoff` from an empty
folder at 9317404 (runs/make_signoff_fresh.rst). `make handoff` wrote the
hand-off folders of both levels and builds again, and its check passed;
all 43 own checks passed, `landing_pins` on all four partition abstracts
among them (runs/signoff/own_checks_seventh.txt). CI
(`make test` through `.ci/run`, empty HOME, fresh clone) passed 11 steps
on 9d441ce and on c66c0f7; later commits change only this README and
the run records.
The release's build inputs are those of 3ae8fa8, on which one `make -j3
signoff` from an empty build folder rebuilt every layout above with the
same netlists and DEF, gave SIGNOFF PASS at all four configurations and
passed every own check (43 passed, 0 open, 0 failed; runs/make_signoff_fresh.rst, Third run).

Release 1.1 (tag `release-1.1`, cdb3dae) had the same layouts with the
old abstract: its `--release` runs gave `corr_slice` and `corr_slice_eco`
PASS and both tops FAIL on ir alone, under a 'tool:' reason now withdrawn
(runs/signoff/efate_corr_release.txt, efate_corr_eco_release_second.txt).

Release 1.0 (tag `release-1.0`, c44e881) came before the partition's ECO
passed: its `--release` runs gave `corr_slice` PASS, `efate_corr` FAIL on
ir, `corr_slice_eco` FAIL on the slew at the `code_block[7]` input and
`efate_corr_eco` FAIL on ir and levels (runs/signoff/*_release.txt).

The RTL is frozen at commit a8861ec (the rotator's input register), with the
reset of `res_last` from 54890c7 before it. Each later RTL change needs a
reason from a report, a review or a failing test. The changes of this pass
and their reasons: `res_last` reset (the four-state reset simulation found it
unknown after reset); rotator input register and the LTA's read one cycle
later (global route on the 53% outline missed by 27 ps in the rotator's first
multiply stage); the top's scan wiring through the partitions (the scan
plan). After the first routed top, the top's reset distribution changed:
sign-off of a09718c read setup -357.7 ps at SS on the release of the core
reset synchronizer, which served both the divider in the west strip and
`res_valid` in the east strip (commit 857906b, runs/efate_corr_second_pass.rst). The partition's outline from this pass is a goal on `die_area_um2`
(18,364 um2) in signoff/corr_slice.toml.

Mutant survivors (from `signoff run --only mutants` on the top):

- `chip_writer.sv` `write_valid` stuck at 1 in one partition: the extra writes
  rewrite the word being assembled, and a read always wins the buffer's port,
  so no output can differ; it costs only power;
- `phasor_rotator.sv` clock gate enable with the reset term stuck at 1: the
  gate is open more often, and the next stage takes the products only at the
  edge after their valid, so no output can differ.

These two are equivalent by the reasoning above, so no test can catch them;
they were not proved by a tool. The third survivor of the first mutant run,
`sequencer.sv` `fire & last_pass` inverted in the capture of the buffer to
release, was wrongly argued equivalent: with a period waiting while another
is processed it releases the waiting period's buffer. The `queued` case of
`test=markers` now catches it.

Mutant survivor of the partition (from `signoff run signoff/corr_slice.toml
--only mutants`, whose bench runs are workload, markers, resets and
saturation):

- `slice_control.sv` `sine[2]` inverted at the register output: the register
  then reloads its own inverted bit, so bit 2 toggles in every cycle after a
  pass start loads it and reads true only an even number of cycles after the
  load. The back end copies it only at the four lap ends, 270, 526, 782 and
  1,038 cycles after the load, and the next pass start comes no earlier than
  1,040 cycles after the previous one, so the copy is always the true value
  and no output can differ. This is argued, not proved by a tool, which takes
  the partition's pins as free.

Four earlier partition survivors are caught now: the rotator's `out_valid`
reset value and the window reader's `read_count` and `read_valid` by new
checks (a reset in the last drain of a period in `test=resets`, and the
`released` case of `test=markers`), and `lap_end` in `back_first` by the
`queued` case once the partition's configuration ran `test=markers`.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification, interface manual, design review |
| rtl/ | SystemVerilog of the partition (slice/), the top (top/) and the shared wrappers (common/) |
| models/ | behavioral models of the two kit memories |
| model/ | Python reference model and the generator of the bench cases |
| tb/ | self-checking top-level testbench |
| tests/cases/ | generated bench inputs and expected results, and the flow checks' bad inputs |
| constraints/ | SDC per level and mode |
| flow/ | ORFS configurations, make rules and hook scripts per level |
| signoff/ | sign-off configurations, the specification's locked limits, the partition's feed points (generated) and the open items (pending) |
| scripts/ | CI checks, and the project's own sign-off checks (signoff/) |
| runs/ | run table, run records, sign-off excerpts, recorded figures and pictures |

## Tools and commands

The project needs the `signoff` command of this machine, which is the
sign-off; only its SIGNOFF PASS counts as signed off. It also needs
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator,
OpenROAD and Python 3 with NumPy.

The test command, which `.ci/run` calls:

    make test

It writes the memory views for power, runs the reference model's checks, `signoff run --only
lock,design,bench,coverage,mutants` on the top and `--only lock,design,bench` on the
partition, the partition flow through global placement with the constraint,
macro, supply and floorplan checks (each also run on its bad input), the
partition's timing views, the top's synthesis, and `signoff run --early` on
both levels. It ends with a line of passed and failed steps.

`make signoff` rebuilds both levels from a clean checkout to GDS (partition:
synthesis, floorplan, placement, clock tree, global and detailed route,
finish, ECO, hand-off views; then the top: synthesis, floorplan, placement,
clock tree with its one-corner balance, setup and hold sessions, global
route and its repair sessions, detailed route, the post-route stage,
finish, the routed picture and the top's hand-off views), checks that the
committed feed points match the top's grid, writes the memory views for
power, runs `signoff run` on both configurations, the kit-update ECO of the
partition (with its views) and of the top, each with its sign-off, writes
the hand-off folders of both levels and builds (`make handoff`), and then
runs the project's own checks (`scripts/signoff_checks.sh`), each also on
its bad input. Its parts are targets whose prerequisites give their order,
so `make -j3 signoff` runs the partition's sign-off and its kit-update ECO
beside the top's closure. Nothing else that loads the top runs beside the
top's builds, whose detailed routes take about 23 GB (one was killed for
memory with a top sign-off beside it, runs/make_signoff_fresh.rst), and the
sign-off runs go one at a time, since the top's run reads the partition's
run folder. Each part runs its own steps in order, at the thread counts
that the flow pins, through `scripts/stage.py`: each target gets a stamp
in `build/stamps` with a key (a hash of the committed files that the build
reads, that is all but this README, `runs/`, `.ci/` and the documents other
than the specification; the tools' versions; the flow's Makefile and
platform configuration; and the stamps of the targets that it reads) and
the hashes of its outputs (`flow/stage_outputs.txt`). A target whose key
and outputs are unchanged is not run again, so a `make signoff` that was
stopped goes on where it stopped, and a checkout with other file dates
changes nothing; a change to any committed build input runs every target
again, and a target's new outputs run again the targets that read them.
With -j3 from an empty folder (runs/make_signoff_fresh.rst, Third run),
the partition's closure took 27 minutes, the top's closure 3 h 3 min after
it, the top's ECO 55 minutes, the top's closure and ECO sign-offs 41
minutes each and the own checks about an hour, of which the scan shift
through the top's chains takes most; the partition's sign-offs and ECO ran
beside the top's closure.

Other targets: `make cases` regenerates the bench cases,
`make corr_slice-place` and `make efate_corr-place` run the flow of each level
through placement, `make corr_slice-views` writes the partition's abstract and
timing views.
