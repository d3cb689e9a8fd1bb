Kit-update ECO on the closed top
================================

The kit update (specification, Kit update) was applied to the closed top of
fbf8a38 (``base/6_final.odb``) by ``make efate_corr-kit-eco``, six threads,
with the partition's ECO views of 1ee7964 (``build/corr_slice/views_kit``),
and signed off with ``signoff/efate_corr_eco.toml``.

Corners
-------

The first replacement session loaded SS and FF together, as the
partition's does, and read the closed top's start at -249.2 ps of setup at
SS and -200.2 ps of hold at FF::

    [INFO FLW-0961] kit start: slow setup WNS -249.21 ps, hold WNS -162.52 ps
    [INFO FLW-0961] kit start: fast setup WNS 200.25 ps, hold WNS -200.23 ps

With both corners loaded, the top's divided register clock takes the slow
corner's latency at the fast one too, so those figures are false; that run
was stopped before its repair. With the slow corner alone the start read
-5.89 ps. Every top session of the ECO now loads one corner (SS, or TT for
the clock step), and hold at FF is left to sign-off.

First run
---------

800 banned instances took a twin in place, the repair at SS added one
buffer and swapped threshold voltages to +5.57 ps, the route of its two
nets ended with no marker after two iterations, and the swap step on the
routed extraction read +6.57 ps and gave 76 of 106 drivers near the slew
limit their faster twin. Sign-off passed slack, electrical, frozen, lvs,
routing, equiv, bench and gate simulation, and failed clocks::

    fail port_skew/func/SS/bus_clk: 0.081599 ns (at most 0.05), cube_bus/stage_valid[2]$_SDFF_PN0_/CLK at 0.7867, mean 0.7051; 2 of 1155 port registers over

The bus register roots hang behind delay chains that the closure's clock
step built from ``BUFx2`` in SLVT, a banned cell. Their LVT twins made the
eight stages before ``clock_bus_registers_2`` some 80 ps slower. Its ir
check passed, but its script gave each partition 0.0 W: the partition's
ECO sign-off was writing its folder at the time, so that figure is void.
The run was stopped in drc.

Delay chains
------------

The clock step (``kit_eco_clock.tcl``, at TT) now takes the last stages out
of each clock delay chain whose banned cells took a twin, until the chain's
output arrives as it did with the banned cells; the nets on either side of
a stage are joined and routed again::

    [INFO FLW-0937] kit: clock_bus_registers_2: 2 of 8 delay stages out, output 526.6 ps against 519.1 with the banned cells
    [INFO FLW-0937] kit: clock_bus_registers_1: 1 of 4 delay stages out, output 514.6 ps against 511.6 with the banned cells
    [INFO FLW-0937] kit: clock_bus_registers_0: 1 of 2 delay stages out, output 483.2 ps against 490.7 with the banned cells

Second run
----------

The route of the five joined nets ended with no marker (53, 52, 2, 0 over
its iterations), and the swap step gave 76 of 106 drivers near the slew
limit their faster twin. Sign-off (``runs/signoff/efate_corr_eco_second.txt``)::

    PASS  slack        36 of 36 items passed, 76 s
    PASS  clocks       19 of 19 items passed, 276 s
    OPEN  ir           0 of 2 items passed, 455 s
    PASS  drc          3 of 3 items passed, 1809 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail corr_slice: build/signoff/corr_slice_eco_release/report.json says FAIL
    SIGNOFF FAIL efate_corr_eco (not signed off): 28 passed; failed: levels; open: ir

.. list-table::
   :header-rows: 1

   * - figure
     - closed top (``efate_corr_seventh``)
     - first ECO run
     - second ECO run
   * - setup, func, SS
     - +12.3 ps
     - +6.6 ps (ECO session)
     - +6.6 ps
   * - hold, func, FF
     - +5.9 ps
     - not read
     - +3.3 ps
   * - bus port skew, SS
     - 38.1 ps
     - 81.6 ps
     - 35.0 ps
   * - worst slew, SS
     - 0.315 ns
     - met
     - 0.3125 ns
   * - power at TT
     - 409.8 mW
     - void
     - 411.6 mW
   * - changed besides the replacements
     -
     - 79 (0.20%)
     - 83 (0.21%): 78 swaps, 4 delay stages out, 1 buffer in

Every banned instance is gone (``kit_banned_top``), the ports, pins, outline,
macros and special wires are those of the closed top (``kit_frozen_top`` and
sign-off's frozen), and the own checks' drop from the bumps reads 1.53% and
1.30%, summed with the partition's ECO 2.32% and 1.96% (``top_ir_kit``,
``ir_sum_kit``). Flat timing of the two ECO layouts passes in both modes at
SS and FF (``flat_timing_kit``). The levels check read the partition's
``--release`` run, which fails on its slew miss; its normal run is OPEN on
that miss, so the top's ECO cannot pass while it stands. The ir row is the
closure's 'tool:' limitation, read here at 6.52% and 4.30%.

Not checked
-----------

- Hold at FF inside the ECO: the top's sessions load one corner, and the
  swap step's hold floor applies only where the fast corner is loaded.
  Sign-off reads +3.3 ps at FF.
- The replacement and repair sessions read the partition's ECO views from
  before its last swap step; the clock, route and swap sessions and the
  sign-off read the final views.
- The chains' stages were taken out to match TT; the skew at SS (35.0 ps)
  and TT was read only in sign-off.
- The share check counted the four removed delay stages as replacements
  until this run; it now counts them as removed.

With the partition's ECO of a4a596f
-----------------------------------

The partition's ECO of a4a596f routes the ``code_block[7]`` input on M5 and
adds one hold buffer inside the partition (runs/corr_slice_kit_eco.rst); its
pins, its outline and the budgets of its views stay. Its views were written
again (``make corr_slice-kit-views``), and the top's ECO was taken up again
from its swap step, which reads them: ``make efate_corr-kit-swap`` on the
routed top of 55db25f's flow. The routed top read setup +6.57 ps at SS
with the new views, as before; the step found no capture register under its
margin and no clock leaf to move, and its slew pass gave 75 of 105 drivers
over 313.6 ps their faster twin, as in the run before. Its GDS merged the
partition's new GDS.

Sign-off (``runs/signoff/efate_corr_eco_third.txt``): SIGNOFF OPEN, 30
passed, only ir open, the 'tool:' row of the closure (6.52% and 4.30%).
Levels passes, reading the partition's PASS run on the same GDS. Slack at
every corner in both modes (+6.57 ps at SS, +3.33 ps at FF), electrical
(worst slew 0.3125 ns), clocks (bus port skew 35.0 ps), drc, lvs, equiv and
frozen pass; power at TT 411.6 mW (estimate).

The replacement, repair, clock and route sessions of this layout read the
partition's ECO views of 55db25f, from before the input route and the hold
buffer; they were not run again. The two sets of views were not compared
arc by arc: they differ at least at the ``code_block[7]`` input, and
wherever the partition's swap step moved a port register's clock.
