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

The design is not signed off. Both levels are at GDS. The partition
`corr_slice` passes 27 of the sign-off command's checks in both modes at
every corner (SIGNOFF OPEN, runs/signoff/corr_slice_rerun.txt, the closed
layout of 71cb9bf with the memory views of 86b37e5, figures recorded); its
static IR drop (1.22% against its 1.0%) is open. A grid that meets 1.0% on a
routed trial layout (0.80% VDD, 0.66% VSS) is kept on the branch
`corr_slice-grid` until its layout closes (runs/corr_slice_pdn.rst).

The top `efate_corr` (runs/efate_corr_second_pass.rst,
runs/signoff/efate_corr_third.txt: the layout of 2a452a4 after the
post-route stage of 6fb9e34) meets setup in both modes at every corner
(+7.2 ps at SS), passes its clocks check (port skew and clock-pin slew),
equivalence with the RTL and the synthesized netlist, crossings, structure,
exceptions, constraints, lvs, routing, grid, power and the function checks.
Open there: hold by up to 4.7 ps at FF (123 bus inputs, 12 result outputs in
shift), slew at 48 pins (worst 0.377 ns), the IR drop, which sign-off reads
with each partition's current at one row of its straps (a tool limitation;
the project's own top_ir check stands in), and levels. RTL freeze is declared
below; the reset distribution changed after it, for the reason given there.

