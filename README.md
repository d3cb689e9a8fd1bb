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

Both levels are at GDS. The partition `corr_slice` is signed off: SIGNOFF
PASS with 28 checks passed (runs/signoff/corr_slice_third.txt, the closed
layout of 88e698b with its wider M5 grid over the register files, figures
recorded; runs/corr_slice_pdn.rst).

The top's run found 874 M4.W.3 markers ('M4 vertical width may not be an
even integer multiple of its minimum width') inside the partitions: the
V4 landings of the partition's widened M5 pairs, M4 patches of 0.216 by
0.096 um on the register files' supply bars. The partition's own run reads
the memories as their LEF pins, with which the patches merge, and passes;
the top's run reads the partition's GDS, where the kit's memory cells are
empty, without them. The top's drc row is therefore pending with a 'tool:'
reason, and the partition's own drc stands in (runs/corr_slice_pdn.rst).

The top `efate_corr` was rebuilt from synthesis on the partition's new
views (runs/efate_corr_third_pass.rst). Its final layout, with the nets that
the router had left with markers routed again, was signed off in
runs/signoff/efate_corr_fifth.txt (flow of fbf8a38): 27 checks pass, among
them slack in both modes at every corner (setup +12.3 ps at SS, hold
+5.9 ps at FF), electrical (worst slew 0.315 ns), clocks (clock-pin slew
40.0 ps, bus port skew 38.1 ps), routing with no router marker, equivalence,
lvs, crossings, power (409.8 mW), bench, coverage, mutants and gate
simulation. It failed drc on the markers described above and levels on a
stale pending row. Run again with the rows as they stand now
(runs/signoff/efate_corr_sixth.txt), the top reads SIGNOFF OPEN: 28 checks
pass, levels among them, and only drc and ir are open, both with 'tool:'
reasons. The IR drop (6.50% and 4.28%)
stays open with a 'tool:' reason: sign-off reads each partition's current
at one row of its straps, and the own check top_ir stands in. The
project's own checks pass on it, flat timing included (each mode and
corner within 2 ps of the lower level's figure but for shift setup, 14 to
16 ps under the top's, and setup at FF, 83.4 ps above the partition's own;
runs/flat_timing.rst), with only the top's kit-update checks open
(runs/signoff/own_checks_fourth.txt). RTL freeze is declared below; the
reset distribution changed after it, for the reason given there.

