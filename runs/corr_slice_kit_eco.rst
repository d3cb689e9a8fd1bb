Kit-update ECO on the closed partition
======================================

The kit update (specification, Kit update) was applied to the closed
partition by ECO: ``closed/6_final.odb`` on the grid before the wider M5
grid, the layout of the partition's sign-off again on the closed layout
(commit dea6c26). The ECO ran on a copy of the partition's work folder as
``make corr_slice-kit-eco corr_slice-kit-views KIT_WORK=<copy>``, four
threads, and wrote the variant ``kit`` beside ``closed``. Sign-off ran
``signoff/corr_slice_eco.toml`` on it with ``-D work=<copy>``.

Flow
----

The banned list and each banned cell's alternatives come from the
installed Liberty (``scripts/kit/banned_cells.py --alternatives``): the
cells of the same function and pins in every threshold voltage, and for a
single-output cell the gates of the complement function, which an
inverter completes. The ECO then runs one session a step.

.. list-table::
   :header-rows: 1

   * - session
     - corners
     - work
   * - ``kit_1_replace``
     - SS, FF
     - every banned instance takes its LVT twin, then its RVT twin where
       setup through it keeps 10 ps; the eleven dummy loads of the tree take
       the twin nearest in input capacitance
   * - ``kit_2_repair``
     - SS, FF
     - ``repair_design``, ``repair_timing -setup`` with Vt swaps towards a
       5 ps margin, ``repair_timing -hold`` where hold fails, the banned cells
       barred
   * - ``kit_2_apply``
     - none
     - the repair's swaps applied to the replaced database
   * - ``kit_3_clock``
     - TT
     - a leaf driver over 58 ps of clock-pin slew takes its faster twin
   * - ``kit_4_route``
     - none
     - the nets whose pins changed lose their wires and are routed again,
       then fill
   * - ``do-6_report``, ``do-gds``
     - SS, TT, FF
     - the stock final report and GDS, extracted with the updated rules

Every session reads the start's wires as extracted with the updated rules,
and a net that an earlier session changed is estimated with the updated
layer RC. The wires are read before the SDC and again after it, since the
SDC takes its port budgets' reference registers from the clock arrivals
that it sees. Read after the SDC alone, the start's setup at SS came
-2.36 ps in the ECO's session, where sign-off and the trial read +2.51 ps;
read first, the session gives sign-off's figures.

Result
------

All 679 banned instances took a twin, 189 the LVT and 490 the RVT one, so
every footprint and wire stayed. The repair swapped 18 cells to SLVT, which
took setup at SS from -10.94 to +2.38 ps, and the clock step swapped the
rotator's leaf buffer ``clkbuf_3_5__f_rotator/input_clock`` from LVT to
SLVT. No net was routed again. The SLVT share went from 24.84% to 23.46% of
the 47,965 cells. The own checks read the start and final databases::

    note  47965 standard cells at the start (fill, decap, taps and macros apart), 679 of them banned:
          679 replaced in place by another cell, 0 by a group of 0 cells
    note  other changes: 19 swapped, 0 resized, 0 moved, 0 removed, 0 added
    pass  19 instances changed apart from the banned replacements, 0.04% of 47965 (at most 5%)

.. list-table::
   :header-rows: 1

   * - figure
     - closed, kit rules
     - closed, updated rules
     - after the ECO
   * - banned instances
     - 679
     - 679
     - 0
   * - setup, func, SS
     - +6.30 ps
     - +2.51 ps
     - +2.4 ps
   * - setup, func, TT / FF
     - +83.8 / +109.8 ps
     -
     - +70.0 / +96.0 ps
   * - hold, SS / TT / FF
     - +6.7 / +2.9 / +0.76 ps
     -
     - +10.0 / +5.6 / +2.0 ps
   * - setup, shift, SS
     - +2,281.0 ps
     - +2,256.3 ps
     - +2,256.9 ps
   * - clock-pin slew at TT
     - 56.9 ps
     - 60.73 ps
     - 59.41 ps
   * - wire capacitance
     - 36.244 pF
     - 39.869 pF
     - 39.869 pF

The first column is from that sign-off run and the middle one from the
record Kit update trial on the closed partition; the last is from the
sign-off run of the ECO. The worst setup path is the accumulate loop
through lane 1's register file, which rests on the memory's typical-only
view and is an estimate. Vt swaps reach no more there, as in the trial. The worst hold path is ``pass_cos[4]`` into its input flop at FF.

