Top global route: the M6 overflow beside the spine
==================================================

The global route of the top (``efate_corr-global-route``) on the
clock-tree database of variant ``base`` in the top's build folder ended with
996 overflows after 30 extra iterations. Every run below is the step of
commit ead370c on a copy of that database, in a variant of its own in the
work folder ``build/grt_study``, with four threads, unless another input
is named.

Determinism
-----------

Two runs of the step (``det1``, ``det2``) gave the same result as the
earlier run of ``base`` with six threads: 996 overflows (M6 944, M4 52),
810,838 um. Their guides, the routed database and all seven congestion
reports are identical to the byte, so the router repeats exactly at four
and at six threads.

The spread of earlier runs came from their inputs (the database of the run
that gave 1,177 is no longer in the build folder). Variants ``v3``, ``v4``
and ``base`` of the top's build folder share one synthesis, floorplan and
placement (all three read the placement databases of ``v3``, placed at six
threads) and differ only in the repair passes of the clock-tree step.

.. list-table::
   :header-rows: 1

   * - clock-tree database
     - cells without taps
     - buffers in the spine
     - overflow
   * - ``v3``
     - 36,978
     - 979
     - 0
   * - ``v4``
     - 38,030
     - 1,047
     - 765
   * - ``base``
     - 37,039
     - 993
     - 996

``v4`` and a repeat of it (``v4b``) read the same database and both gave
765. From ``v3`` to ``base``, 61 more cells (14 of them buffers in the
spine) turned 0 into 996 overflows, so the spine was at the edge of what the
router counted there, and any repair could tip it.

What takes M6
-------------

The overflow of ``det1`` lies along the spine over partitions 0 to 2 (x = 63
to 405 um), in 557 M6 gcells. Most of it is in the two gcell rows that
straddle the edges of the spine (143 gcells at y = 191.52 to 192.09 um and
311 at 201.21 to 201.78 um), where its outer VSS straps lie. At x = 100 to
300 um the 18 gcell rows of the spine carried 110 to 116 M6 wires against
119 free tracks, and M2 and M4 there were 79 to 92% full. The 10 um of
partitions on either side had 44 to 46 free tracks and carried 6 to 20.
The two-dimensional reports count the rows over the partitions at a
capacity of 1 to 3 (for example, 45 edges at capacity 3 on bus nets over
partition 5 beside the middle stage in ``congestion.rpt``).

A gcell is 0.57 um square and holds 9 M6 tracks (8 at some positions). The
M6 straps of the grid are 0.288 um wide and 4.8 um apart (VDD and VSS on
9.6 um each). With the wide-metal spacing of 0.072 um each strap takes 7
tracks, so 68 of every 75 tracks are free, about 8.1 a gcell row. The
abstract of the partition obstructs M1 to M5 over its whole area and has no
shape on M6, and its pins are on M5 at its edges. The 576 bus bits take one
M6 track every 0.56 um over the partitions, about one a gcell row.

The router counted far fewer. Its capacities were read from the gcell grid
of empty routes (every signal net but one removed from the base database,
sessions in ``build/grt_study/probe``):

.. list-table::
   :header-rows: 1

   * - session
     - M6 tracks free in a plain gcell row over a partition
     - over the west strip
   * - as read, M6 reserve 0
     - 4
     - 9
   * - as read, M6 reserve 10% (the flow)
     - 3
     - 8
   * - abstract copy without its M5 obstruction, reserve 0
     - 9
     - 9
   * - that copy and a routing obstruction on M5 over each partition
     - 9 (M5 blocked)
     - 9
   * - partition master typed as a core cell, reserve 0
     - 9 (M5 blocked)
     - 9

The router halves the layer above a block's highest obstruction over the
whole block. Without the M5 obstruction it halved M5 instead, from the M4
obstruction. With the flow's reserve it counted 2.57 M6 tracks a gcell on
average over partition 1 against 7.28 over the west strip, under the same
straps, which is about 22 tracks in each 4.8 um where 68 are free. Gcell
rows with a strap were counted at 0 or 1.

The planned straps cost what the geometry says, but one strap is not in
the plan. A VSS strap of 0.288 um at y = 194.704 um in the spine (x =
39.12 to 460.44 um in four pieces) appears in ``2_4_floorplan_pdn.odb``
and is absent when the power grid is built without the partitions' macro
grid. Its gcell row in the spine is counted at 3 tracks instead of 8.

