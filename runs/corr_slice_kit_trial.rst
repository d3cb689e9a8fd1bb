Kit update trial on the closed partition
========================================

The kit update bans 53 SLVT cells and raises the wire capacitance of M2 to M7
by 10% (specification, Kit update). A copy of the closed partition
(``closed/6_final.odb``, the layout that sign-off judged in
``build/signoff/corr_slice``) had its banned instances replaced by their LVT
or RVT twins, and was timed with the kit's and with the scaled extraction
rules, one mode and corner a session. Neither the closed partition nor the
flow was changed. Every run is in ``build/kit_trial`` with two threads,
from ``scripts/kit/trial.sh``, and the sign-off runs are in
``build/signoff/kit_trial_*``.

Banned instances
----------------

The ban touches 679 of the partition's 47,965 cells. No cell below x1 is in
the layout, since the flow's don't-use list already bars every ``xp`` cell.
The eleven CKINVDCx5p33 cells are dummy loads of the clock tree.

.. list-table::
   :header-rows: 1

   * - cell (SLVT)
     - instances
     - LVT twin
     - RVT twin
   * - INVx1
     - 231
     - 25
     - 206
   * - OAI21x1
     - 126
     - 39
     - 87
   * - AOI21x1
     - 112
     - 25
     - 87
   * - BUFx2
     - 76
     - 48
     - 28
   * - AOI221x1
     - 40
     - 12
     - 28
   * - AOI211x1
     - 37
     - 11
     - 26
   * - AOI22x1
     - 27
     - 10
     - 17
   * - OAI22x1
     - 19
     - 9
     - 10
   * - CKINVDCx5p33
     - 11
     - 11
     - 0
   * - total
     - 679
     - 190
     - 489

``replace_banned.tcl`` chose the twins in a session at SS in the mission
mode with the scaled wires. Every banned instance took its LVT twin first.
Then, from the most slack down, an instance kept the RVT twin where setup
through it stayed at 10 ps or more, and the dummy loads took the twin whose
input capacitance is nearest theirs. A larger SLVT drive was not tried,
since it changes the footprint and the wires. The twins' abstracts differ
from the SLVT cells' only in the threshold-voltage layers, so the swaps
leave every wire in place. The trial database extracts to the closed
layout's SPEF but for the cell names, and the scaled rules raise the total
capacitance of the 48,329 nets from 36.244 to 39.869 pF (x1.1000) with the
same 357,216 resistors (``logs/summary.log``).

Checks
------

``scripts/kit/checks.sh`` derives the banned list from the installed
Liberty and compares it with the specification's table, and compares the
scaled rules and layer RC with the kit's, layer by layer. Both pass, and
each fails on its bad cases (``build/kit_trial/checks/logs``)::

    pass  banned_cells
    pass  banned_cells_bad (failed as it should: FAIL banned_cells: INVx1 (INV) is banned by the rule and missing from the list (and 1 more))
    pass  kit_rc
    pass  kit_rc_resistance (failed as it should: FAIL kit_rc: rules, Metal 3: 12 wrong among 608 capacitances
          and 359 resistance rows, first line 850 resistance 0.0172079 for 0.0156435)
    pass  kit_rc_layer (failed as it should: FAIL kit_rc: layer RC, M4: resistance 0.0203083 (kit 0.0203083), capacitance 0.189434 (kit 0.189434 x 1.1))

Timing before and after
-----------------------

Setup is read at SS and hold at FF. Each variant's parasitics come from its
own database. Every figure below equals that of sign-off's slack check on
the same database and rules, which ran each mode and corner again. The
trial's sessions read the kit's Liberty as installed, while sign-off reads
copies of the sequential libraries without the clock gates' conditions,
and the two agree to the last digit.

.. list-table::
   :header-rows: 1

   * - variant
     - setup, func, SS
     - setup, shift, SS
     - hold at FF, func and shift
     - sign-off run
   * - base: closed layout, kit rules
     - +6.30 ps
     - +2,281.0 ps
     - +0.76 ps
     - ``build/signoff/corr_slice``
   * - cells only: twins, kit rules
     - +0.40 ps
     - +2,281.0 ps
     - +0.76 ps
     - ``build/signoff/kit_trial_cells``
   * - RC only: closed layout, scaled rules
     - +2.51 ps
     - +2,256.3 ps
     - +1.99 ps
     - ``build/signoff/kit_trial_rc``
   * - both
     - -10.94 ps, TNS -26.46 ps, 5 endpoints
     - +2,256.3 ps
     - +1.99 ps
     - ``build/signoff/kit_trial_both``
   * - both, 6 swaps to SLVT
     - +0.03 ps
     - +2,256.3 ps
     - +1.99 ps
     - ``build/signoff/kit_trial_repaired``
   * - both, 6 swaps, leaf buffer in SLVT
     - +0.03 ps
     - +2,256.9 ps
     - +1.99 ps
     - ``build/signoff/kit_trial_clocked``

The worst setup slack at SS falls by 5.9 ps with the cells, 3.8 ps with the
wires and 17.2 ps with both, more than the sum. The worst paths after the
update run from the pass registers into the interpolator's products::

    -10.94  control.coefficients[15]$_DFFE_PP_/QN  ->  interpolate/product[1][47]$_DFF_P_/D
     -9.54  reader/chips[24]$_DFF_P_/QN            ->  interpolate/product[1][239]$_DFF_P_/D
     -3.73  control.lane_code[7]$_DFF_P_/QN        ->  lanes[3].correlator.quarter_i[1][11]$_DFF_P_/D
     -1.93  reader/chips[59]$_DFF_P_/QN            ->  interpolate/product[1][62]$_DFF_P_/D
     -0.32  control.coefficients[27]$_DFFE_PP_/QN  ->  interpolate/product[0][143]$_DFF_P_/D

