Efate-CORR integration
======================

Efate-CORR is one hardened block of the radar SoC, 467.5 by 393.4 um, with
eight partitions in two rows of four and the top's own logic in the strips,
the spine and the channels (Efate-CORR specification, Physical plan).

Supply and bump plan
--------------------

The block takes VDD at 0.7 V and VSS from the SoC's flip-chip bumps over its
own outline, and from nowhere else. The bumps land on an M8 and M9 mesh that
carries power only. M7 and M6 straps take the current down to the
partitions' M5 straps, where every crossing of an M6 strap with an M5 strap of
the same net is a landing point, and to the M5 straps and rails of the top's
own rows. The top's share of the static drop is the drop from the bumps to
the landing points and to the top's own cells, at most 2.0% of the supply
(14 mV) on each rail. The partition's own 1.0% is counted from its landing
points, so the two add up to the 3% of the specification (Efate-CORR
specification, Power grid and IR drop).

Package requirement
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - requirement
   * - bump class
     - fine-pitch copper pillars, flip chip on an organic substrate
   * - array
     - square, 80 um pitch, centred on the block's outline, 6 columns by 5 rows
   * - pad
     - round, 40 um across, over the M9 straps
   * - nets
     - VDD and VSS in a checkerboard, VDD at the south-west corner
   * - current
     - 586 mA a rail at the typical corner, 39 mA a bump on average

In a checkerboard the nearest bump of the same rail is a diagonal away, so each
rail has one bump per 12,800 um2 at a spacing of 113 um. The array leaves 34
um to the west and east edges and 37 um to the south and north edges, and it
may not be shifted against the block. The largest drop on VDD lies at the
south-east corner of partition 3, beside a VSS bump, and a shifted array
leaves some corner further still from a bump of its rail.

Mesh
~~~~

The M6 straps stay at the landing pitch that the partition's own analysis is
fed at. M7 is kept sparse, since the 576-bit bus runs on M6 and M7 over the
partitions. M8 and M9 take the widest straps that the kit's rules allow
(2.0 um) at the least spacing that they allow between long wires (1.0 um),
which leaves each rail a third of each layer. The sheet resistance of a rail
is the layer's resistance over that share.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - strap width (um)
     - pitch per net (um)
     - share of the layer per rail
     - sheet of a rail (ohm/sq)
   * - M6
     - horizontal
     - 0.288
     - 9.6
     - 3.0%
     - 12.7
   * - M7
     - vertical
     - 0.544
     - 10.0
     - 5.4%
     - 7.4
   * - M8
     - horizontal
     - 2.0
     - 6.0
     - 33%
     - 1.20
   * - M9
     - vertical
     - 2.0
     - 6.0
     - 33%
     - 1.20

Via arrays between M6 and M7 are drawn at a cut pitch of 0.078 um and between
M8 and M9 at 0.114 um, since the default arrays break the cut spacing rules.

Drop against the bump pitch
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A partition draws 50.2 mW on 96.3 by 190.6 um (18,364 um2), which is 71.7 mA
or 3.9 uA/um2 at 0.7 V. The top's own cells draw 8.8 mW on the 37,000 um2
outside the partitions, about 0.34 uA/um2, so the partitions set the drop.

The kit's extraction rules give M8 8.45 and M9 8.89 ohm/um at their 0.040 um
minimum width, or 0.34 and 0.36 ohm/sq. Sign-off takes 0.40 ohm/sq for both,
and the budget uses that value. If every track of M8 and M9 carried power,
half to each rail, a rail would see 0.8 ohm/sq in each direction. The mesh
above gives 1.20 ohm/sq, and M6 and M7 in parallel bring it to 1.07.

For one rail's bumps on a square lattice of pitch ``p``, a sheet of ``R``
ohm/sq, a load of ``J`` per area and a contact radius ``a``, the largest drop
lies midway between four bumps::

    V = J R p^2 / (2 pi) * (ln(p / a) - 0.9)

The constant 0.9 comes from a finite-difference solution of the periodic cell
for ``a/p`` from 0.05 to 0.15. In a checkerboard of array pitch ``b``, ``p`` is
``b`` times the square root of 2. With 0.8 ohm/sq and 16 um pads the drop
reaches 14 mV at ``p`` = 124 um, so even a mesh of nothing but M8 and M9
needs the bumps of each rail at most about 124 um apart, before any via is
counted.

The path from M8 down to a landing adds about 2 mV. Each landing serves
5.4 by 9.6 um and carries 0.20 mA. Its V5 via has two bar cuts, taken at
sign-off's 11.8 ohm a cut (5.9 ohm, 1.2 mV). M6 is fed by the M7 straps 10 um
apart (0.6 mV at the midpoint), and V6, M7, V7 and V8 add 0.2 mV together.
That leaves 12 mV for the mesh. With pads half the array pitch across, the
formula reaches 12 mV at an array pitch of 104 um in the middle of the
block. At 80 and 130 um the analysis below reads 30 to 40% more than the
formula, at corners of the block, which have no bumps beyond them. How well the array fits
the outline matters as much as its pitch. A 90 um array leaves 54 and 62 um
to the edges and reads more than the 100 um array, which leaves 34 and 47 um.

.. list-table::
   :header-rows: 1

   * - array pitch (um)
     - pad (um)
     - formula, middle of the block
     - analysis, VDD
     - analysis, VSS
   * - 40
     - 16
     - 0.61%
     - 0.76%
     -
   * - 80
     - 40
     - 1.29%
     - 1.68%
     - 1.45%
   * - 90
     - 45
     - 1.56%
     - 2.82%
     -
   * - 100
     - 50
     - 1.86%
     - 2.40%
     -
   * - 130
     - 65
     - 2.95%
     - 4.11%
     - 3.14%

The analysis is OpenROAD's static solver on the routed top with this grid,
each partition's current spread evenly over its landing vias and the top's
cells at their own power, with sign-off's resistances. Every figure rests on
the memories' typical-only views and is an estimate.

Bump class
~~~~~~~~~~

Solder C4 bumps on an organic substrate stand 150 to 200 um apart, and
copper pillars 130 to 150 um in most area arrays and down to about 80 um at
the fine end. Micro-bumps of 40 to 55 um need a silicon interposer or a
stacked die, which a single-die radar SoC on a laminate does not have. At
130 um the block reads 4.1% on VDD, twice the top's share, with the densest
M8 and M9 that the kit's rules allow, since they cannot give a rail less than
1.2 ohm/sq. Only the fine end of the pillar class meets 2.0%, so the package
must offer 80 um pillars over this block. A coarser array would need more
than 2.0% for the top and so less than 1.0% for the partition.

Sign-off sources
~~~~~~~~~~~~~~~~

Sign-off is fed at the bumps, never at the M9 pins or at every strap
crossing. Each bump gives feed points on every M9 strap of its net that runs
under its pad, at the pad's centre line and halfway to either end of the
strap's chord under the pad. ``flow/scripts/top_bump_sources.tcl`` writes them
from the bump plan into ``signoff/efate_corr.sources.toml``, 285 points a
rail. The top's 2.0% is judged at the landing points and at the top's own
cells. A partition modelled as a single load puts its whole current into one
row of its M5 straps through its centre, and the drop along those straps to
the landings lies inside the partition, where its own 1.0% covers it.