The gcell size could not be tried. This release has no command for it, and
a GCELLGRID of 1.14 um set in the database before ``global_route`` was
replaced by the router's 0.57 um.

Fix
---

The step types the partition master as a core cell for ``global_route``
and back to a block right after it, so that the abstract blocks M1 to M5
and M6 keeps its tracks. The database that the step writes has the block
type. Incremental rounds later in the same session keep the counts of the
first route (a probe moved 300 buffers after the partitions were blocks
again, and the 484 nets rerouted found M6 at 4,114,828 resources, with no
overflow). The M6 resources in the router's report of the step, before and
after::

    M6         Horizontal    2524420       2017513          20.08%
    M6         Horizontal    4679938       4114828          12.08%

The M6 and M7 reserve stays at 10%, since with 9 tracks a gcell any value
from 1% to 11% leaves 8. Setting the reserve to 0 was tried too. It
removes the overflow but leaves the router counting 4 tracks over the
partitions, and it took 8 or 9 extra iterations and filled 3,823 M6
gcells to the count, against 1,702 with the fix.

.. list-table::
   :header-rows: 1

   * - variant (input)
     - change
     - extra iterations
     - overflow
     - wire length
     - global_route
   * - ``det1``, ``det2`` (base)
     - none
     - 30
     - 996 (M6 944, M4 52)
     - 810,838 um
     - 1,727 s, 1,744 s
   * - ``adj0`` (base)
     - M6 and M7 reserve 0
     - 9
     - 0
     - 671,145 um
     - 99 s
   * - ``adj0_v4`` (v4)
     - M6 and M7 reserve 0
     - 8
     - 0
     - 673,095 um
     - 91 s
   * - ``core`` (base)
     - partitions routed as core cells
     - 1
     - 0
     - 662,627 um
     - 10 s
   * - ``core_v3`` (v3)
     - partitions routed as core cells
     - 1
     - 0
     - 662,757 um
     - 19 s
   * - ``core_v4`` (v4)
     - partitions routed as core cells
     - 1
     - 0
     - 663,807 um
     - 18 s
   * - ``final``, ``final2`` (base)
     - the changed step
     - 1
     - 0
     - 662,627 um
     - 11 s, 11 s

``final`` and ``final2`` give the same database and guides as ``core``.
They ran the step before the clock balance after routing joined it.
The run times are from a machine shared with other runs, and ``pin_access``
took 160 to 320 s in all of them. The final report of ``final``::

    M2             1090912        197675           18.12%             0 /  0 /  0
    M4             1054993         89726            8.50%             0 /  0 /  0
    M6             4114828        512384           12.45%             0 /  0 /  0
    M7             3896333          8775            0.23%             0 /  0 /  0
    Total         12525980       1038961            8.29%             0 /  0 /  0

Wire moved from M2 and M4 onto M6, and the wire length fell by 18%. Every
one of the 1,464 connected partition pins has an M5 guide over it. The
slack report of the step, with the router's parasitics and both corners
loaded, read setup -305.8 ps and hold -236.8 ps, against -496.5 and -212.8
ps before. These are not sign-off figures.

Not checked
-----------

- Detailed routing of the new guides (``final``, first iteration only) was
  stopped 8 minutes in, at 10% of the die, when the machine ran short of
  memory (17.4 GB peak at four threads). It had 1,695 violations at that
  point, against 1,686 in the route of ``base``, which is too early to
  judge.
- Typed as core cells, the gcells that a partition's edge only partly
  covers count their free tracks on M2 to M5 (0.1 to 1.4% more capacity on
  those layers) where the block type blocked them whole.
- The ECO route and the clock report run incremental global routes in
  sessions of their own, on databases where the partitions are blocks. An incremental session on the
  database of ``final`` counts 2,017,513 M6 resources as read and 4,114,828
  with the partitions typed as core cells, so those rounds see the
  partitions at 3 M6 tracks a gcell beneath wires that were routed with 8.
  No such round has been run on wires of the new guides.
- The halving was found by the probes above. The router's source is not
  on this machine, and the flow's documentation does not describe it.
- The stray VSS strap in the spine has not been traced inside the power
  grid generator.
