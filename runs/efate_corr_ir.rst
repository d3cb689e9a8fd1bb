Top supply mesh and bumps
=========================

Sign-off of the routed top of a09718c read a static drop of 11.52% on VDD
and 5.91% on VSS at partition 2, against the top's 2.0%. It was fed at the
58 M9 pin shapes, each a strap over the whole height of the die, and counted
each partition at the 85.68 mW of an older partition run (the partition now
reads 50.2 mW)::

    drop/VDD  11.516 % (at most 2), 80.6 mV at partition[2].slice (301.296, 96.39)
    drop/VSS  5.9137 % (at most 2), 41.4 mV at partition[2].slice (301.104, 96.39)

Cause
-----

Scratch runs of OpenROAD's static solver on 6_final.odb of a09718c, with
sign-off's resistances and the top's cells at the power of that run, give the
same 11.52% with the same inputs (run ``check_a09718c``). The solver loads a
partition as one instance, and puts its whole current into the 18 M5 straps
of each net along one row through the partition's centre, at y = 96.39 for
partition 2. From there it runs 4.3 to 5.3 um along 0.12 um M5 to the
nearest landings. At 50.2 mW the same run reads 6.75% (47.2 mV), and 36 M5
segments on that row carry the 71.7 mA of partition 2 (run
``check_a09718c_50``). Spread evenly over the partition's 360 landing vias,
the same grid and pins read 0.52% (run ``check_a09718c_50_land``). Nearly
all of the reported drop therefore lies inside the partition's M5 straps,
which the partition's own analysis covers from its landing points, and the
M9 pins fed the mesh far more densely than any bump array can.

Fix
---

The mesh and the bumps are sized in the integration document (Efate-CORR
integration, Supply and bump plan). M8 and M9 go from 1.6 um straps at 8.0 um
to 2.0 um straps at 6.0 um, the widest strap and the least spacing between
long wires that the kit's rules allow. M6 and M7 are unchanged, and so are
the landings (``make sources-check`` passes on the floorplan rebuilt with the
new grid, variant ``ir_b80``). The bumps become fine-pitch copper pillars on
an 80 um array with 40 um round pads, 15 a rail, and sign-off is fed at 285
points a rail on the M9 straps under the pads, written by
``flow/scripts/top_bump_sources.tcl``.

Each figure below comes from a scratch run on 6_final.odb of a09718c with
its supply wires replaced by the grid of ``top_pdn.tcl`` (run name in the
last column), partitions at 50.2 mW spread over their landing vias, the top's
cells at 8.8 mW in all.

.. list-table::
   :header-rows: 1

   * - grid
     - sources
     - VDD
     - VSS
     - run
   * - a09718c, one load a partition at 85.68 mW
     - 58 M9 pins
     - 11.52%
     - 5.91% (sign-off)
     - ``check_a09718c``
   * - a09718c, one load a partition
     - 58 M9 pins
     - 6.75%
     -
     - ``check_a09718c_50``
   * - a09718c
     - 58 M9 pins
     - 0.52%
     -
     - ``check_a09718c_50_land``
   * - a09718c
     - 40 um bumps, 16 um pads
     - 1.00%
     -
     - ``old_b40``
   * - a09718c
     - 80 um bumps
     - 2.84%
     -
     - ``old_b80``
   * - new
     - 40 um bumps, 16 um pads
     - 0.76%
     -
     - ``plan_b40``
   * - new
     - 80 um bumps
     - 1.68%
     - 1.45%
     - ``plan_b80``
   * - new
     - 90 um bumps, 45 um pads
     - 2.82%
     -
     - ``plan_b90``
   * - new
     - 100 um bumps, 50 um pads
     - 2.40%
     -
     - ``plan_b100``
   * - new
     - 130 um bumps, 65 um pads
     - 4.11%
     - 3.14%
     - ``plan_b130``
   * - new, one load a partition
     - 80 um bumps
     - 8.29%
     - 4.89%
     - ``plan_b80_instance``

At 80 um the largest drop on VDD is 11.8 mV at the south-east corner of
partition 3 (448.07, 4.70), next to a VSS bump, and on VSS 10.1 mV at the
spine's midpoint register stage (213.46, 198.72). With the kit's extraction
values for M8 and M9 (0.34 and 0.36 ohm/sq) in place of sign-off's 0.40,
VDD reads 1.51% (run ``plan_b80_kit``). At 130 um, the usual pitch of copper
pillars on an organic substrate, no mesh that the rules allow meets 2.0%.

Open and unchecked
------------------

- When this section was written, no routed database had this grid, and the
  figures above were the top's own estimate, not a sign-off result. The
  routed tops since carry it; their sign-off figures are under Supply pins
  at the landings.
- DRC of the new mesh needs the routed top. No 2.0 um strap on M8 or M9 has
  been through the deck yet, and the V7 and V8 arrays on them are the same
  kind as on the 1.6 um straps that passed.
