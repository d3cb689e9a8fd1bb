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

![placed partition](runs/corr_slice_placed.png)

The picture is the placed partition: chip buffers on the west edge, LTA banks
on the east edge, both near the north pin edge, and the four pass-accumulator
register files in the south half. The placed top, with its two rows of four
partitions, is in runs/efate_corr_placed.png.

## Status

The design is not signed off. The trial netlist stage is done: specification,
reference model, full RTL of both levels, testbench, constraints, and placement
of the partition on its floorplan. The top is placed on the designed floorplan from the placed partition's
views, without its own scan chains yet.
Clock trees, routing, GDS and the full sign-off run are open.

| target (specification) | limit | measured | run, commit |
|---|---|---|---|
| core clock | 909 ps | partition placed WNS -3.5 ps at SS | corr_slice place 2, fef57c7 |
| top timing at placement | within 5% of the period | WNS +33.1 ps at SS, hold +10.8 ps at FF | efate_corr place with repair, f5f576d |
| setup / hold uncertainty | 30 / 8 ps | in every SDC | constraints/ |
| port budgets | chip 410, result 360, AXI 900, bus 400 ps | in the SDC from the mean clock arrival; slack not measured after a clock tree | signoff --early, ea4e17e |
| period processing time | 8,800 cycles | 8,341 cycles (`bench_period_cycles`) | signoff bench, b103b9d |
| SLVT share | 28% of cells | partition 23.6%, top 19.6% placed (partition netlist 28.6%) | corr_slice place 2, fef57c7; efate_corr place, f5f576d |
| partition utilization | 53% on the final placement | 48.9% after placement, before the tree and routing | corr_slice place 2, fef57c7 |
| partition outline | 2:1 | 96.7 x 193.3 um core | corr_slice place 2, fef57c7 |
| channels between partitions | 10 um or less | 9.99 um vertical and spine | efate_corr place with repair, f5f576d |
| static IR drop | 3% per rail | not run | open |
| bus stages | exactly 3 | 3 (`test=bus`) | signoff bench, b103b9d |
| accumulate loop | one cycle | one cycle by construction; RF return assertion in every bench run | signoff bench, b103b9d |
| cells | partition 48,000, top 26,000 (locked ceilings) | partition 43,388, top 31,249 at synthesis | trial synthesis |

Closed: the bench passes all nine runs at both levels (`signoff run --only
lock,design,bench`), mutants pass (26 of 30 and 14 of 20 bars, three
survivors listed below), and early sign-off passes on both levels.

Open:

- clock trees, routing, GDS, the hand-off views of the routed partition and the
  full sign-off run of both levels in both modes;
- the top's cell count of 31,249 is over the locked plan of 26,000, within the
  1.5 times that synthesis may hold; the register file is 16,554 of it;
- the synthesized partition is 28.6% SLVT, over 28% before placement removes
  buffers; the figure is judged on the final layout;
- scan of the top is not stitched yet (the partition's four chains are);
- the four-state reset simulation, the scan shift simulation, flat timing,
  the IR summing script and the clock-pin slew script are not written;
- LANES = 6 is specified and modelled but not built in RTL;
- figures that rest on the typical-only SRAM views are estimates.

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
| signoff/ | sign-off configurations and the specification's locked limits |
| runs/ | run table, run records and pictures |

## Tools and commands

The project needs the `signoff` command of this machine, which is the
sign-off; only its SIGNOFF PASS counts as signed off. It also needs
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator,
OpenROAD and Python 3 with NumPy.

The test command, which `.ci/run` calls:

    make test

It runs the reference model's checks, `signoff run --only
lock,design,bench,mutants` on the top and `--only lock,design,bench` on the
partition, the partition flow through global placement with the constraint,
macro, supply and floorplan checks (each also run on its bad input), the
partition's timing views, the top's synthesis, and `signoff run --early` on
both levels. It ends with a line of passed and failed steps.

Other targets: `make cases` regenerates the bench cases,
`make corr_slice-place` and `make efate_corr-place` run the flow of each level
through placement, `make corr_slice-views` writes the partition's abstract and
timing views.
