Top, second pass
================

The run of commit 2a452a4 in variant ``base`` of the top's build folder
(six threads), from synthesis to GDS, with the partition's closed layout of
the first pass and its views written again with ``scan_en`` free. It differs
from the first routed top (run of a09718c, ``runs/efate_corr_route.rst``) in
the reset distribution, the chain order, the bus clock trunk, the global
route with the partitions as core cells, the clock balance and the repair on
the router's parasitics, and the M8 and M9 mesh with the bumps as sources.
Run ``r2`` (commit 0f66cc3 without the new mesh) is the same design up to
global route and served to try each step first.

Reset distribution
------------------

The core reset synchronizer stood in the east strip, clocked from the east
root at 0.82 ns, and its release reached the register-clock divider in the
west strip 357.7 ps after the period at SS. Each region now has its own
synchronizer from the raw reset (``clock_reset.core_reset_sync`` in the west
strip, ``map_readout.reset_sync`` in the east band, one at each bus stage),
placed with its loads by the fence and pin hooks, and only the release is
carried on. The reset paths now meet with room: ``rst_n`` reaches the east
synchronizer's flops 612 ps before the bound at SS on run r2.

Clock tree
----------

In shift, ``scan_en`` made the divider flop and ``reg_clock_high`` port
registers, and both sat on the divider's early branch (port skew 390 ps).
``reg_clock_high`` now hangs on the west root and the divider flop stays out
of the chains. The bus clock runs on one trunk to the second stage and
branches west and east by five repeaters each, so that the stages share the
trunk. The tree step's balance on placement estimates was kept:

    cts: clock_bus_tap_0 arrival 601.1 ps at SS, 3 delay buffers
    cts: clock_bus_tap_1 arrival 656.8 ps at SS, 14 delay buffers
    cts: clock_bus_tap_2 arrival 660.1 ps at SS, 7 delay buffers
    cts balance: register domain +154.2 ps from the core registers, 8 delay buffers out, +7.3 ps

Global route and repair
-----------------------

With the partitions routed as core cells (``runs/efate_corr_grt.rst``) the
global route had no overflow after one extra iteration, 652,885 um, in
11 s. The balance on the router's parasitics put in 47 delay buffers and took
out 40; the bus taps ended within 8 ps of each other. Then one corner and mode
a session, each routing again and repairing inside an incremental round:

.. list-table::
   :header-rows: 1

   * - session
     - before
     - after
     - cells
   * - setup at SS, func
     - setup -65.9 ps, hold +4.6 ps at SS
     - setup +5.5 ps
     - 1 slew buffer, 3 setup buffers, 12 resized
   * - hold at FF, func (setup margin 356.9 ps)
     - hold -7.3 ps
     - hold -0.9 ps
     - 888 hold buffers
   * - hold at FF, shift
     - hold -57.9 ps (AXI inputs into the register domain)
     - hold +10.0 ps
     - 386 hold buffers
   * - setup at SS, func, hold buffers kept
     - setup +5.3 ps
     - setup +5.3 ps, hold +2.4 ps at SS
     - none

Detailed route, six threads, 63.7 minutes, 23.4 GB: violations after each
iteration 8,956, 1,247, 701, 24, 0.

Sign-off of the routed top
--------------------------

``runs/signoff/efate_corr_second.txt`` (SIGNOFF FAIL, 22 passed). Setup
passes in both modes at every corner (+6.8 ps at SS), and equiv, rtl,
exceptions, crossings, structure, lvs, drc (376 of 1,880 windows, 3,862 s),
routing, grid, power (410.2 mW at TT), gatesim, bench, coverage, mutants and
the constraint checks pass; equiv and rtl were marked failed only because
their pending rows were stale, and record because the figures moved from the
recorded run of a09718c (setup -357.7 to +6.8 ps, power 694.3 to 410.2 mW,
wire 722,000 to 590,000 um, excepted endpoints 24 to 5,787 with the shift
mode's clock-to-clock hold exceptions); the next run records them. levels
stays open while the partition's own run is. The misses:

- hold: -9.9 ps at FF in func (197 endpoints, register file to the
  sequencer's pass parameters), -4.4 ps at FF in shift (128 endpoints, bus
  inputs), -4.3 ps on 12 result outputs in shift, -0.3 ps on one map
  return at SS;
- electrical: 318 pins over 320 ps of slew at SS, nearly all scan-enable
  pins, worst 0.85 ns on a net of 946 SE pins. The repair ran under the
  mission SDC, whose case analysis holds ``scan_en``, so those nets carried
  no slew;
- clocks: port skew of ``bus_clk`` 52.2 ps at SS against 50, the third
  stage's valid flop and synchronizer on their own root 52 ps after the
  port registers' mean;
- ir: 8.29% on VDD and 4.88% on VSS, with each partition's current at one
  row of its straps, which the project's own check replaces (tool
  limitation, ``runs/efate_corr_ir.rst``).

Post-route stage
----------------

The post-route stage (``efate_corr-eco`` of 6fb9e34) ran on this layout: the
kit's extraction, one corner and mode a session, and an incremental route of
the changed nets with the partitions as core cells.

.. list-table::
   :header-rows: 1

   * - session
     - before
     - after
     - cells
   * - slew and setup at SS, func, ``scan_en`` free for the slew
     - setup +19.5 ps, 74 slew nets
     - setup +19.5 ps
     - 8 buffers in 61 nets (most repaired by resizing)
   * - hold at FF, func (setup margin 392.9 ps)
     - hold -9.9 ps
     - hold +0.2 ps
     - 392 hold buffers
   * - hold at FF, shift
     - hold +6.4 ps
     - hold +6.4 ps
     - none
   * - route of 822 nets
     - 
     - 0 violations after five iterations (1,685, 190, 182, 1, 0)
     - 50 minutes at six threads
   * - bus register roots at SS
     - roots 52 ps after the port registers' mean at stage 2
     - each root within 8 ps of its stage's data flops
     - 26 delay cells swapped to their SLVT twins

Sign-off of the result (``runs/signoff/efate_corr_third.txt``, with
``--record``): setup +7.2 ps at SS and met in both modes at every corner;
clocks pass (bus_clk port skew within 50 ps); hold -4.3 ps at FF on 123 bus
inputs (``cube_in_data`` into the first stage) in both modes, -4.7 ps on 12
result outputs in shift, -0.1 ps on one map return at SS; 48 pins over the
slew limit at SS, worst 0.377 ns at the broadcast pipeline's outputs. The
stage's hold session at FF had read the bus inputs at +6.4 ps, 5 to 10 ps
better than sign-off, on its estimate of the nets that it changed; a second
round on the routed result was not run. The clocks check was marked failed
only because its pending row had become stale.
