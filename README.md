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
static IR drop (1.22% against its 1.0%) is open. The top
`efate_corr` is routed with no violation and passes the layout checks (drc,
lvs, routing, grid, macros), the function checks (bench, coverage, mutants,
gate simulation of the synthesized and the final netlists), power and the
constraint checks; its timing (setup -357.7 ps at SS on one reset path,
hold up to -59.6 ps), slew (1,028 pins over), two clocks' port skew and its
IR drop (11.5%) are open, with every miss in signoff/pending. No repair with
routed parasitics has run on the top yet. RTL freeze is declared below.
Figures of the top come from the run of a09718c (runs/efate_corr_route.rst,
runs/signoff/efate_corr_first.txt).

| target (specification) | limit | measured | run, commit |
|---|---|---|---|
| core clock, partition | 909 ps at SS, hold at FF, both modes | setup +6.3 ps (SS), hold +0.8 ps (FF), every mode and corner met | signoff corr_slice, second pass, 71cb9bf |
| core clock, top | 909 ps | setup -357.7 ps at SS (77 endpoints; the core reset synchronizer to the register-clock divider), hold -25.7 ps at SS, -49.9 ps at FF, -59.6 ps in shift at FF: open | signoff efate_corr, a09718c |
| setup / hold uncertainty | 30 / 8 ps | in every SDC; sign-off's sdc check passes at the partition | signoff corr_slice, 71cb9bf |
| port budgets | chip 410, result 360, AXI 900, bus 400 ps | in the SDC from the mean clock arrival; partition port skew 38 ps | signoff corr_slice, 71cb9bf |
| period processing time | 8,800 cycles | 8,342 cycles (`bench_period_cycles`) | signoff bench, a8861ec |
| SLVT share | 28% of cells | partition 24.8% of 47,965 cells; top 19.8% of 37,039 | slvt_share on the closed partition, 71cb9bf, and on the routed top, a09718c |
| partition utilization | 53% on the final placement | 53.9% (core 94.2 x 188.5 um) | floorplan_targets and signoff placement, 71cb9bf |
| partition outline | 2:1 | core 2.001, die 1.979 | floorplan_targets, 71cb9bf |
| channels between partitions | 10 um or less | 9.99 um, all six vertical channels and four spine gaps | floorplan_targets on the routed top, a09718c |
| static IR drop | 3% per rail (1.0% partition, 2.0% top) | partition 1.22% VDD, 1.17% VSS, fed at the top's landings; top 11.52% VDD, 5.91% VSS over its M9 pins, with each partition at 85.68 mW (estimates: typical-only memory views); open | signoff power,ir, 86b37e5; signoff efate_corr, a09718c |
| partition power | (workload) | 50.2 mW, memories 33.2 mW (estimate) | signoff power, 86b37e5 |
| top power | (workload) | 694.3 mW at TT, each partition counted at 85.68 mW of an older partition run (estimate) | signoff efate_corr power, a09718c |
| slew and load | Liberty's limits | partition met; top 1,028 pins over 320 ps at SS (worst 1.018 ns), one output over its capacitance: open | signoff electrical, 71cb9bf, a09718c |
| clock-pin slew | 60 ps at TT (sign-off's clocks check) | partition 56.9 ps; top 52.4 ps | signoff corr_slice, 71cb9bf; signoff efate_corr, a09718c |
| bus stages | exactly 3 | 3 (`test=bus`) | signoff bench, a8861ec |
| accumulate loop | one cycle | one cycle by construction; RF return assertion in every bench run | signoff bench, a8861ec |
| cells | partition 48,000, top 26,000 (locked ceilings) | partition 43,763, top 31,285 at synthesis; 37,039 placed on the routed top (size check passes at both levels) | signoff size, 71cb9bf, a09718c |
| coverage | 90% of lines and branches | top bench 100% and 100%; partition 100% and 100% | signoff coverage, 03396eb, 71cb9bf |
| mutants | 26 of 30, 14 of 20 | top 29 of 30, 19 of 20; partition 29 of 30, 20 of 20 | signoff mutants, a8861ec, 71cb9bf |

Figures that rest on the memories' typical-only views (every path into or out
of a memory, and the memories' power and IR drop) are estimates.

Closed:

- partition: scan chains stitched by location (4 chains of 941 flops), clock
  tree with the memories on the register tree, global and detailed routing
  with no overflow and no violation, ECO by threshold-voltage swaps, GDS, and
  its hand-off views (LEF, Liberty at SS, TT and FF written one corner a
  session, netlist, SPEF, SDC) by `make corr_slice-final-views`;
- partition sign-off: lock, design, bench, coverage, mutants, gatesim,
  size, equiv, rtl, structure, crossings, placement, macros, grid, routing,
  power, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
  constrained and exceptions pass (`runs/signoff/corr_slice_second.txt`);
- top: scan chains (four core chains of about 1,000 top flops continued
  through partitions 0 to 7, two bus chains of 865 and 866 flops), clock
  trunk and H-tree to four spine taps balanced to the partitions' pins plus
  their views' insertion, the register domain balanced in a session of the
  slow corner alone, own bus clock trunk, global and detailed route (no
  violation) and GDS with the partitions' layout (runs/efate_corr_route.rst);
- top sign-off (runs/signoff/efate_corr_first.txt): lock, design, bench,
  coverage, mutants, gatesim (synthesized and final netlists), size,
  placement, macros, grid, routing, power, parasitics, corners, sdc,
  constrained, drc (376 of 1,880 windows; at 1,673 s it was most of the
  run's 28 minutes, and ran in the same run), lvs and goals pass; the nine
  checks marked failed there failed only because their pending rows were
  stale, and structure and crossings pass since the ignored address bits,
  the map word's zero bits and the reset synchronizers are listed
  (`signoff run --only structure,crossings`, after a09718c);
- the project's own checks (`scripts/signoff/`), each seen to fail on its bad
  input: SLVT share, utilization and outline, channels, four-state reset of
  the RTL, scan shift through every chain, IR drop summed over the levels,
  and flat timing; run by `make signoff` through `scripts/signoff_checks.sh`.
  On the partition: slvt_share, floorplan_targets, scan_shift and reset_x
  pass; on the routed top, slvt_share (19.8%) and floorplan_targets
  (channels 9.99 um) pass, scan_shift passes through all six chains (four
  core chains of about 1,000 top flops and 8 x 941 partition flops each, two
  bus chains; 5,728 of 5,728 top scan flops), while flat_timing (setup -87.4 ps at SS, hold
  -163.9 ps, both levels' own figures off the flat ones by up to 270 ps)
  and ir_sum (12.74% on VDD against 3%) fail and are listed in
  scripts/signoff/pending, the own checks' list of open items.

Open:

- top timing: setup -357.7 ps at SS from the core reset synchronizer in the
  east strip to the register-clock divider in the west strip, and hold
  misses of up to 59.6 ps at FF (the bus's first to second stage, the
  register file's code to the code generator); no repair with the routed
  parasitics has run, since the stock repair at global route did not end;
- top slew: 1,028 pins over 320 ps at SS; long nets of the reset and of the
  bus's first stage were routed on M2 to M4 through the spine and the
  channels around the partitions;
- top clocks: port skew of bus_clk (162.4 ps at SS against 50) at the bus
  reset synchronizer, and of core_clk in shift mode at the divider's
  branch (390.0 ps against 250);
- top IR drop: 11.52% on VDD against 2%; the top's mesh and its sources are
  still to be set for it, and the top's power counts each partition at the
  85.68 mW of an older partition run;
- top equiv and rtl: partition 0's scan inputs differ from the synthesized
  netlist and the RTL with scan_en = 0, since the top's chains run through
  the top's flops added after placement;
- top exceptions: the two hold exceptions on scan_en in the shift SDC match
  no path of the routed top;
- global route of the top ends with overflow (996 in this run, in M6 gcells
  next to the midpoint and the bus's middle stage that the router counts at
  one to three tracks); detailed routing cleared it, but runs of the same
  flow ended with 0 to 1,177, and detailed routing is started with what is
  left, not from a global route without overflow;
- the partition's static drop (1.22%) is over its 1.0% share, at the lane
  register files, which one M5 strap a net crosses; a denser grid over them
  was tried and left them unconnected (its straps must also reach the rows'
  rails), so it is not in the flow;
- the top's cell count of about 31,000 at synthesis is over the locked plan
  of 26,000, within the 1.5 times that the size check allows;
- LANES = 6 is specified and modelled but the RTL builds only the chosen 4;
- the clock-pin slew script is not written: the sign-off SDCs set no slew
  limit on clock paths, and sign-off's clocks check measures the clock-pin
  slew at the typical corner itself.

## RTL freeze

The RTL is frozen at commit a8861ec (the rotator's input register), with the
reset of `res_last` from 54890c7 before it. Each later RTL change needs a
reason from a report, a review or a failing test. The changes of this pass
and their reasons: `res_last` reset (the four-state reset simulation found it
unknown after reset); rotator input register and the LTA's read one cycle
later (global route on the 53% outline missed by 27 ps in the rotator's first
multiply stage); the top's scan wiring through the partitions (the scan
plan). The partition's outline from this pass is a goal on `die_area_um2`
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