| target (specification) | limit | measured | run, commit |
|---|---|---|---|
| core clock, partition | 909 ps at SS, hold at FF, both modes | setup +1.4 ps (SS), hold +2.5 ps, every mode and corner met | signoff corr_slice, 88e698b |
| core clock, top | 909 ps | setup +12.3 ps at SS, hold +5.9 ps at FF, +25.4 ps at SS, +8.7 ps in shift; met in both modes at every corner | signoff efate_corr, fbf8a38 (runs/signoff/efate_corr_fifth.txt) |
| setup / hold uncertainty | 30 / 8 ps | in every SDC; sign-off's sdc check passes at the partition | signoff corr_slice, 88e698b |
| port budgets | chip 410, result 360, AXI 900, bus 400 ps | in the SDC from the mean clock arrival; partition clocks check passes | signoff corr_slice, 88e698b |
| period processing time | 8,800 cycles | 8,342 cycles (`bench_period_cycles`) | signoff bench, a8861ec |
| SLVT share | 28% of cells | partition 24.4% of 47,774 cells; top 15.9% of 39,130 | slvt_share, 88e698b and fbf8a38 |
| partition utilization | 53% on the final placement | 53.7% (core 94.2 x 188.5 um) | floorplan_targets, 88e698b |
| partition outline | 2:1 | core 2.001, die 1.979 | floorplan_targets, 88e698b |
| channels between partitions | 10 um or less | vertical channels 9.936 um, spine 9.99 um | floorplan_targets on the routed top, fbf8a38 |
| static IR drop | 3% per rail (1.0% partition, 2.0% top) | partition 0.80% VDD, 0.66% VSS at its 460 and 437 landing points; top from the bumps to the landings 1.52% VDD, 1.28% VSS (top_ir), summed over the levels 2.32% and 1.94% (ir_sum); sign-off reads 6.50% and 4.28% with each partition's current at one row of its straps (tool limitation, open); estimates: typical-only memory views | signoff corr_slice ir, 88e698b; top_ir and ir_sum, fbf8a38 |
| partition power | (workload) | 50.1 mW (estimate) | signoff corr_slice power, 88e698b |
| top power | (workload) | 409.8 mW at TT (estimate) | signoff efate_corr power, fbf8a38 |
| slew and load | Liberty's limits | partition met; top met, worst 0.315 ns against 0.32 | signoff electrical, 88e698b, fbf8a38 |
| clock-pin slew | 60 ps at TT (sign-off's clocks check) | partition 41.7 ps; top 40.0 ps | signoff clocks, 88e698b, fbf8a38 |
| bus stages | exactly 3 | 3 (`test=bus`) | signoff bench, a8861ec |
| accumulate loop | one cycle | one cycle by construction; RF return assertion in every bench run | signoff bench, a8861ec |
| cells | partition 48,000, top 26,000 (locked ceilings) | partition 43,763 at synthesis (41,083 placed, buffers and ties aside); top 31,215 at synthesis, 39,130 placed (size check passes at both levels) | signoff size, 88e698b, fbf8a38 |
| coverage | 90% of lines and branches | top bench 100% and 100%; partition 100% and 100% | signoff coverage, 88e698b, fbf8a38 |
| mutants | 26 of 30, 14 of 20 | top 29 of 30, 20 of 20; partition 29 of 30, 20 of 20 | signoff mutants, 88e698b, fbf8a38 |

Figures that rest on the memories' typical-only views (every path into or out
of a memory, and the memories' power and IR drop) are estimates.

Closed:

- partition: scan chains stitched by location (4 chains of 941 flops), clock
  tree with the memories on the register tree and far leaf buffers moved to
  their sinks, global and detailed routing with no overflow and no
  violation, ECO by threshold-voltage swaps, GDS, and its hand-off views
  (LEF, Liberty at SS, TT and FF written one corner a session with
  `scan_en` free and each input's setup and hold taken from the derated
  paths, netlist, SPEF, SDC) by `make corr_slice-final-views`;
- partition sign-off: SIGNOFF PASS, 28 checks passed, IR 0.80% and 0.66%
  with the wider M5 pairs over the register files
  (runs/signoff/corr_slice_third.txt, runs/corr_slice_pdn.rst);
- top reset distribution: a synchronizer beside each region's loads, only the
  release carried on, every handshake output falling with its reset even with
  the clock held (bench: resets mid-transfer with the sink stalled or the
  clock held, first bus word at bus edge 5; four-state reset simulation);
- top scan: the core chains enter partition 0 from their ports and take the
  top's flops after partition 7, so equiv and rtl pass; the divider flop is
  unscanned;
- top clock tree: the trunk and H-tree to the partitions' taps, the register
  domain balanced at SS alone, the bus clock on one trunk to the second stage
  with equal branches west and east, and the groups balanced again on the
  router's parasitics;
- top global route: the partitions are routed as core cells, since the router
  halves the layer above a block's highest obstruction; no overflow after
  one iteration, in seconds (runs/efate_corr_grt.rst);
- top timing: repair sessions at global route and after routing, one corner
  and mode a session, read the wires before the SDC (whose port budgets take
  their reference registers from the clock arrivals), repair hold at SS as
  well as FF, and size up the broadcast drivers that repair_design left over
  the slew limit; on the rebuilt top sign-off's slack, electrical, clocks
  and levels checks pass (runs/efate_corr_third_pass.rst);
- views and flat timing: the cause of the 10.6 ps block-to-top hold gap
  (the view's one late-path arc without derates) and of the 31.5 ps shift
  gap is recorded in runs/flat_timing.rst; the top derates the views' early
  arcs by 0.907, the views carry derated checks, and the flat check reads
  the constraints as sign-off applied them;
- hand-off views of the top (`make efate_corr-views`: abstract, Liberty at
  SS, TT and FF, netlist, SPEF, SDC) and the integration manual
  (doc/integration.rst);
- top supply: the SoC's bumps (80 um array, 40 um pads) as sign-off's
  sources, M8 and M9 at 2.0 um on 6.0 um, derived in doc/integration.rst;
- kit update: the banned list derived from the Liberty and checked against
  the specification, the scaled extraction rules and layer RC checked layer
  by layer, the trial (runs/corr_slice_kit_trial.rst), the ECO flow of both
  levels (`make corr_slice-kit-eco corr_slice-kit-views`,
  `efate_corr-kit-eco`), its sign-off configurations with `[frozen]`, and
  its own checks (banned instances, changed share against 5%, macros, pins,
  outline and special wires unchanged), each seen to fail on its bad case
  (runs/corr_slice_kit_eco.rst);
- the project's own checks (`scripts/signoff/`, `scripts/kit/`), each seen
  to fail on its bad input, run by `make signoff` through
  `scripts/signoff_checks.sh`; on the final top and partition all pass,
  flat timing included, but the three checks of the top's kit-update ECO,
  which has not run (runs/signoff/own_checks_fourth.txt).

Open (signoff/pending, scripts/signoff/pending):

- top DRC in sign-off: 874 M4.W.3 markers on the partition's V4 landings,
  which stand alone only because the top's run reads the memories' empty
  cells without their LEF pins (tool limitation; the partition's own drc,
  which reads the pins, passes). A single-row via on the register files
  would remove them at the top too; not tried;
- top IR drop in sign-off, with each partition's current at one row of its
  straps (tool limitation); top_ir reads the top's own share from the bumps
  to the landing vias;
- scan shift through every chain ran on the top's layout before the marker
  reroute, whose netlist differs from the final one only by the Vt swaps of
  the bus clock roots; it was not run again on the final netlist;
- the kit-update ECO of the signed partition fails setup by 4.2 ps at SS
  and slew at one pin (runs/signoff/corr_slice_eco_first.txt); the top's
  kit-update ECO has not run, and its three own checks are listed open;
  release 1.0 is not made;
- the partition closes with 1.4 ps of setup and 2.5 ps of hold, less than
  the kit update's setup margin of the specification and the few ps of hold
  that flat timing has shown a block can lose;
- the top's cell count of about 31,000 at synthesis is over the locked plan
  of 26,000, within the 1.5 times that the size check allows;
- LANES = 6 is specified and modelled but the RTL builds only the chosen 4.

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
power, runs `signoff run` on both configurations, the partition's
kit-update ECO with its views and sign-off, and then the project's own
checks (`scripts/signoff_checks.sh`), each also on its bad input.

Other targets: `make cases` regenerates the bench cases,
`make corr_slice-place` and `make efate_corr-place` run the flow of each level
through placement, `make corr_slice-views` writes the partition's abstract and
timing views.