Sign-off
--------

The run passed 28 checks and failed two::

    PASS  frozen       5 of 5 items passed, 84 s
    PASS  slack        36 of 36 items passed, 150 s
    PASS  clocks       10 of 10 items passed, 881 s
    ERROR ir           0 of 2 items passed, 882 s
            error drop/VDD: power.sources: ['M5', 18.492, 109.215] lies on no wire of VDD
    SIGNOFF FAIL corr_slice_eco (not signed off): 28 passed; failed: ir, record

``frozen`` kept ports, pins, pin order, outline and logic, and counted 698
cells resized, none added, removed or moved, and no net routed again. The
supply sources are now the landing points of the wider M5 grid, which the
ECO's start does not have, so ``ir`` could not run; that start read 1.22% in
its own sign-off, over the 1.0% limit. ``record`` fails until
``runs/signoff.csv`` has a row for ``corr_slice_eco``, which a run with
``--record`` on the ECO of the partition that is to be signed off writes.
DRC, LVS, equivalence, gate simulation, mutants and power passed.

Routing the changed nets
------------------------

A first run let a replacement take another drive where its twin fell
under the margin, and let the repair size up as well: 14 replacements took
a larger SLVT drive (up to ``BUFx12f`` for a ``BUFx2`` and ``INVx11`` for an
``INVx1``, before the search went from the nearest drive) and the repair
sized up five cells. The 48 nets on them were routed again, with no
violation left after three iterations of the detailed router, which peaked
at 14.2 GB. Sign-off then read setup at SS at -4.8 ps on four endpoints,
where the same timing on the database before routing had read +1.8 ps::

    -0.0048   control.coefficients[4]$_DFFE_PP_  ->  interpolate/product[1][188]$_DFF_P_

The wires of 130 nets differed from the start's, 52 of them clock nets with
the trunks, and the capture clock of that endpoint arrived 12.8 ps earlier.
The ECO therefore keeps every footprint by default
(``KIT_KEEP_FOOTPRINTS = 1``), and the repair takes back any change of
footprint that ``repair_timing`` makes with ``-match_cell_footprint``
(one cell in one run). The drives and the route step stay available with
``KIT_KEEP_FOOTPRINTS=0 KIT_SETUP_MOVES=vt_swap,sizeup``.

The repair session stopped with a segmentation fault in ``repair_timing``
unless the global router was set up, and its incremental round strips the
wires of every net on a changed cell. Its changes therefore go to a list
that ``kit_2_apply`` applies to the replaced database. A first repair
right after the replacements in one session stopped with EST-0104
(inconsistent parasitics state), so the two are separate sessions.

ECO on the partition of the wider grid
--------------------------------------

The ECO ran again on the signed-off partition of 88e698b
(``make corr_slice-kit-eco corr_slice-kit-views`` in ``build/corr_slice``,
sign-off with ``--record`` in ``build/signoff/corr_slice_eco``). Its start
read setup -2.44 ps at SS under the updated rules. The repair reached
-0.54 ps with Vt swaps (RSZ-0062) and added one cell, so 18 nets were
routed again. The route stopped once with DRT-1231 on
``collect/out_q[10]$_DFF_P_/SE``; the five nets of that cell were released
and the second attempt finished with 71 violations left after 64
iterations, M3 shorts between two long nets at x = 0.468 um, outside the
core on the west edge::

    violation type: Short
        srcs: net:net6400 net:net10267
        bbox = (0.4680, 63.8310) - (0.4860, 63.8870) on Layer M3

``net6400`` runs from ``place6405`` at y = 145 um to
``code_block_q[2]$_DFF_P_`` at y = 15 um, and ``net10267`` from
``wire10272`` at y = 185 um to ``wire4547`` at y = 60 um. Sign-off of that
layout fails two checks and passes frozen, routing, lvs, equiv, ir and the
rest::

    FAIL  electrical   11 of 13 items passed, 138 s
            fail slew/func/SS: 1 pins over; worst wire4548/A 0.3385 ns (at most 0.32)
    FAIL  slack        35 of 36 items passed, 138 s
            fail setup/func/SS: -0.004239 ns (at least 0), control.coefficients[10]$_DFFE_PP_/QN to interpolate/product[1][239]$_DFF_P_/D; 2 of 8050 endpoints miss, by 0.00816 ns in all

