Top placement
=============

The top was placed three times on the floorplan of ``flow/scripts/top_*.tcl``
with CORNERS = slow fast. Its timing below is from
``flow/scripts/top_timing_report.tcl`` on ``3_place.odb`` with the sign-off
``func`` SDC, ideal clocks and placement parasitics.

Stand-in partition
------------------

The first placements used a stand-in abstract of the planned partition
outline (83 x 166 um) in ``build/`` under the flow variant ``standin``, while the
partition was still being placed. They set the strips: at a 15 um west strip
the strip was 70% full and detailed placement failed, so the west strip is
20 um. ``cube_out_valid`` missed its 400 ps budget by 248 ps while the bus
reset synchronizer sat in the west strip, 380 um from the east pins, so the
core and bus reset synchronizers were fenced into the east strip. The last
stand-in run placed with a setup WNS of +143 ps at SS.

Partition views from placement
------------------------------

The views of the placed partition (``make corr_slice-views``, one corner a
session) give a 98.9 x 195.5 um partition and a 458.8 x 403.4 um die. The
report's lines::

    efate_corr_func.sdc placed: 33541 cells, SLVT 19.9%
    slow: setup WNS 113.2 ps, TNS 0.0 ps; hold WNS 0.2 ps, TNS 0.0 ps
    fast: setup WNS 317.1 ps, TNS 0.0 ps; hold WNS -5.0 ps, TNS -2510.5 ps

The worst setup path runs from ``map_readout/readout_active`` in the east strip
to ``sequencer/dwell_ended`` in the west strip, through a chain of placement
buffers across the die (719 ps of arrival). The fast-corner hold misses of up
to 5 ps are on the chip and bus inputs, whose minimum input delay is 0 against
ideal clocks. They are left to hold repair after the clock tree.

The floorplan rounded the column pitch and the spine up to the placement grid,
which made the vertical channels 10.15 um and the spine 10.26 um wide, over the
10 um limit. The plan script now rounds both down.

Not checked here: the top's scan flops (the top is not stitched yet, so its
flops are still plain DFFHQN and their scan mux delay is missing), congestion,
and the clock trees.

Channels at 10 um or less, with timing repair
---------------------------------------------

With the pitch rounded down, the placed instances stand 9.99 um apart in
both directions (die 457.5 x 403.1 um). The same placement without a repair
step after detailed placement read::

    efate_corr_func.sdc placed: 33410 cells, SLVT 20.0%
    slow: setup WNS -68.5 ps, TNS -695.2 ps; hold WNS 0.2 ps, TNS 0.0 ps
    fast: setup WNS 274.7 ps, TNS 0.0 ps; hold WNS -5.0 ps, TNS -2506.6 ps

The failing paths start at ``clock_reset/core_release[3]`` on ``core_clk`` and
end at code-table flops of the register file on ``reg_clk``, half a register
period later. The release drives the register domain's synchronous reset into
2,373 flops, and its tree had a NAND2x1 with a 308 ps slew on a 19.6 fF net.
The partition flow already ran the post-placement timing repair step and the
top's did not, so the top now runs ``3_6_place_repair_timing`` as well::

    efate_corr_func.sdc placed: 34003 cells, SLVT 19.6%
    slow: setup WNS 33.1 ps, TNS 0.0 ps; hold WNS 39.4 ps, TNS 0.0 ps
    fast: setup WNS 320.7 ps, TNS 0.0 ps; hold WNS 10.8 ps, TNS 0.0 ps

The same reset paths are still the worst ones (+33.1 ps). They stay a concern
for the clock tree, since the partition's clock insertion and the top's tree
will shift the two clocks. Registering the combined reset on ``reg_clk`` would
give them a whole register period, at the cost of one more register cycle of
reset. Picture: ``runs/efate_corr_placed.png`` (placement density with the
fences).

.. list-table::
   :header-rows: 1

   * - run
     - channels
     - setup WNS at SS
     - hold WNS at FF
     - cells
   * - stand-in partition
     - 10.15 / 10.26 um
     - +143.2 ps
     - -5.0 ps
     - about 33,000
   * - real views, pitch rounded up
     - 10.15 / 10.26 um
     - +113.2 ps
     - -5.0 ps
     - 33,541
   * - pitch rounded down, no repair
     - 9.99 um
     - -68.5 ps
     - -5.0 ps
     - 33,410
   * - pitch rounded down, with repair
     - 9.99 um
     - +33.1 ps
     - +10.8 ps
     - 34,003