The first endpoint had 36.96 ps and lost 47.9 ps. Three stages of its path
carry most of it (``timing/*/func/SS/compared_paths.rpt``, delay at SS)::

    stage                  base                          both
    interpolate/place6100  BUFx2_SL   71.93 ps,  6.99 fF  BUFx2_L    85.03 ps,  7.48 fF
    interpolate/_18376_    INVx1_SL   98.99 ps, 13.21 fF  INVx1_L   120.25 ps, 14.09 fF
    interpolate/_23714_    AO32x1_R   77.11 ps            AO32x1_R   82.17 ps

The x1 inverter drives a coefficient net of 13 fF with a slew of 150 ps,
and its LVT twin is slower exactly where the net gains capacitance. The
accumulate loop (lane 1's register file read, the Q adder's carry chain and
the write back, ``rdata_out[23]`` to ``wdata_in[42]``) went from 10.99 to
2.38 ps. Its adder is all SLVT already, and its only banned cell is a BUFx2
rebuffer near the write (22.9 to 27.7 ps). The worst base path, lane 1's
read to the drain's ``collect/rows[0].row[88]``, went from 6.30 to 3.13 ps.
Paths from or to the register files rest on their typical-only views and
are estimates.

Hold improves at FF, by 1.2 ps at the worst endpoint. No endpoint loses more
than 4.9 ps of hold slack, even with the repair below.

Repair by threshold-voltage swaps
---------------------------------

``swap_repair.tcl`` ran ``repair_timing -sequence vt_swap`` with the banned
cells and the flow's don't-use list barred. At a margin of 0 it mended the
five endpoints with six swaps from RVT to SLVT (AO31x2, AO32x1, OR4x1,
XOR2x2 and two INVx2) and ended at +0.03 ps. At a margin of 20 ps it made 301
swaps and stopped at +2.37 ps, where the accumulate loop binds. Swaps of the
allowed cells therefore close this layout, but with no slack left. The SLVT
share falls from 24.84% to 23.44% of the 47,965 cells, 11,242 of them
(``scripts/signoff/slvt_share.py`` on the closed layout and on
``build/kit_trial/clocked.odb``).

Clock-pin slew
--------------

Sign-off's clocks check failed in the RC-only and both variants: five flops
of the rotator's input tag on one leaf net read up to 60.731 ps at TT,
against 60 ps (56.9 ps before). The cell swaps alone do not move it. The
leaf's buffer, ``clkbuf_3_5__f_rotator/input_clock``, was then swapped from
BUFx8 LVT to its SLVT twin, which read 59.41 ps in the trial's own TT
session. Sign-off's timing checks all passed on that
database (``build/signoff/kit_trial_clocked``: clock-pin slew 59.413 ps at
TT, setup +0.026 ps at SS, hold +1.988 ps at FF), so the leaf needs only
that swap, with 0.6 ps to spare.

Margin
------

Had every endpoint of the closed partition held 17.2 ps more setup slack
at SS, the twin swaps alone would have closed the update. The
specification asks for 20 ps ahead of the update, which covers that with
2.8 ps to spare. The figure rests on this one layout, and a partition
closed with more slack would use other cells on its worst paths.
Threshold-voltage swaps of other cells cannot stand in for the margin
beyond +2.4 ps, since the accumulate loop then binds. Hold needs no margin
for the update.

Not checked
-----------

- Placement, routing, DRC and LVS of the trial databases. The twins have
  the same abstracts, and the databases have no GDS of their own.
- Power and leakage, and the top (``efate_corr``), which was not tried.
- The layer RC file (``set_rc.tcl``) was read only by the repair sessions.
  No placement or global route ran with it.
- Upsizing the weak cells in place of the twins, and other RVT margins than
  10 ps.
- The trial's sign-off runs ran only the timing group, with a configuration
  of the trial's own (``scripts/kit/corr_slice_trial.toml``). It includes
  the locked ECO limits and gives each corner the rules by a variable.
- ``sta::worst_slack`` read -1,159.83 ps in the choice session after its
  swaps, where report_checks, a fresh session and sign-off read -10.94 ps.
  The choice session prints the worst path's slack instead. Its RVT
  choices were read again in a fresh session on ``trial.odb``, which is not
  scripted: all 489 keep 10.11 ps or more.

Commands
--------

A second run of ``trial.sh`` into ``build/kit_trial/rerun`` wrote the same
databases (equal MD5 sums of ``trial.odb``, ``repaired.odb`` and
``clocked.odb``) and the same summary.

From the project's root::

    scripts/kit/checks.sh build/kit_trial/checks
    scripts/kit/trial.sh build/kit_trial
    signoff run scripts/kit/corr_slice_trial.toml -D odb=build/kit_trial/trial.odb \
      -D rules=$FLOW_HOME/platforms/asap7/rcx_patterns.rules --only timing -j 2 --out build/signoff/kit_trial_cells
    signoff run scripts/kit/corr_slice_trial.toml -D odb=build/corr_slice/results/asap7/corr_slice/closed/6_final.odb \
      --only timing -j 2 --out build/signoff/kit_trial_rc
    signoff run scripts/kit/corr_slice_trial.toml --only timing -j 2 --out build/signoff/kit_trial_both
    signoff run scripts/kit/corr_slice_trial.toml -D odb=build/kit_trial/repaired.odb \
      --only timing -j 2 --out build/signoff/kit_trial_repaired
    signoff run scripts/kit/corr_slice_trial.toml -D odb=build/kit_trial/clocked.odb \
      --only timing -j 2 --out build/signoff/kit_trial_clocked