The partition closed with 1.4 ps of setup, and the kit update costs more
than Vt swaps recover on the interpolator's product path, so the ECO of
this layout is open. Why the router took the two nets outside the core,
and whether the slew miss at ``wire4548/A`` comes from that route, was not
read.

Not checked
-----------

- The top's ECO (``efate_corr-kit-eco``) was not run to the end. The closed
  top was being rebuilt, and its own post-route ECO had peaked at 23 GB in
  detailed routing. Its replacement and repair sessions ran once on the
  previous closed top with the partition's ECO views: the 809 banned
  instances took their twins (406 of them ``AOI21x1`` in LVT), and the
  repair then met 1,806 failing endpoints at SS, worst -133.6 ps at
  ``register_file/code[235]``, and was stopped. That top was built against
  the partition's earlier views, so the figure says nothing of the ECO.
  Its session log gave setup at SS as +563.7 ps, since it printed the
  first clock's worst path only; the log now prints the worst of every
  clock.
- A replacement by a group (the gate of the complement function and an
  inverter) was tried only in a session that withheld every single cell of
  the function of ``AOI22x1`` in SLVT: its 27 instances became ``AO22x1`` LVT and ``INVx1``
  LVT, and the share check counted the 54 cells as replacements. That
  database was neither routed nor signed off, and ``frozen`` keeps
  ``logic``, which a group breaks.
- Hold is repaired only where it fails. With a 3 ps margin the repair added
  two hold buffers at FF (+2.39 ps in the session, +2.0 ps at sign-off),
  whose nets would have been routed again.
- The ECO sessions read the kit's memory Liberty, and sign-off the memory
  views without internal power.
- The layer RC file served the ECO's estimates only. No placement or
  global route of the whole partition ran with it.

ECO of the partition with one-row landings
------------------------------------------

The ECO ran again on the closed partition of c329784, whose only change is
the register files' one-row landings. Its replacements and start are those
of the run before (652 banned instances took a twin; setup -2.44 ps at SS
at the start, -33.3 ps after the twins). Four runs decided the flow.

.. list-table::
   :header-rows: 1

   * - run
     - repair
     - nets routed
     - route result
   * - 1
     - Vt swaps and pin swaps, one buffer from ``repair_design``; -0.54 ps
     - 18
     - DRT-1231 on ``collect/out_q[10]$_DFF_P_/SE``, then 71 markers; two
       rounds of the marked nets with fresh guides left them
   * - 2
     - no pin swaps; -6.11 ps
     - 2
     - the same 20 shorts in the west strip; stopped in its second round
   * - 3
     - as run 2, the strips closed to new guides
     - 2
     - one M3 short left in the interpolator after two rounds
   * - 4
     - as run 2, without ``repair_design``
     - 0
     - nothing to route

The markers of run 1 were 20 M3 shorts between ``net6400`` and the
buffer's new net ``net10267`` on one track of the west strip between die
and core (x = 0.468 um), shorts at a register file's lower edge between
nets that the pin swaps had changed, and 45 spacing markers between clock
nets and the supply rails on M1 and M2 beside unchanged clock pins. The
closure's own route reported none of the last kind; the kit's rules allow
single spacing there, and clock nets now keep their wires in the marker
rounds, since a clock net routed again moves the tree's arrivals. Without
pin swaps (run 2) the repair reached only -6.11 ps. A region adjustment of
the strips did not keep the new guide out of them; obstructions on M2 to
M4 for the global route alone did (run 3), and the new net then crossed
the interpolator, where one short with ``_00242_`` at (10.04, 63.83) stayed
in both rounds::

    violation type: Short
        srcs: net:_00242_ net:net10267
        bbox = (10.0440, 63.8310) - (10.0620, 63.9230) on Layer M3

``net10267`` is the output of the buffer that ``repair_design`` puts at the
``code_block[7]`` pin for the slew of its 125 um net down the west edge, its
only repair. Run 4 adds no cell, so no net changes and nothing is routed,
and that slew miss stays listed.

A new step then swaps threshold voltages on the routed ECO's own extraction
(``kit_eco_swap.tcl``), which needs no route: the resizer's swaps on the
drivers, a faster twin for each register that captures a path under the
5 ps margin, and useful skew, a slower twin for the clock leaf driver of
the capturing register or memory or a faster one for the launching one,
each kept only where the worst setup at SS gains and hold at FF stays at
1 ps or its start. On the layout of the run before (``-4.24`` ps at SS) it
reached +0.47 ps. On run 4:

