Partition power grid over the register files
============================================

The closed layout of the second pass met every sign-off bar of ``corr_slice``
except the static drop, which read 1.22% on VDD (8.57 mV at the
``lanes[1]`` register file) and 1.17% on VSS (8.18 mV at ``lanes[3]``)
against the partition's 1.0% (``runs/signoff/corr_slice_rerun.txt``). The
feed points are the top's M5 to M6 vias on the partition
(``signoff/corr_slice.sources.toml``), which this change leaves as they are.

Cause
-----

Each ``fakeregfile_32x46`` is taken at 2 mW, which is 2.86 mA at 0.7 V, or
0.26 mA in each of its eleven M4 supply bars per net. The IR solver ties the
macro's supply terminal to the middle of each bar through 1 mOhm, so the
current runs from a landing point down a 0.12 um M5 strap, through a
two-cut V4 and along the bar to its middle. With the resistances that
sign-off uses:

.. list-table::
   :header-rows: 1

   * - element
     - resistance
   * - M5 strap, 0.12 um (0.463 ohm a square)
     - 3.86 ohm/um
   * - M5 strap, 0.216 um
     - 2.14 ohm/um
   * - V4 under a 0.12 um strap (two cuts of 11.8 ohm)
     - 5.9 ohm
   * - M4 bar, 0.096 um (0.487 ohm a square)
     - 5.07 ohm/um
   * - ``lanes[1]`` bar, from its VDD strap to the middle (2.42 um)
     - 12.3 ohm

The 5.4 um pitch puts one pair of straps over most register files. At
``lanes[1]`` the eleven via and bar branches in parallel come to 1.65 ohm,
or 4.7 mV, and the strap between two landings 9.6 um apart gave most of the
rest.

