Partition placement
===================

Two placement runs of ``corr_slice`` decided the flow's constraints. Both used
the outline from the trial synthesis (core 96.7 x 193.3 um, die
98.9 x 195.5 um), the macro placement and the scan chains of
``flow/scripts/``, and CORNERS = slow fast with a 10 ps hold margin.

First run
---------

Placed slow-corner setup stood at -47 ps. Every one of the worst paths ended
at the SE pin of a scan flop, driven through the buffer tree of ``scan_en``
(3,679 loads) against the full 909 ps core period. ``scan_en`` is static in
mission mode and shifts at 5 ns, so those paths are timed in mode ``shift``
at sign-off. The flow's own SDC now carries a commented
``set_false_path -setup -from [get_ports scan_en]`` and keeps the hold check,
so that shift paths still get hold repair. The sign-off SDCs hold
``scan_en`` by case analysis instead.

Second run
----------

From ``report_func.log`` of the placed database (``3_6_place_repair_timing.odb``)::

    slow: setup WNS -3.5 ps, TNS -10.8 ps; hold WNS 9.7 ps, TNS 0.0 ps
    fast: setup WNS 169.7 ps, TNS 0.0 ps; hold WNS -0.0 ps, TNS -0.0 ps

The worst path runs from the drain's output register ``collect/out_q[3]``
through a fan-out of 14 into the rotator's first multiply stage
(``rotator/q_cos_low[27]``), 858.7 ps of arrival against 862 ps required.
This is within the goal of 5% of the period (-45 ps), so the RTL was left as
it is. The fast-corner hold miss of 0.01 ps is left to the repair after the
clock tree, with the 10 ps margin.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS at SS
     - cells
     - utilization
   * - first
     - -47 ps
     - about 43,700
     - 48.9%
   * - second
     - -3.5 ps
     - 43,734 and 2,810 taps
     - 48.9%

Chains: four chains of 919, 920, 920 and 920 flops. Placement picture:
``runs/corr_slice_placed.png``.

Not checked at this stage: congestion on M1 to M5 (no global route yet), the
clock tree and its latency, and the timing views of the routed partition.