.. list-table::
   :header-rows: 1

   * - step
     - setup at SS
     - hold at FF
   * - routed start
     - -6.11 ps
     - +2.61 ps
   * - resizer's swaps
     - -6.11 ps
     - +2.61 ps
   * - 16 of 17 capture registers faster
     - -5.94 ps
     - +2.61 ps
   * - 8 of 18 clock leaf moves
     - +5.07 ps
     - +2.61 ps

The worst path before the skew was the accumulate loop of ``lanes[1]``,
from the register file's read clock through the adder to its own write
data, whose last buffer ``rebuffer6506`` is a banned ``BUFx2`` in SLVT and
took its LVT twin. The leaf drivers of the register files' read and write
clocks (``clkbuf_macro_7`` faster, ``clkbuf_macro_6`` slower) each gave
about 2.4 ps there. Those paths rest on the memory's typical-only view and
are estimates.

ECO with the code_block[7] input on M5
--------------------------------------

The slew miss at ``wire4547/A`` lies on the ``code_block[7]`` input: its M5
pin at the north edge, (1.26, 190.58) um, and its only load, the buffer
``wire4547`` that the closure's repair put at (1.19, 60.21) um, 130 um
apart. The closure routed the net down the west strip between die and core
on M3 (x = 0.513 um), where the updated extraction gives it 4,052 ohm and
28.3 fF, 22 fF of that coupling to the two long nets beside it in the
strip. M3 has 36 ohm/um in the kit's layer RC, M5 19 ohm/um, and the
column of M5 tracks west of the first supply straps (x = 1.38 and 1.57 um)
holds no signal wire from y = 60 to 189.5 um; the memories on that edge
obstruct M1 to M4 only. So the ECO routes that net again on M5 and adds no
cell for it.

``corr_slice_kit_route_pre.tcl`` names the net, and after each global route
of the route step replaces its guides by a via stack from M1 to M5 at the
buffer's gcell and an M5 column, one gcell wider to the west, up to the
pin's gcell; it stops if the net is not one port to one pin or the pins lie
more than a gcell column apart. The detailed router then drew it straight
down M5 at x = 1.26 um: 2,457 ohm and 13.1 fF under the updated rules.

Three runs decided the flow (``make corr_slice-kit-run-kit_eco_route``, four
threads, on ``kit_3_clock.odb`` of the run before):

.. list-table::
   :header-rows: 1

   * - run
     - route
     - result
   * - 1
     - ``code_block[7]`` on its M5 guides; DRT-1231 on
       ``collect/out_q[10]$_DFF_P_/SE`` in the first attempt, whose five
       nets (``CLK``, ``D``, ``QN``, ``SE``, ``SI``) were released for the
       second
     - 45 markers left after 64 iterations, all between clock nets and the
       rails but one, between the clock net
       ``clknet_0_collect/rows[0].row_clock`` and the unchanged net
       ``collect/_1756_`` on M2 at (49.78, 25.16); routed again in a
       marker round, that net kept its marker, as it had after both rounds
       of an earlier run of the same step in the previous pass, and this
       run was stopped in its second round
   * - 2
     - as run 1, with marker rounds only for markers on a net that the ECO
       routed
     - 45 markers, none on a routed net, listed and left as the start has
       them; setup at SS -6.35 ps on its own extraction, hold at FF
       -10.59 ps at ``code_block_q[7]$_DFF_P_/D``
   * - 3
     - the hold step (below) and a second route of its two nets
     - no marker left; the router also cleared the 45 clock markers

