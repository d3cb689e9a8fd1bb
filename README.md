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

![placed top, labelled](runs/efate_corr_placed_labelled.png)

The placed top has two rows of four partitions with the spine between them.
The west strip holds the register port, the register file, the sequencer,
the code generator and the clock generation in one fence, the spine holds
the midpoint stage's fence, and the east strip holds the map readout's
fence. The three bus stages stand at the west edge, in the middle channel
and at the east edge. The spine's clock trunk, H-tree and four taps are
marked where the clock tree step puts them. The routed top, with the bus on
M6 over the partitions, is in
[runs/efate_corr_routed.png](runs/efate_corr_routed.png), and its placement
density in [runs/efate_corr_placed.png](runs/efate_corr_placed.png). The
routed partition ([runs/corr_slice_routed.png](runs/corr_slice_routed.png))
has its chip buffers on the west edge and its LTA banks on the east edge,
both near the north pin edge and each pair 2 um apart, and its four
pass-accumulator register files in the south half.

## Status

The design is not signed off. The design is signed off when one `make
signoff` from a clean checkout gives SIGNOFF PASS at every level and the
project's own checks pass, and no such run of the current flow has ended:
both its partitions sign off (run32), but its closure top failed
sign-off on slew at FF (below), its tops with the repair at FF have not
been built to the end, and its tops have no `tree_slew` figure. The layouts that exist keep misses of their own:
release 1.3's partitions miss the 90 ps clock-tree slew limit, and
run27's tops miss the kit's 320 ps slew limit behind partition inputs,
read flat (the table's `tree_slew` rows). Every miss is listed under Open
and, where a check of `make signoff` fails on it, in
`scripts/signoff/pending`.

The figures below are those of release 1.3 unless a row names another
run. The flow at c36bdee mends the partition-input miss below in the
partition: each input's first cell stands beside its pin (a `BUFx6f` at
the pin where the placer pulled the port buffer more than 20 um inside,
19 of 126 inputs), and the net to it is held don't-touch. Its `make
signoff` from an empty build folder (run29) has signed off the closure
partition (setup +7.276 ps, hold +1.131 ps, SIGNOFF PASS; the table's
corr_slice_run29), and a `make signoff` of 2d5bfad (the same partition
flow with the top's repair at FF, run32) signed it off again with every
cited figure equal (corr_slice_run32) and its tree within the 90 ps
clock-path limit (tree_slew_closure_run32); the same run signed off the
kit-update partition of this flow (setup +5.463 ps, hold +3.245 ps,
SIGNOFF PASS; corr_slice_eco_run32), its tree also within 90 ps
(tree_slew_kit_run32). A `make signoff` of 4402a34 (the flow of c36bdee) from
a clean checkout failed the closure top's sign-off on its electrical check
at FF in both modes: 12 pins over the 0.32 ns slew limit, worst
`code_generator/_3182_/A` at 0.3252 ns, with SS and TT within the limit;
its kit-update top and interrupt ECO were not signed off. The top's
repairs judged slew at SS alone, and the fast corner's pin capacitances
are 17 to 19% above the slow corner's, so a net whose slew is mostly its
wire's reads more at its far pins at FF. The post-route stage's
mission-mode hold session at FF first repairs slew and capacitance at FF
with a 10% slew margin (since a5a65b7), which in run32 left the two nets
over it unchanged, and then splits off the loads still over it behind a
buffer (the current flow), which was run by hand on run32's database
only; the current flow has not been built through the post-route stage,
so every top figure below is of the previous flow. The flow at e1d0a24 changed two build inputs after the release: the
partition's tree step gives a clock net over the 90 ps clock-path limit a
level more, and the partition's timing views give every signal pin a slew
limit (90 ps on `core_clk`, the kit's 320 ps elsewhere). Its `make
signoff` from an empty build folder (run27) rebuilt and signed off both
partitions, the closure top and the kit-update top; the interrupt ECO was
not rebuilt (see Open). From e1d0a24 to ac82eb7 only the own checks, the
order of `make signoff`'s parts and a trial hook outside the build
changed, so run27's layouts are those of the flow up to ac82eb7 (the
flow at c36bdee changes the partition's placement and tree); the
`tree_slew` figures come from the checks of b200c4c run on run27's
sign-off folders. The
own check `tree_slew` read flat on run27's tops finds partition inputs over
the kit's slew limit at SS, a miss that the layouts keep
([runs/clock_tree_slew.rst](runs/clock_tree_slew.rst)).

Release 1.3 (tag `release-1.3`) holds five configurations: the closure of
each level under the original kit (`corr_slice`, `efate_corr`), the
kit-update ECO of the closed layouts (`corr_slice_eco`, `efate_corr_eco`),
and the interrupt ECO of the kit-update top (`efate_corr_irq`), which adds
the level interrupt `irq` and its two registers (Efate-CORR interface,
Interrupt) as a netlist patch. All five gave SIGNOFF PASS under
`signoff run --release` in one `make signoff SIGNOFF_FLAGS=--release` from
an empty build folder at e1f613b, which rebuilt every layout, wrote and
checked the hand-off folders and passed all 51 own checks in 5 h 47 min
([runs/make_signoff_fresh.rst](runs/make_signoff_fresh.rst), Fourth run).
Its netlists and DEF are byte-identical to those of the runs that the
table names (the third run from an empty folder at 3ae8fa8 and the
interrupt ECO's recorded sign-off at 88bc119), and every sign-off figure
equals theirs, so the table keeps their names. The sign-off excerpts are in
[runs/signoff/](runs/signoff/): `NAME_release13.txt` of the release run,
`NAME_fresh3.txt` and `efate_corr_irq_record.txt` of the table's runs,
`fresh3_items.txt` for the items that the figures come from,
`own_checks_release13.txt`, `own_checks_fresh3_figures.txt` and
`own_checks_irq.txt` for the project's own checks, and `NAME_paths.txt`
for the worst setup and hold paths.

| target (specification) | limit | closure | kit-update ECO | interrupt ECO |
|---|---|---|---|---|
| core clock, partition | 909 ps; setup at SS, hold at FF, both modes | setup +1.434 ps, hold +2.46 ps (corr_slice_fresh3, 3ae8fa8); e1d0a24: setup +5.254 ps, hold +2.431 ps, SIGNOFF PASS (corr_slice_run27, run27); c36bdee: setup +7.276 ps, hold +1.131 ps, SIGNOFF PASS (corr_slice_run29, run29), the same at 2d5bfad (corr_slice_run32, run32) | setup +5.167 ps, hold +3.256 ps (corr_slice_eco_fresh3, 3ae8fa8); e1d0a24: setup +5.244 ps, hold +3.218 ps, SIGNOFF PASS (corr_slice_eco_run27, run27); 2d5bfad (flow of c36bdee): setup +5.463 ps, hold +3.245 ps, SIGNOFF PASS (corr_slice_eco_run32, run32) | the kit-update partition, `corr_slice_eco`, unchanged |
| core clock, top | 909 ps; setup at SS, hold at FF, both modes | setup +12.3 ps, hold +5.912 ps (efate_corr_fresh3, 3ae8fa8); e1d0a24: setup +9.38 ps, hold +7.51 ps, SIGNOFF PASS (efate_corr_run27, run27) | setup +6.571 ps, hold +3.328 ps (efate_corr_eco_fresh3, 3ae8fa8); e1d0a24: setup +10.49 ps, hold +3.941 ps, SIGNOFF PASS (efate_corr_eco_run27, run27) | setup +6.542 ps at SS, hold +3.533 ps at FF; met in both modes at every corner (efate_corr_irq_record, 88bc119) |
| setup / hold uncertainty | 30 / 8 ps | in every SDC of both levels; sdc check passes (corr_slice_fresh3 and efate_corr_fresh3, 3ae8fa8) | same SDC (corr_slice_eco_fresh3 and efate_corr_eco_fresh3, 3ae8fa8) | the released SDC of each mode, then the ECO's for `irq`; sdc check passes (efate_corr_irq_record, 88bc119) |
| port budgets | chip 410, result 360, AXI 900, bus 400 ps | in the SDC from the mean clock arrival; clocks check passes (corr_slice_fresh3 and efate_corr_fresh3, 3ae8fa8) | same SDC (corr_slice_eco_fresh3 and efate_corr_eco_fresh3, 3ae8fa8) | `irq` 900 ps against the register domain's clock in both modes (ECO SDC); clocks, constrained and sdc pass (efate_corr_irq_record, 88bc119) |
| bus port skew | 50 ps | 38.055 ps at SS (efate_corr_fresh3, 3ae8fa8) | 35.03 ps at SS (efate_corr_eco_fresh3, 3ae8fa8) | 35.257 ps at SS (efate_corr_irq_record, 88bc119) |
| period processing time | 8,800 cycles | 8,342 cycles (efate_corr_fresh3, 3ae8fa8) | 8,342 cycles (efate_corr_eco_fresh3, 3ae8fa8) | 8,342 cycles (efate_corr_irq_record, 88bc119) |
| SLVT share | 28% of cells | partition 24.44% of 47,774, top 15.92% of 39,130 (own_checks_fresh3, 3ae8fa8) | partition 23.21% of 47,775, top 13.92% of 39,127 (own_checks_fresh3, 3ae8fa8) | top 13.89% of 39,196 (slvt_share_top_irq, own_checks_irq, 88bc119) |
| banned cells | none after the kit update | 652 in the partition, 800 in the top (own_checks_fresh3, 3ae8fa8) | none: partition 652 replaced in place, top 796 replaced in place and 4 clock delay stages removed (own_checks_fresh3, 3ae8fa8) | none (irq_banned, own_checks_irq, 88bc119) |
| changed instances besides the replacements | 5% per partition | | partition 81 (80 swaps, 1 hold buffer), 0.17%; top 82 (77 swaps, 4 removed, 1 added), 0.21% (own_checks_fresh3, 3ae8fa8) | besides the 69 new cells (63 of the new logic, the port buffer, 5 hold buffers): none, 0.00% of 39,127 (irq_share, own_checks_irq, 88bc119; limit 1%) |
| partition utilization | 53% on the final placement | 53.74% (own_checks_fresh3, 3ae8fa8) | unchanged (frozen) | unchanged (frozen) |
| partition outline | 2:1 | core 2.0011, die 1.9787 (own_checks_fresh3, 3ae8fa8) | unchanged (frozen) | unchanged (frozen) |
| channels between partitions | 10 um or less | 9.936 um, spine 9.990 um (own_checks_fresh3, 3ae8fa8) | unchanged (frozen) | unchanged; top outline, pins but `irq`, macros and supply wires unchanged (irq_frozen, own_checks_irq, 88bc119) |
| static IR drop, VDD / VSS | 1% partition, 2% top, 3% per rail | partition 0.786% / 0.658% (corr_slice_fresh3, 3ae8fa8); top 1.004% / 1.163% (efate_corr_fresh3, 3ae8fa8) | partition 0.786% / 0.658% (corr_slice_eco_fresh3, 3ae8fa8); top 1.011% / 1.194% (efate_corr_eco_fresh3, 3ae8fa8) | top 1.011% / 1.194%; with the partition 1.798% / 1.851% (ir_sum_signoff_irq) (efate_corr_irq_record, 88bc119) |
| power, estimate at TT | workload | partition 50.102 mW (corr_slice_fresh3, 3ae8fa8); top 409.82 mW (efate_corr_fresh3, 3ae8fa8) | partition 50.312 mW (corr_slice_eco_fresh3, 3ae8fa8); top 411.58 mW (efate_corr_eco_fresh3, 3ae8fa8) | top 411.59 mW (efate_corr_irq_record, 88bc119) |
| slew and load | Liberty's limits, slew 0.32 ns | met; worst slew partition 0.3019 ns (corr_slice_fresh3, 3ae8fa8); top 0.3146 ns (efate_corr_fresh3, 3ae8fa8); c36bdee: partition 0.2636 ns (corr_slice_run29, run29; the same at 2d5bfad, corr_slice_run32, run32); top **missed** at FF in both modes, 12 pins over, worst 0.3252 ns at `code_generator/_3182_/A` (`make signoff` of 4402a34); the repair at FF of a5a65b7 left the two nets over the limit (run32), and the split of their loads since then is not yet built | met; partition 0.2986 ns (corr_slice_eco_fresh3, 3ae8fa8), 2d5bfad 0.2766 ns (corr_slice_eco_run32, run32); top 0.3125 ns (efate_corr_eco_fresh3, 3ae8fa8) | met; top 0.3125 ns (efate_corr_irq_record, 88bc119) |
| clock-pin slew | 60 ps at TT | partition 41.671 ps (corr_slice_fresh3, 3ae8fa8); top 39.979 ps (efate_corr_fresh3, 3ae8fa8) | partition 43.791 ps (corr_slice_eco_fresh3, 3ae8fa8); top 41.392 ps (efate_corr_eco_fresh3, 3ae8fa8) | top 41.392 ps at TT (efate_corr_irq_record, 88bc119); the new flops' leaves at most 28.00 ps at SS and 13.22 ps at FF, within the start's worst (clock_slew_irq, own_checks_irq, 88bc119) |
| clock-tree slew (own check `tree_slew`) | 90 ps on every clock-tree pin, each corner and mode (partition constraints) | release 1.3 missed: buffer inputs 121.74 ps at SS, 15 pins over (tree_slew_closure_released, 0d76add build); e1d0a24 met: buffers 74.64 ps at SS, 61.72 at TT, 57.22 at FF, register clock pins 49.59 ps (tree_slew_closure_run27, run27), the same read flat in the closure top (tree_slew_top_run27); 2d5bfad met: buffers 76.28 ps at SS, 62.47 at TT, 57.33 at FF, register clock pins 45.94 ps at SS, in both modes (tree_slew_closure_run32, run32); its top not yet measured | release 1.3 missed: 124.07 ps at SS, 21 pins over (tree_slew_kit_released); e1d0a24 met: buffers 77.88 ps at SS, register clock pins 51.99 ps (tree_slew_kit_run27, run27), the same read flat in the kit-update top (tree_slew_top_kit_run27); 2d5bfad met: buffers 79.87 ps at SS, 65.38 at TT, 59.97 at FF, register clock pins 48.66 ps at SS, in both modes (tree_slew_kit_run32, run32); its top not yet measured | not run: no interrupt top built from e1d0a24 |
| slew at the partitions' pins (views' limits in sign-off's electrical check; own check `tree_slew`, top read flat, every pin inside a partition behind an input) | kit's 0.32 ns at partition inputs and outputs, 90 ps at `core_clk` | e1d0a24: sign-off 0 pins over the views' limits, worst slew 0.3181 ns (efate_corr_run27); read flat **missed** at SS: 341.60 ps at `partition[7].slice/wire4548/A` behind `code_block[6]`, 8 pins over in each mode; TT 319.70 ps, FF 315.87 ps (tree_slew_top_run27, run27) | e1d0a24: sign-off 0 pins over, worst 0.3109 ns (efate_corr_eco_run27); read flat **missed**: 358.87 ps at SS and 331.57 ps at TT at the same pin, 2 pins over in each; FF 319.12 ps (tree_slew_top_kit_run27, run27) | not run |
| bus stages / accumulate loop | exactly 3 / one cycle | 3 stages (bench `test=bus`), one cycle (register file return assertion in every bench run); bench passes (efate_corr_fresh3, 3ae8fa8) | same RTL; bench passes (efate_corr_eco_fresh3, 3ae8fa8) | patched RTL; bench passes, with `test=interrupt` (efate_corr_irq_record, 88bc119) |
| cells | partition 48,000, top 26,000 (locked plan) | size check 41,083 and 27,600 cells, buffers and ties aside; 43,763 and 31,215 at synthesis; 47,774 and 39,130 placed (corr_slice_fresh3 and efate_corr_fresh3, 3ae8fa8) | size check 41,083 and 27,600; 47,775 and 39,127 placed (corr_slice_eco_fresh3 and efate_corr_eco_fresh3, 3ae8fa8) | 27,325 logic cells at the size check, 29,417 at synthesis of the patched RTL with the updated kit's don't-use list, 39,196 placed (efate_corr_irq_record, 88bc119) |
| coverage / mutants | 90%; 26 of 30, 14 of 20 | lines and branches 100%; 29 of 30, 20 of 20, at both levels (corr_slice_fresh3 and efate_corr_fresh3, 3ae8fa8) | the same at both levels (corr_slice_eco_fresh3 and efate_corr_eco_fresh3, 3ae8fa8) | lines and branches 100%; 29 of 30, 20 of 20 on the patched RTL (efate_corr_irq_record, 88bc119) |

Figures that rest on the memories' typical-only views (every path into or
out of a memory, and the memories' power and IR drop) are estimates. The
surviving mutants and the reasons for setting them aside are in
[runs/mutants.rst](runs/mutants.rst).

Closed:

- both levels to GDS under the original kit, each with SIGNOFF PASS from
  the sign-off command (release 1.3; its partitions keep the clock-tree
  slew misses of the table, so these layouts are not signed off);
- the kit-update ECO of both levels on the closed layouts, each with
  SIGNOFF PASS from the sign-off command (release 1.3, with the same
  misses);
- the interrupt ECO of the kit-update top, with SIGNOFF PASS from the
  sign-off command (release 1.3, whose partitions keep the same misses), its
  hand-off folder written and read back, and its own checks passed, the
  scan shift through all six chains among them;
- the top's supply from the SoC's bumps, with the partition's abstract
  carrying its supply pins at the top's landing points;
- the hand-off folders of both levels and all three builds, written and
  read back;
- the project's own checks, each also failing on its bad input (51 passed
  in the release run; of the later `tree_slew` checks, the partition
  modes pass on both partitions of e1d0a24, and the top modes read the
  partitions' trees within 90 ps but miss at the partition inputs, as
  below);
- one `make signoff` from an empty build folder for all five
  configurations within six hours (5 h 47 min on the release run's
  machine, whose speed the run records).

Open:

- slew at FF on the closure top: 12 pins over 0.32 ns in both modes,
  worst `code_generator/_3182_/A` at 0.3252 ns, in the `make signoff` of
  4402a34, the only failure of its closure top's sign-off. The repair at
  FF of a5a65b7 ran in run32's post-route stage and changed nothing: on
  its input 14 pins read over 0.32 ns at FF (worst 0.3259 ns at
  `_3182_/A`, on two broadcast nets of 84 and 87 loads from `BUFx10`
  cells), and `repair_design` added no buffer. The split of those loads
  behind a buffer that the stage now adds brought the worst slew at FF to
  287.8 ps on that input, in a session run by hand; it has not run
  through the route or a sign-off
  ([runs/efate_corr_eco.rst](runs/efate_corr_eco.rst), Slew at the fast
  corner). Whether the kit-update and interrupt tops of the current flow
  meet the limit at FF is not known, since their sign-offs did not run.
  A `make signoff` from an empty build folder at 2d5bfad (run32), on a
  machine where the flow's stages take about three to four times as long
  as on the release run's (partition route 48.9 min against 12.6, top
  placement 25.5 against 7.5), signed off both partitions in 4 h 35 min
  and routed the closure top 6 h 7 min from its start;
- partition input slew, a miss on both tops of the current flow (run27):
  read flat (own check `tree_slew`), the first buffers of some
  `code_block` bits, which the placer pulled 130 um inside the partition
  from their pins, reach 341.60 ps at SS on the closure top (8 pins) and
  358.87 ps at SS and 331.57 ps at TT on the kit-update top (2 pins),
  against 320. Neither level's sign-off sees them: the partition drives
  its pins with an ideal `BUFx4` and the top judges only the pins, which
  are within their limits. Limits below 320 on the views' pins were
  measured and set aside (the flat loads ran 19 to 48 ps slower than the
  views predict), and a partition with each input's first buffer moved
  to its pin failed its own sign-off (270e854, t28: slew 413 ps behind a
  moved buffer, setup -53.5 ps). The repair at c36bdee keeps the buffer
  where the placer put it and adds one at the pin; its closure partition
  signs off (run29), and its tops, which would show whether the flat
  reading now passes, have not been built yet. The three top checks
  stand in `scripts/signoff/pending`
  ([runs/clock_tree_slew.rst](runs/clock_tree_slew.rst));
- the partition's hold margin at c36bdee is +1.131 ps at FF, on an input
  (`pass_cos[11]`), since the held input nets take no hold buffer ahead of
  their first cell;
- the interrupt ECO was not rebuilt from e1d0a24 (stopped in its route to
  leave memory for the partition's trial), so its sign-off and its flat
  `tree_slew` have not run on the current flow; the table's interrupt
  column is release 1.3's. Release 1.3's layouts keep the misses that the
  table gives for them;
- the top mode's bad case of `tree_slew` fails on both of its edits (a
  weakened leaf buffer at 106.94 ps, an input net with 150 fF more at
  591.82 ps), but on a top whose own inputs already miss; it has not been
  seen against a top that passes;
- the partition's timing views give each input a scalar setup and hold,
  taken at the partition's own input slew, so that the top's timing does
  not see a slower edge at a partition pin inside the partition; the views'
  320 ps pin limit bounds that edge, and only the own flat timing check
  (`flat_timing`) reads the real slews through both levels;
- the interrupt ECO's route stopped four times at DRT-1231 on the D pins
  of the released `fill_state` flops beside the new logic, which the route
  ripped up beside the new wires; routing those flops' small nets again
  with the change mended it, as the sign-off command's closing notes
  advise for this router, and the router's cause is not known
  ([runs/efate_corr_irq_eco.rst](runs/efate_corr_irq_eco.rst));
- the margins are thin: partition setup +1.434 ps, the partition ECO's hold
  +3.256 ps at its new buffer on `code_block[7]`, and the top ECO's hold
  +3.328 ps (the interrupt ECO's +3.533 ps), which the ECOs do not check
  themselves at FF in func since their sessions load one corner;
- the partition ECO's route releases all five nets of the flop that
  DRT-1231 names, its clock leaf net among them; releasing the four signal
  nets alone also signs off but is not adopted
  ([runs/corr_slice_kit_eco.rst](runs/corr_slice_kit_eco.rst));
- the top's 31,215 cells at synthesis (29,417 in the interrupt ECO's
  reference, with the updated kit's don't-use list) exceed the locked plan
  of 26,000, within the 1.5 times that the size check allows;
- the own `top_ir` check and the IR sum built on it are withdrawn, since
  sign-off's ir judges the top. Its figure fell from 1.52% / 1.28% to
  0.835% / 1.026% when the abstract's supply pins moved to the landings,
  and this fall was not explained ([runs/releases.rst](runs/releases.rst));
- lock is compared only where the lock folder stands beside the checkout:
  the release run's clone stood there and passed it, while CI's fresh
  clone has none and gives it as not applicable;
- `make signoff` fits six hours only on the release run's machine. A
  fifth run from an empty folder at 33ce3fc, on a second machine of the
  same kind, took 1.7 to 4.1 times as long a stage (about twice for most,
  2.8 times for the top's route and the partition's kit-update ECO), while
  its SHA-256 speed figure differs by 1.27 only; both partitions signed off
  again with every figure equal, and the run was stopped in the top's
  post-route stage after 4 h 44 min, so the whole would take about 12
  to 16 hours there ([runs/make_signoff_fresh.rst](runs/make_signoff_fresh.rst),
  Fifth run). The top's chain sets the time, with its pinned thread counts
  and nothing left to run beside its post-route stage;
- LANES = 6 is specified and modelled, but the RTL builds only the chosen 4.

## Build and test

The project needs the machine's `signoff` command, which is the sign-off:
a configuration is signed off only when `signoff run` gives SIGNOFF PASS.

    make test

is the test that CI calls. It writes the memory views for power, runs the
reference model's checks, `signoff run --only lock,design,bench,coverage,mutants`
on the top and on the interrupt ECO's patched sources (`make irq-sources`),
`--only lock,design,bench` on the partition, the partition
flow through global placement with its constraint, macro, supply and
floorplan checks (each also on its bad input), the partition's timing views,
the top's synthesis and `signoff run --early` on both levels, and ends with
a line of passed and failed steps. Through `.ci/run`, in a fresh clone with
an empty HOME, it passed 13 steps on e748fe9 in 15 min 57 s, on the
tagged commit of release 1.3 (3655d4c) in 14 min 13 s, and on cb3377b,
after the specification's change, in 27 min 20 s on the fifth run's
slower machine with that run's top post-route stage beside it. On 36c21c5,
with the `tree_slew` checks and the partition constraints' clock-path
limit in both modes, it passed 13 steps in about 18 minutes on this
session's machine, and on 8a9e5d1, with the tree step's split and the
views' pin limits, in about 29 minutes beside run27's top route and the
kit-update partition's sign-off.

    make signoff

rebuilds both levels from a clean checkout to GDS, runs `signoff run` on
every configuration, builds the kit-update ECO of both levels and the
interrupt ECO of the top, writes the hand-off folders (`make handoff`) and
runs the project's own checks
(`scripts/signoff_checks.sh`), three parts at a time; `SIGNOFF_FLAGS=--release`
gives every sign-off run the release bars. A stopped run goes on where it
stopped. Its order, the parts that run side by side, the stamps and the
measured times are in [doc/build.rst](doc/build.rst).

## Tools

- `signoff`, the machine's sign-off command
- OpenROAD-flow-scripts at `$FLOW_HOME`, with OpenROAD and KLayout
- Yosys with read_slang
- Verilator and Icarus Verilog
- Python 3 with NumPy
- GNU patch, which applies the interrupt ECO's patches in eco/ to a copy

## Releases

### Release 1.2

Release 1.2 is tagged `release-1.2`. Its build inputs are those of commit
3ae8fa8, and it rests on the `make signoff` from an empty build folder at
that commit ([runs/make_signoff_fresh.rst](runs/make_signoff_fresh.rst),
Third run), which gave SIGNOFF PASS at all four configurations. Its
`--release` runs and the earlier releases are in
[runs/releases.rst](runs/releases.rst).

### Release 1.3

Release 1.3 is tagged `release-1.3`. It adds the interrupt ECO build
(`efate_corr_irq`), a functional ECO of the kit-update top with the
partitions of `corr_slice_eco`; the released RTL, scripts and
configurations are unchanged, and the same `make signoff` rebuilds the
four configurations of release 1.2 with the same netlists and DEF. Its
build inputs are those of e1f613b, and it rests on
`make signoff SIGNOFF_FLAGS=--release` from an empty build folder at that
commit, in a fresh clone with an empty HOME
([runs/make_signoff_fresh.rst](runs/make_signoff_fresh.rst), Fourth run),
which ran `signoff run --release` on each configuration:

| configuration | `signoff run --release` | excerpt |
|---|---|---|
| `corr_slice` | SIGNOFF PASS, 29 passed | runs/signoff/corr_slice_release13.txt |
| `efate_corr` | SIGNOFF PASS, 30 passed | runs/signoff/efate_corr_release13.txt |
| `corr_slice_eco` | SIGNOFF PASS, 30 passed | runs/signoff/corr_slice_eco_release13.txt |
| `efate_corr_eco` | SIGNOFF PASS, 31 passed | runs/signoff/efate_corr_eco_release13.txt |
| `efate_corr_irq` | SIGNOFF PASS, 31 passed | runs/signoff/efate_corr_irq_release13.txt |

The same run passed all 51 own checks
(runs/signoff/own_checks_release13.txt) and wrote and checked the hand-off
folders, and it ended without an error after 5 h 47 min, its last step
(the checks' summary) passing. Up to the tag, the commits after e1f613b changed only
the README, the build manual and the run records. After the tag, the
specification's Setup margin gained the cause of the partition's loss
against the second pass (f1fce8b), and the design review carries the
review's rounds under their own numbers. The specification is a build
input (the banned list and sign-off's design check read it), so that
change gives every stage a new key, but no flow step reads that paragraph;
the release's build inputs stay those of e1f613b. Release 1.2 and the
earlier releases are in [runs/releases.rst](runs/releases.rst).