The denser grid tried before was a macro grid with its own M5 straps at
1.52 um over each register file. pdngen then cuts the core's M5 straps
0.072 um short of the macro (at y = 39.768 and 56.712 um over a register
file from 39.84 to 56.64 um), and trims the macro's straps to their vias
(40.656 to 56.112 um on VDD). Those straps touch nothing but the register
file's own bars, so each register file is an island. Rebuilt on the closed
layout, the grid check reads::

    [WARNING PSM-0038] Unconnected shape on net VDD at (10.244um, 40.656um) - (10.364um, 56.112um), layer: M5.
    [WARNING PSM-0039] Unconnected instance lanes\[1\].accumulator.entries/macro/VDD at location (36.396um, 48.384um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

The cut also takes away the strap under the top's landing points over the
register files, such as (33.972, 42.015) on VDD. Where the old straps were
kept, straps between the bars changed nothing (1.20% against 1.21% in the
estimate below), since the solver already joins the middles of the bars.

Grid
----

The core keeps its pairs at 5.4 um, ground first. A pair over a register
file's bars is widened from 0.12 to 0.216 um about its gap, the ground strap
to the left and the power strap to the right, so every landing point stays
on its strap and the top's plan needs no change. These are the pairs at
x = 12.024, 33.624, 39.024, 60.624 and 82.224 um (ground strap's left edge,
``lanes[1]`` has two). A widening that would take in the end of a bar is
left out, since pdngen puts a via narrower than the strap there.

The rows beside a register file stop 2 um short of it, and their rails ran
3 to 5 um past their last strap. The memory clock buffers at those ends
read 6.5 mV in the rerun, next in line after the register files. Five pairs
of 0.12 um are added 0.4 um inside such row ends, at x = 18.24, 30.696,
41.784, 54.24 and 88.872 um. Global route then had 3.1% less M5 resource
(371,585 against 383,604) and 2.3% less M3, with no overflow.

A first run widened the pairs to 0.408 um, the widest M5 that the kit's
deck allows. Its rails' via stacks are as wide as the strap, which took 4%
of the M3 resource, and after 64 iterations the router left one marker::

    violation type: Metal Spacing
        srcs: net:VSS net:net6360
        bbox = (38.8800, 109.5890) - (38.8980, 109.6030) on Layer M3

Limiting the stack to three columns (``add_pdn_connect -max_columns 3``)
made pdngen remove every stack on the wide straps (PDN-0195) and left
``lanes[1]`` unconnected. The 0.216 um straps estimate within 0.8 mV of the
0.408 um ones.

Runs and figures
----------------

Estimates come from ``analyze_power_grid`` on the database with a source
file at the same 360 VDD and 342 VSS landing points, sign-off's layer
resistances, the memories at 6 and 2 mW, and the cells at a switching
activity of 0.01 (41.6 mW in all against sign-off's 50.2 mW). On the closed
layout of the second pass it read 1.21% and 1.16%, against sign-off's 1.22%
and 1.17%.

.. list-table::
   :header-rows: 1

   * - run
     - database
     - VDD
     - VSS
   * - sign-off rerun (``build/signoff/corr_slice``)
     - ``build/corr_slice``, closed ``6_final.odb``
     - 1.22%, 8.57 mV, ``lanes[1]``
     - 1.17%, 8.18 mV, ``lanes[3]``
   * - estimate
     - the same
     - 1.21%
     - 1.16%
   * - estimate, 0.408 um straps
     - ``build/pdn_study``, ``4_cts.odb``
     - 0.77%, 5.39 mV, ``lanes[1]``
     - 0.54%, 3.80 mV, ``lanes[3]``
   * - estimate, 0.216 um straps rebuilt on it
     - the same
     - 0.79%, 5.53 mV, ``lanes[1]``
     - 0.65%, 4.57 mV, ``lanes[3]``
   * - estimate, 0.216 um straps
     - ``build/pdn_study/grid216``, routed ``6_final.odb`` (base)
     - 0.79%, 5.53 mV, ``lanes[1]``
     - 0.65%, 4.57 mV, ``lanes[3]``
   * - sign-off, 0.408 um straps (``build/signoff/pdn_study_ir408``)
     - ``build/pdn_study``, closed ``6_final.odb``
     - 0.78%, 5.46 mV, ``lanes[1]``
     - 0.55%, 3.83 mV, ``lanes[3]``
   * - sign-off, 0.216 um straps (``build/signoff/pdn_study_ir_routed``)
     - ``build/pdn_study/grid216``, routed ``6_final.odb`` (base)
     - 0.80%, 5.60 mV, ``lanes[1]``
     - 0.66%, 4.61 mV, ``lanes[3]``

Both runs started from the second pass's netlist at the floorplan, with 4
threads and 8 for detailed routing. From their stage logs:

.. list-table::
   :header-rows: 1

   * - stage
     - second pass
     - 0.408 um straps
     - 0.216 um straps
   * - global route, setup WNS at SS
     - -14.5 ps
     - -8.9 ps
     - -12.7 ps
   * - detailed route, markers
     - 0
     - 1 (M3 spacing)
     - 0 (16 minutes)
   * - routed and extracted, setup WNS at SS
     - -0.8 ps
     - +1.3 ps
     - -5.3 ps
   * - routed and extracted, hold WNS at FF
     - +5.7 ps
     - +9.1 ps
     - -1.9 ps
   * - after the ECO, setup and hold
     - +6.3 ps, +5.7 ps
     - +1.3 ps, +9.1 ps
     - no closed layout
   * - cells (no fill, tap or macro), utilization
     - 47,965, 53.86%
     - 47,933, 53.81%
     - 47,770, 53.74%

The outline is the same in all three (core 94.2 x 188.5 um, die 18,364 um2).

Closure on the new grid
-----------------------

The 0.216 um grid is now the flow's. Its first routed layout had three
sign-off misses and an ECO that stopped, each with its own cause.

The ECO's hold loop took paths from ``find_timing_paths``, swapped a cell
on one of them and read the next path of the same list. A swap updates the
timing graph, so the next path pointed at freed memory::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    Signal 11 received
     2# sta::PathExpanded::expand(sta::Path const*, bool) in /usr/local/bin/openroad.bin

The loop now reads every path's output pins before the first swap. On a
copy of the trial layout it then ran to the end (10 cells to a slower
flavour for hold, 13 swaps in all).

The clock-pin slew miss (69.8 ps at TT on six pins against 60) came from
the gated branch of the rotator's tag flops. The tree builder put its leaf
buffer ``clkbuf_3_5__f_rotator/input_clock`` at y = 98 um, with six of its
seven flops at y = 157 to 160 um, 64 um away. After the tree is built, a
leaf buffer of register clock pins whose farthest sink lies over 35 um away
now moves to the middle of its sinks' bounding box, and the placer
legalizes it. In the flow's run only this buffer moved.

The flow then ran from the floorplan at its pinned thread count. Its
figures, from the stage logs and sign-off (``build/signoff/corr_slice``).

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - detailed route
     - 0 markers, 14.8 minutes at 8 threads, 15.7 GB
   * - routed and extracted, flow's timing
     - setup -11.2 ps at SS, hold -1.9 ps at FF
   * - after the ECO (12 swaps, 11 of them for hold)
     - setup +1.4 ps at SS, hold +1.4 ps at FF
   * - sign-off slack
     - setup +1.434 ps (SS), hold +2.46 ps
   * - sign-off clocks
     - pass, clock-pin slew under 60 ps at TT
   * - sign-off IR
     - 0.80% on VDD, 0.66% on VSS
   * - cell area, power
     - 6,241.0 um2, 50.1 mW

The IR figures use the landing points of the rebuilt top's floorplan, 460
on VDD and 437 on VSS (360 and 342 before), which
``top_partition_sources.tcl`` writes into ``signoff/corr_slice.sources.toml``.

Open
----

The kit's DRC deck ran on 40 of the partition's 200 windows and passed. The
top's run on this partition's GDS (``runs/signoff/efate_corr_fourth.txt``,
376 of 1,880 windows) found 874 markers of one rule inside the partitions::

    fail rule/M4.W.3: 874 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (266.06, 152.52) in efate_corr, (265.85, 152.52) in efate_corr, (266.35, 152.90) in efate_corr and 871 more; stock blocks have none

The first lies at x = 12.024 to 12.24 um in partition 2, the ground strap
of a widened pair: each V4 from a 0.216 um strap to a register file's M4
supply bar leaves an M4 patch 0.216 um wide and 0.096 um high in the GDS,
where the register file itself is empty. The deck flags every vertical
edge of 48, 96, 144 and so on up to 480 nm on an M4 shape narrower than
481 nm, so a patch 96 nm high breaks the rule at any width under that.
The earlier grid's landings were two square cuts in a row with an M4
enclosure of 0.104 by 0.024 um, which the rule allows. On the widened
straps pdngen takes ``via4_5_216_96_2_1_250_58``, two rows of 0.216 um bar
cuts 58 nm apart whose M4 enclosure is the whole 0.096 um bar, 539 of them
in the partition. Tried on the floorplan alone, ``-max_rows 1``, ``-max_columns``
and ``-cut_pitch`` on either connection left those 539 vias as they were,
and without the register files' connection the grid fails (PDN-0233).

The partition's own run reads the memories as their LEF pins, so each
patch merges with its 5.888 um bar and the rule does not apply; its drc
passed on 40 windows and again on 40 others (``--seed 7``). The top's run
reads the partition's GDS with the memories' cells empty and without their
pins, so the patches stand alone there. With the register files' real
layout the patches lie on their bars, so the markers come from the empty
memory cells, and the top's drc row is pending with a 'tool:' reason. A
fixed via of one row on the register files, or a strap width that pdngen
serves with one, would remove them at the top as well; neither has been
tried.

Setup is met by 1.4 ps and hold by 2.5 ps. Flat timing has been seen to
read hold inside a block up to 6 ps worse than the block alone. On the top
of the last pass, the differences that flat timing found lay at the
partition's pins (runs/flat_timing.rst), and its internal paths were not
compared one by one. The
kit update's setup margin of the specification is not met by this layout.
Current density was not judged. The memories' power rests on typical-only
views, so every drop figure here is an estimate.

One-row landings
----------------

The closed variant now splits each two-row landing into two vias of one
row at the same cut positions (``flow/scripts/corr_slice_landing_vias.tcl``,
run by ``corr_slice_eco_apply.tcl`` ahead of the final report and GDS). The
one-row via is the same generated cut, 0.216 by 0.024 um, with no
enclosure, so each M4 patch is 0.024 um high, which the rule allows, and the
two cuts stand where pdngen drew them::

    landing vias: 539 two-row V4 landings split into 1078 one-row vias (via4_5_216_24_1_1_250_58)

.. list-table::
   :header-rows: 1

   * - figure
     - two-row landings
     - one-row landings
   * - partition sign-off
     - PASS, 28 checks (``corr_slice_third.txt``)
     - PASS, 28 checks (``corr_slice_fourth.txt``)
   * - partition IR drop, VDD / VSS
     - 0.80% / 0.66%
     - 0.80% / 0.66%
   * - top drc
     - 874 M4.W.3 markers (``efate_corr_sixth.txt``)
     - passed on 376 of 1,880 windows (``efate_corr_seventh.txt``)
   * - top sign-off
     - OPEN, 28 passed, drc and ir open
     - OPEN, 28 passed, ir open

The partition's figures were recorded again unchanged, and its timing
views written again from the new layout are identical to the earlier ones.
The top's layout is the same database as before, merged with the
partition's new GDS (``make efate_corr-do-gds``), so the top's drc row is
removed from the pending list. Both drc runs sample windows, so the
markers outside the sampled ones are not read.

Setup margin against the second pass
------------------------------------

The second pass closed with +6.3 ps of setup at SS and the signed-off
partition with +1.434 ps. To find where the margin went, the second pass
was built again from its commit (71cb9bf, ``make corr_slice-synth`` through
``corr_slice-eco`` at its pinned 8 threads, in a scratch folder). Its ECO
made the same five swaps, and ``signoff run signoff/corr_slice.toml --only
slack`` on it gave setup +6.3 ps and hold +0.76 ps, the figures of its
record (``runs/signoff/corr_slice_second_paths.txt``). The signed-off
layout came from the fifth ``make signoff`` from an empty build folder
(run record make signoff from an empty build folder, Fifth run), whose
partition sign-off again read +1.434 ps (``runs/signoff/corr_slice_paths.txt``).

The worst path is the same in both: ``lanes[1]``'s register file read
(``rdata_out[23]``) through the accumulate adder's carry to the drain's
``collect/rows[0].row[88]``, with the same synthesized cells. From the two
``timing/func/SS/setup.rpt``:

.. list-table::
   :header-rows: 1

   * - part of the path
     - second pass
     - signed off
     - slack change
   * - register file clock (``rclk``)
     - 354.5 ps
     - 346.9 ps
     - +7.6 ps
   * - data, ``rclk`` to ``row[88]/D``
     - 782.9 ps
     - 790.7 ps
     - -7.8 ps
   * - capture clock at ``row[88]/CLK``
     - 1,192.8 ps
     - 1,188.5 ps
     - -4.3 ps
   * - library setup time
     - 19.1 ps
     - 19.5 ps
     - -0.4 ps
   * - slack
     - +6.3 ps
     - +1.4 ps
     - -4.9 ps

The data part lost most at one hop. The chain's cells lie in two groups,
at x = 28 to 30 um and at x = 42 to 46 um, so one net of the chain crosses
about 12 um. In the second pass
that net is the output of the AO22x2 ``_22560_`` (4.2 fF, 31.5 ps); in the
signed-off layout ``_22556_`` and ``_22560_`` stand on the far side and the
long net is the output of the OR4 ``_22545_``, whose terminals span 13.3 um
against 2.3 um (6.3 fF, 54.0 ps even at x2, against 2.5 fF and 42.1 ps at
x1). An OR4 is the slowest driver of the chain, so the same crossing costs
more there. The capture clock arrives earlier because the root of the
drain's row 0 gated branch (``clkbuf_0_collect/rows[0].row_clock``) drives
its 16 loads in 38.3 ps against 44.3 ps; the register file's clock arrives
earlier because its branch buffer ``clkbuf_2_0__f_core_clk_regs`` has
31.0 fF against 35.4 fF (43.5 ps against 49.7 ps). These places and this
tree are what placement and the clock tree step gave when they ran again
from the floorplan on the new grid; which difference of the grid moved
these cells was not traced. The post-route ECO then closed at +1.4 ps from
-11.2 ps. Cell places were read from both ``6_final.odb``
with ``getTermBBox`` on the path's nets; the scratch folders were not kept.