The closer wire made the input faster as well as sharper. The slew at
``wire4547/A`` fell from 0.3296 ns to 0.092 ns at SS (rising; 0.082 ns
falling, in the ECO's session on its own extraction), but the path from
the port to its pin flop lost about 40 ps at FF, and hold against the
port's minimum input delay of 0 read -10.59 ps at FF and -9.05 ps at SS::

    code_block[7] (in)   ->  wire4547 (BUFx12f_ASAP7_75t_R)  ->  code_block_q[7]$_DFF_P_/D
    data arrival 221.64 ps, required 232.23 ps (capture clock at 218.97 ps)

A new step, ``kit_eco_hold.tcl`` (``make corr_slice-kit-hold``), reads the
routed ECO with its own extraction and puts plain buffers
(``BUFx2_ASAP7_75t_R``) ahead of each endpoint under the hold floor of 1 ps,
one at a time until the endpoint meets it at both corners, at most three,
legalizing the new cell alone; the nets that it splits go to a second route.
It added one buffer, ``kit_hold_1``, at (1.89, 24.30) um beside the flop,
and estimated hold there at +3.62 ps. The second route ran on the two nets
without DRT-1231 and left no marker. The swap step then took setup at SS
from -6.39 to +5.17 ps with 28 swaps, 16 of them capture registers and 10
clock leaf drivers, with hold at FF at +3.05 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - ECO of 1ee7964
     - this ECO
   * - banned instances left
     - 0
     - 0
   * - changed apart from the replacements (kit_share_partition)
     - 77 swaps, 0.16%
     - 80 swaps and 1 buffer, 0.17% of 47,774
   * - setup at SS, func (sign-off)
     - +5.07 ps
     - +5.17 ps
   * - hold at FF (sign-off)
     - +2.61 ps
     - +3.26 ps, at ``code_block_q[7]$_DFF_P_/D``
   * - worst slew at SS (sign-off)
     - 0.3296 ns at ``wire4547/A``, over 0.32
     - 0.2986 ns at ``wire4548/A``
   * - power at TT
     - 50.3 mW
     - 50.3 mW (estimate)

Sign-off of this ECO (``runs/signoff/corr_slice_eco_third.txt``, with
``--record``): SIGNOFF PASS, 29 passed. Its first run failed only because
the pending row of the slew miss was still listed with nothing failing
under it; the row was removed and the run repeated. Hold at FF is +3.26 ps,
at ``code_block_q[7]$_DFF_P_/D`` behind the new buffer, and setup at SS
+5.17 ps on the interpolator's product path. The own checks read 652
replacements in place, 80 swaps and one added cell, 0.17% of 47,774.

The route step releases all signal and clock nets of a cell that DRT-1231
names; here that took the clock leaf net ``clknet_2_2__leaf_collect/out_clock``
(14 pins) through the route again. The sign-off above includes its effect;
whether a release without the clock net would serve was not tried then;
it was tried since (next section).

Signal nets alone at DRT-1231
-----------------------------

A scratch clone of 3ae8fa8 with one change in ``route_stuck.tcl`` (the
nets of the named cell exclude those of type CLOCK, as well as the supply
nets) ran the partition's ECO again from its clock step: ``make
corr_slice-kit-run-kit_eco_route corr_slice-kit-hold corr_slice-kit-swap
corr_slice-kit-views corr_slice-kit-signoff`` at 4 threads, on a copy of
the partition's folder of the third ``make signoff`` from an empty build
folder (runs/make_signoff_fresh.rst), whose ECO route released all five
nets of the flop. The change was not committed.

The route stopped as before with DRT-1231 on
``collect/out_q[10]$_DFF_P_/SE``, released the flop's four signal nets
(the log reads "4 nets of the cells named in its error routed again"),
ran again and ended with the same 45 markers, none on a net that the ECO
routed. The final netlist is byte-identical to that of the ECO in make.
Compared as sets of DEF segments, 16 nets' wires differ between the two
final layouts, four clock nets among them; the ECO in make has 139 nets
whose wires differ from the closed layout's and the trial 136, and the
three that the trial keeps as the closure drew them are
``clknet_2_2__leaf_collect/out_clock`` and two signal nets near it. Sign-off
(``runs/signoff/corr_slice_eco_trial_signal.txt``):

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - ECO in make (all five nets)
     - trial (four signal nets)
   * - verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - setup at SS, func
     - +5.167 ps
     - +5.034 ps
   * - hold at FF
     - +3.256 ps
     - +3.250 ps
   * - hold at SS
     - +11.1 ps
     - +8.1 ps
   * - nets that sign-off counts as routed again
     - 143
     - 140
   * - mean clock arrival at SS
     - 317.147 ps
     - 317.141 ps

A release of the signal nets alone serves the route, and it leaves the
flop's clock leaf net as the closure drew it, but every timing figure is
equal within 0.2 ps at the corners that bound the margins and 3 ps less
at hold at SS. The committed flow keeps releasing the clock net as well:
adopting the change alters a build input, which the release's run from an
empty folder would then not cover, and the trial shows no figure that it
would improve.