- The scratch runs rebuilt the grid on the routed database of a09718c. The
  floorplan built by the flow's own PDN step (variant ``ir_b80``) was only
  compared for its landings, not analysed.
- The 80 um pitch and the array's place on the block are requirements on the
  package and the SoC's floorplan, which nothing here checks. An array
  shifted against the block was not analysed.
- Bump current (39 mA a bump on average) and current density in the mesh
  were not judged.
- Every figure rests on the memories' typical-only views and is an estimate.

Tried again
-----------

The ir check of signoff 1.6d ran again on the final top. Run with
``--only ir`` while the partition's own sign-off was rewriting its folder,
it read 0.50% and 0.67%, but its script gave each partition 0.0 W, so that
figure is void. The full run with the partition's 50.1 mW
(``runs/signoff/efate_corr_seventh.txt``) reads 6.50% on VDD and 4.28% on
VSS at ``partition[1]`` and ``partition[2]``, as before, so the row stays
open with its 'tool:' reason.

Supply pins at the landings
---------------------------

Sign-off's ir script (``build/signoff/efate_corr/ir/VDD.tcl`` of signoff
1.6d) reads the top's final database, in which each partition is an
instance of the abstract that the top's floorplan read. The solver loads an
instance at its supply pins' shapes, and the abstract that
``write_abstract_lef`` gave had each M5 strap as one pin shape over the
partition's full height, so every strap took its share of the partition's
current at its middle. The partition's own analysis is fed at the landing
points, and the abstract did not say so.

``flow/scripts/landing_pins.tcl`` now rewrites the abstract in each views
session: each strap is a pin only where a top M6 landing strap crosses it,
one box of the strap's width and the M6 strap's 0.288 um at each landing of
``signoff/corr_slice.sources.toml`` (460 on VDD, 437 on VSS), and the rest
of the strap stays under the abstract's M5 obstruction, which covers the
whole partition. The rewrite stops on a landing off a strap, a strap with no
landing or an unread line; the own check ``landing_pins`` compares every
built abstract with the landings, and fails on ``tests/cases/landing_pins_moved.toml``.

Scratch runs in ``/var/cache`` on the sign-off database of 9317404 (the
second run from an empty folder), built again from its DEF with the kit's
LEF and one of the two abstracts, with sign-off's own ir script and inputs
(the partition at its sign-off power, the 80 um bumps, sign-off's layer
resistances):

.. list-table::
   :header-rows: 1

   * - abstract
     - VDD
     - VSS
     - worst node
   * - full-height straps (control)
     - 6.50% (45.5 mV)
     - 4.28% (30.0 mV)
     - partitions 1 and 2, on the strap rows through their centres
   * - pins at the landings
     - 1.00% (7.03 mV)
     - 1.16% (8.14 mV)
     - the top's own cells at the spine's midpoint stage, (280.6, 200.6) on
       VDD and (208.8, 199.8) on VSS

The control reads sign-off's figures exactly, so the scratch runs model
what sign-off does.

The top was then built again in the persistent build folder, from its
floorplan through its views, with the partition's views written again by
the new script (their timing models byte-identical to the old ones). The
floorplan, the clock tree, the global and the detailed route wrote DEF
identical to those of 9317404, and so did the final step: the final DEF,
netlist and SDC are byte-identical, the GDS differs only in its record
dates, and the top's views are identical but for the SPEF's date. Only the
partition's abstract inside the database changed. Sign-off of that top
(``make closure-signoff-top``, runs/signoff/efate_corr_eighth.txt) passed
its ir check at the scratch runs' figures, and the whole run is SIGNOFF
PASS with 30 checks passed::

    drop/VDD pass 1.0043 % (at most 2), 7.03 mV at clkbuf_leaf_20_clock_root_midpoint (280.638, 200.61)
    drop/VSS pass 1.163 % (at most 2), 8.14 mV at broadcast_pipeline/_1044_ (208.845, 199.8)

The 'tool:' rows of signoff/pending are removed. Their reason was wrong:
the solver loaded each partition where its abstract put the supply pins,
and the abstract, not the tool, misstated where the current enters.

Not tried
---------

The installed sign-off is still 1.6d, the version of the retry above, so
its ir check was not run again on unchanged inputs; the top's sign-off in
the second ``make signoff`` from an empty folder (runs/make_signoff_fresh.rst)
reads it again on a layout rebuilt from scratch.

One change would move sign-off's figure: an M6 landing row of each net on
every partition's centre row, where the solver puts the partition's load,
so that its current would reach the top's grid through one via instead of
4 to 5 um of M5. It would serve only the solver's model, since the
partition's real current enters at every landing and is already judged by
the partition's own analysis from those landings, and it would take two M6
tracks of each net from the bus over every partition row and a top built
again from its floorplan. It was not done, and the abstract's pins at the landings (above) made it
needless.