| target (specification) | limit | measured | run, commit |
|---|---|---|---|
| core clock, partition | 909 ps at SS, hold at FF, both modes | setup +6.3 ps (SS), hold +0.8 ps (FF), every mode and corner met | signoff corr_slice, second pass, 71cb9bf |
| core clock, top | 909 ps | setup +7.2 ps at SS, met in both modes at every corner; hold -4.3 ps at FF (123 bus inputs), -4.7 ps on 12 outputs in shift, -0.1 ps at SS: open | signoff efate_corr, 6fb9e34 on the layout of 2a452a4 |
| setup / hold uncertainty | 30 / 8 ps | in every SDC; sign-off's sdc check passes at the partition | signoff corr_slice, 71cb9bf |
| port budgets | chip 410, result 360, AXI 900, bus 400 ps | in the SDC from the mean clock arrival; partition port skew 38 ps | signoff corr_slice, 71cb9bf |
| period processing time | 8,800 cycles | 8,342 cycles (`bench_period_cycles`) | signoff bench, a8861ec |
| SLVT share | 28% of cells | partition 24.8% of 47,965 cells; top 16.1% of 38,229 | slvt_share on the closed partition, 71cb9bf, and on the routed top, 6fb9e34 |
| partition utilization | 53% on the final placement | 53.9% (core 94.2 x 188.5 um) | floorplan_targets and signoff placement, 71cb9bf |
| partition outline | 2:1 | core 2.001, die 1.979 | floorplan_targets, 71cb9bf |
| channels between partitions | 10 um or less | 9.99 um, all six vertical channels and four spine gaps | floorplan_targets on the routed top, 6fb9e34 |
| static IR drop | 3% per rail (1.0% partition, 2.0% top) | partition 1.22% VDD, 1.17% VSS, fed at the top's landings (open); top from the bumps to the landings 1.51% VDD, 1.28% VSS (top_ir), summed 2.73% and 2.45% (ir_sum); sign-off reads 8.29% and 4.88% with each partition's current at one row of its straps (tool limitation, open); estimates: typical-only memory views | signoff power,ir, 86b37e5; top_ir and ir_sum on the routed top, 6fb9e34 |
| partition power | (workload) | 50.2 mW, memories 33.2 mW (estimate) | signoff power, 86b37e5 |
| top power | (workload) | 410.2 mW at TT, each partition at the 50.16 mW of its own run (estimate) | signoff efate_corr power, 6fb9e34 |
| slew and load | Liberty's limits | partition met; top 48 pins over 320 ps at SS (worst 0.377 ns, the broadcast pipeline's outputs), 318 before the post-route stage: open | signoff electrical, 71cb9bf, 6fb9e34 |
| clock-pin slew | 60 ps at TT (sign-off's clocks check) | partition 56.9 ps; top 35.2 ps | signoff corr_slice, 71cb9bf; signoff efate_corr, 6fb9e34 |
| bus stages | exactly 3 | 3 (`test=bus`) | signoff bench, a8861ec |
| accumulate loop | one cycle | one cycle by construction; RF return assertion in every bench run | signoff bench, a8861ec |
| cells | partition 48,000, top 26,000 (locked ceilings) | partition 43,763, top 31,215 at synthesis; 38,229 placed on the routed top (size check passes at both levels) | signoff size, 71cb9bf, 6fb9e34 |
| coverage | 90% of lines and branches | top bench 100% and 100%; partition 100% and 100% | signoff coverage, 03396eb, 71cb9bf |
| mutants | 26 of 30, 14 of 20 | top 29 of 30, 19 of 20; partition 29 of 30, 20 of 20 | signoff mutants, a8861ec, 71cb9bf |

Figures that rest on the memories' typical-only views (every path into or out
of a memory, and the memories' power and IR drop) are estimates.

Closed:

- partition: scan chains stitched by location (4 chains of 941 flops), clock
  tree with the memories on the register tree, global and detailed routing
  with no overflow and no violation, ECO by threshold-voltage swaps, GDS, and
  its hand-off views (LEF, Liberty at SS, TT and FF written one corner a
  session with `scan_en` free, netlist, SPEF, SDC) by
  `make corr_slice-final-views`;
- partition sign-off: lock, design, bench, coverage, mutants, gatesim,
  size, equiv, rtl, structure, crossings, placement, macros, grid, routing,
  power, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
  constrained and exceptions pass (runs/signoff/corr_slice_second.txt);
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
- top repair on the router's parasitics one corner and mode a session, ahead
  of detailed routing; detailed routing with no violation; GDS;
- top supply: the SoC's bumps (80 um array, 40 um pads) as sign-off's
  sources, M8 and M9 at 2.0 um on 6.0 um, derived in doc/integration.rst;
- top exceptions: scan_en's cross-reference hold exceptions name the two
  clocks, and the check passes;
- flat timing: every net of every copy annotated; on the final top the flat
  setup is within 2 ps of the levels' and the hold at FF equals the top's
  (runs/flat_timing.rst);
- kit update: the banned list derived from the Liberty and checked against
  the specification, the scaled extraction rules and layer RC checked
  layer by layer, and the trial on the closed partition
  (runs/corr_slice_kit_trial.rst);
- the project's own checks (`scripts/signoff/`), each seen to fail on its bad
  input: SLVT share, utilization and outline, channels, four-state reset of
  the RTL, scan shift through every chain, the top's IR drop from the bumps
  (top_ir), IR drop summed over the levels, and flat timing; run by
  `make signoff` through `scripts/signoff_checks.sh`. On the final top and
  the closed partition it ran end to end: 19 passed and flat_timing open
  (runs/signoff/own_checks_third.txt); scan shift passes through every chain
  in the new order, each core chain through partitions 0 to 7 and then about
  1,000 top flops (5,728 of 5,728 top scan flops).

Open (signoff/pending, scripts/signoff/pending):

- top hold (up to 4.7 ps at FF) and slew (48 pins) after the post-route
  stage; its hold session read the bus inputs 5 to 10 ps better than
  sign-off does, on its estimate of the nets that it changed;
- top IR drop in sign-off: 8.29% on VDD, 4.88% on VSS, with each partition's
  current at one row of its straps (tool limitation); top_ir reads the top's
  own share from the bumps to the landing vias;
- top levels: the partition's run is not PASS while its IR drop is open;
- the partition's static drop (1.22%) over its 1.0% share; the grid on the
  branch `corr_slice-grid` meets it on a routed trial layout, whose ECO stops
  with signal 11 and whose timing is not closed;
- flat timing: one path from partition 6's map data to the broadcast
  pipeline reads hold 10.6 ps worse flat than with the partition's view, not
  yet explained, and shift setup 31.5 ps under the top's;
- the kit update's ECO, the hand-off views of both builds and release 1.0
  (not started beyond the kit scripts and the partition trial);
- the top's cell count of about 31,000 at synthesis is over the locked plan
  of 26,000, within the 1.5 times that the size check allows;
- LANES = 6 is specified and modelled but the RTL builds only the chosen 4.

## RTL freeze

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
route, detailed route, finish and the routed picture), checks that the committed feed
points match the top's grid, writes the memory views for power, runs
`signoff run` on both configurations and then the project's own checks
(`scripts/signoff_checks.sh`), each also on its bad input.

Other targets: `make cases` regenerates the bench cases,
`make corr_slice-place` and `make efate_corr-place` run the flow of each level
through placement, `make corr_slice-views` writes the partition's abstract and
timing views.
