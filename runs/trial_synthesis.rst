Trial synthesis and the lane count
==================================

The first full synthesis of each level ran on the complete RTL at LANES = 4,
with ORFS on ASAP7 at the slow corner (SS, 0.63 V, 100 C), a 909 ps clock,
hierarchy kept, an empty adder map, ``-noabc`` and the LVT, RVT and SLVT
libraries (``flow/corr_slice/config.mk``, ``flow/efate_corr/config.mk``).

Partition ``corr_slice``, from ``synth_stat.txt`` of the partition run:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
   * - interpolator
     - 17,342
     - 2,120
   * - lanes, pass accumulators, chip writer, control (flattened into the partition)
     - 12,973
     - 1,703
   * - phasor rotator
     - 7,818
     - 963
   * - drain
     - 2,221
     - 362
   * - long-term accumulator
     - 1,828
     - 219
   * - window reader
     - 1,202
     - 166
   * - partition total
     - 43,388 (3,679 flops)
     - 5,537 plus 3,217 of macros

The synthesis report's own lines::

    synthesis: 43388 cells, 3679 flops, 5537.4 um2 cells, 3217.5 um2 macros
    synthesis: SLVT 28.6% (12423 cells)
    synthesis: scan netlist 5805.6 um2; core at 53% with 15% growth 18668 um2, 96.61 x 193.22 um

The top's own cells came to about 16,800 (5,731 flops), of which the register
file is 7,658 and the bus 1,744.

Choice of LANES
---------------

At 4 lanes the partition is 43,400 cells, against the plan's estimate of
24,000, mostly because the 32 interpolator multipliers map to about 540 cells
each. A 6-lane build would add two lanes and two register files and widen the
interpolator to six samples a cycle, about 9,000 more cells by the unit figures
above (an estimate, not a synthesis). LANES = 4 is the legal value nearer
24,000 cells and stays. Both counts lie under the locked ceiling of 48,000
cells. Nothing was added or removed to move the count.

The synthesized netlist is 28.6% SLVT, over the 28% target, but 2,650 of its
cells are buffers that placement removes. The placed partition is 23.6% SLVT.
The target is judged on the final layout.
