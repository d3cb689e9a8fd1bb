Runs
====

Each row is one run that decided something. The records beside this table
give the tool's lines, the diagnosis and the fix.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS at SS
     - TNS at SS
     - hold WNS
     - overflow
     - DRC
     - area
     - record
   * - trial synthesis
     - corr_slice
     - synthesis
     - not timed
     -
     -
     -
     -
     - 5,537 um2 cells, 43,388 cells
     - trial_synthesis.rst
   * - place 1
     - corr_slice
     - placement
     - -47 ps
     - not kept
     - not kept
     - not routed
     - not routed
     - about 43,700 cells
     - corr_slice_place.rst
   * - place 2
     - corr_slice
     - placement
     - -3.5 ps
     - -10.8 ps
     - -0.01 ps (FF)
     - not routed
     - not routed
     - 43,734 cells, 48.9% utilization
     - corr_slice_place.rst
   * - place, stand-in partition
     - efate_corr
     - placement
     - +143.2 ps
     - 0
     - -5.0 ps (FF)
     - not routed
     - not routed
     - about 33,000 cells
     - efate_corr_place.rst
   * - place, real views
     - efate_corr
     - placement
     - +113.2 ps
     - 0
     - -5.0 ps (FF)
     - not routed
     - not routed
     - 33,541 cells
     - efate_corr_place.rst
   * - place, 10 um channels
     - efate_corr
     - placement
     - -68.5 ps
     - -695.2 ps
     - -5.0 ps (FF)
     - not routed
     - not routed
     - 33,410 cells
     - efate_corr_place.rst
   * - place, 10 um channels, repaired
     - efate_corr
     - placement
     - +33.1 ps
     - 0
     - +10.8 ps (FF)
     - not routed
     - not routed
     - 34,003 cells, 19.6% SLVT
     - efate_corr_place.rst
   * - first full pass, clock tree
     - corr_slice
     - clock tree
     - -0.0 ps
     - -0.0 ps
     - +10.0 ps (FF)
     - not routed
     - not routed
     - 46,383 cells after repair
     - corr_slice_route.rst
   * - first full pass, global route
     - corr_slice
     - global route
     - -2.2 ps
     - -2.2 ps
     - 74 hold buffers
     - 0
     - not routed
     - M3 at 41%
     - corr_slice_route.rst
   * - first full pass, sign-off
     - corr_slice
     - GDS, full sign-off
     - -5.9 ps
     - -11.2 ps
     - -0.9 ps (TT, FF)
     - 0
     - 2 router markers; DRC deck clean
     - 50.3% utilization, 85.3 mW
     - corr_slice_route.rst, signoff/corr_slice_first.txt
   * - 53% outline alone
     - corr_slice
     - GDS (not kept)
     - -27.4 ps at global route
     - -279.2 ps
     - not kept
     - 0
     - 2 router markers
     - core 94.2 x 188.5 um
     - corr_slice_second_pass.rst
   * - second pass, closed
     - corr_slice
     - GDS, ECO, full sign-off
     - +6.3 ps
     - 0
     - +0.8 ps (FF)
     - 0
     - 0 router markers; DRC deck clean
     - 53.9% utilization, 47,965 cells, 50.2 mW
     - corr_slice_second_pass.rst, signoff/corr_slice_second.txt
   * - top, scan and first tree
     - efate_corr
     - clock tree, global route stopped
     - +88.7 ps placed
     - 0
     - about 10,000 hold buffers
     - 350,834 (stopped)
     - not routed
     - 46,838 cells after the tree
     - efate_corr_tree.rst
   * - top, tree at its causes
     - efate_corr
     - clock tree, global route stopped
     - +15.5 ps after the tree
     - 0
     - -8.3 ps (FF), 875 hold buffers
     - 196,363 (stopped)
     - not routed
     - 35,444 cells, 20.7% SLVT
     - efate_corr_tree.rst
   * - top, 40 um west strip
     - efate_corr
     - clock tree, global route stopped
     - -91.4 ps after the tree
     - -3513.6 ps
     - -6.1 ps (FF), 347 more hold buffers
     - not finished
     - not routed
     - 35,040 cells, 20.9% SLVT
     - efate_corr_tree.rst
   * - top, one west fence (base)
     - efate_corr
     - global route
     - -91.4 ps after the tree (earlier tree)
     -
     -
     - 727 after 30 iterations (M6 700)
     - not routed
     - 35,000 cells
     - efate_corr_tree.rst
   * - top, merge at the midpoint (v3, v4, v5)
     - efate_corr
     - global route
     - -67.6 ps after the tree (v4)
     - -2045.6 ps (v4)
     - +10.0 ps (FF, v4)
     - 0, 765, 1,177 after 30 iterations
     - not routed
     - 1,342 to 2,301 hold buffers
     - efate_corr_tree.rst
   * - top routed, a09718c
     - efate_corr
     - GDS, sign-off
     - -357.7 ps (signoff)
     - -7.2 ns (77 endpoints)
     - -59.6 ps (shift, FF)
     - 996 at global route, 0 violations after detailed route
     - drc and lvs pass
     - 37,039 cells, 19.8% SLVT
     - efate_corr_route.rst
   * - top, partitions routed as core cells (grt trials on the 4_cts of a09718c)
     - efate_corr
     - global route
     - not timed
     -
     -
     - 996 as blocks, 0 as core cells (one iteration, 11 s)
     - not routed
     - 662,627 um of wire
     - efate_corr_grt.rst
   * - partition grid, 0.216 um pairs over the register files (trial)
     - corr_slice
     - routed; ECO stopped (signal 11)
     - -5.3 ps (signoff)
     - not kept
     - -0.012 ps (FF)
     - 0
     - 0 router violations
     - 47,770 cells, IR 0.80% / 0.66%
     - corr_slice_pdn.rst
   * - kit update trial on the closed partition
     - corr_slice
     - timing only
     - -10.94 ps, +0.03 ps after six swaps
     - -26.46 ps before the swaps
     - +1.99 ps (FF)
     - not routed
     - not run
     - 679 banned instances
     - corr_slice_kit_trial.rst
   * - top routed, 2a452a4 (r2 to global route, base to GDS)
     - efate_corr
     - GDS, sign-off
     - +6.8 ps (signoff)
     - 0
     - -9.9 ps (FF)
     - 0 at global route, 0 violations after detailed route
     - lvs pass; drc see record
     - 37,829 cells, 16.2% SLVT
     - efate_corr_second_pass.rst
   * - top, post-route stage on the layout of 2a452a4 (6fb9e34)
     - efate_corr
     - GDS, sign-off
     - +7.2 ps (signoff)
     - 0
     - -4.7 ps (FF)
     - 0 violations after the ECO route
     - lvs pass; drc see record
     - 38,229 cells, 16.1% SLVT
     - efate_corr_second_pass.rst
   * - partition on the wider grid (88e698b)
     - corr_slice
     - GDS, sign-off PASS
     - +1.4 ps (signoff)
     - 0
     - +2.5 ps
     - 0
     - drc pass (40 windows), lvs pass
     - 6,241 um2 cells, IR 0.80% / 0.66%
     - corr_slice_pdn.rst
   * - kit-update ECO on the partition before the wider grid
     - corr_slice
     - GDS, sign-off (ir not run, no record)
     - +2.4 ps (signoff)
     - 0
     - +2.0 ps (FF)
     - 0 nets routed again
     - drc pass, lvs pass
     - 679 banned replaced, 19 other changes (0.04%)
     - corr_slice_kit_eco.rst
   * - partition with one-row V4 landings (c329784)
     - corr_slice
     - GDS, sign-off PASS, release PASS
     - +1.4 ps (signoff)
     - 0
     - +2.5 ps (FF)
     - 0
     - drc pass (40 windows), lvs pass
     - IR 0.80% / 0.66%
     - corr_slice_pdn.rst
   * - top of fbf8a38 with the partition of c329784
     - efate_corr
     - GDS, sign-off OPEN (ir), release FAIL (ir)
     - +12.3 ps (signoff)
     - 0
     - +5.9 ps (FF)
     - 0
     - drc pass (376 windows), lvs pass
     - 39,130 cells, 15.9% SLVT
     - corr_slice_pdn.rst, efate_corr_ir.rst
   * - kit-update ECO on the partition of c329784, runs 1 to 3
     - corr_slice
     - ECO route stopped
     - -0.54 and -6.11 ps (ECO session)
     - not read
     - +2.61 ps (FF, session)
     - 71, 71 and 46 markers left
     - not run
     - 652 banned replaced
     - corr_slice_kit_eco.rst
   * - kit-update ECO on the partition, run 4 (1ee7964)
     - corr_slice
     - GDS, sign-off OPEN (electrical), release FAIL
     - +5.1 ps (signoff)
     - 0
     - +2.6 ps (FF)
     - no net routed again
     - drc pass, lvs pass
     - 652 banned replaced, 77 swaps (0.16%), 23.2% SLVT
     - corr_slice_kit_eco.rst
   * - kit-update ECO on the top, first run
     - efate_corr
     - GDS, sign-off stopped in drc
     - met (signoff)
     - 0
     - not read
     - 0 markers
     - not run; clocks fail (bus port skew 81.6 ps)
     - 800 banned replaced, 79 other changes (0.20%)
     - efate_corr_kit_eco.rst
   * - kit-update ECO on the top, second run (55db25f)
     - efate_corr
     - GDS, sign-off FAIL (levels), ir open
     - +6.6 ps (signoff)
     - 0
     - +3.3 ps (FF)
     - 0 markers
     - drc pass (376 windows), lvs pass
     - 83 other changes (0.21%), 13.9% SLVT
     - efate_corr_kit_eco.rst
   * - kit-update ECO on the partition, code_block[7] on M5 and one hold
       buffer (a4a596f)
     - corr_slice
     - GDS, sign-off PASS
     - +5.17 ps (signoff)
     - 0
     - +3.26 ps (FF)
     - 0 markers after the hold route
     - drc pass, lvs pass
     - 652 banned replaced, 80 swaps and 1 buffer (0.17%)
     - corr_slice_kit_eco.rst, signoff/corr_slice_eco_third.txt
   * - kit-update ECO on the top, swap step again with the partition's ECO
       of a4a596f
     - efate_corr
     - GDS, sign-off OPEN (ir, tool)
     - +6.6 ps (signoff)
     - 0
     - +3.3 ps (FF)
     - not routed again
     - drc pass, lvs pass, levels pass
     - 800 banned replaced or removed, 82 other changes (0.21%), 13.9% SLVT
     - efate_corr_kit_eco.rst, signoff/efate_corr_eco_third.txt
   * - make signoff from an empty build folder (c44e881)
     - both
     - stopped in the top's post-route route (OOM kill)
     - not reached
     -
     -
     -
     - not reached
     - partition closure and views and the top through its post-route
       repair sessions byte-identical to the persistent build; the top's
       remaining closure targets, resumed, gave a byte-identical DEF
     - make_signoff_fresh.rst
   * - make signoff from an empty build folder, second run (9317404)
     - both
     - GDS at both levels and builds; sign-off PASS at the partition in
       both builds, OPEN at the top on ir alone in both
     - top +12.3 ps, ECO +6.6 ps (signoff)
     - 0
     - top +5.9 ps, ECO +3.3 ps (FF)
     - 0
     - drc pass, lvs pass at every configuration
     - netlists and DEF byte-identical to the persistent build; 35 own
       checks passed
     - make_signoff_fresh.rst, signoff/\*_fresh.txt
   * - top again from its floorplan with the supply pins of the partition's
       abstract at the landings (9318e80), sign-off at 4eb6ed8
     - efate_corr
     - GDS, sign-off PASS (30), --release PASS
     - +12.3 ps (signoff)
     - 0
     - +5.9 ps (FF)
     - 0
     - drc pass, lvs pass; ir 1.00% / 1.16% (was 6.50% / 4.28%)
     - final DEF, netlist and SDC byte-identical to 9317404's
     - efate_corr_ir.rst, signoff/efate_corr_eighth.txt,
       signoff/efate_corr_release_second.txt
   * - kit-update ECO on the top again, from that closed top (3a4bef8)
     - efate_corr
     - GDS, sign-off PASS (31)
     - +6.6 ps (signoff)
     - 0
     - +3.3 ps (FF)
     - 0 markers
     - drc pass, lvs pass; ir 1.01% / 1.19%
     - final DEF and netlist byte-identical to 9317404's
     - efate_corr_ir.rst, signoff/efate_corr_eco_fourth.txt
   * - partition ECO with the signal nets alone released at DRT-1231
       (scratch trial on 3ae8fa8, not adopted)
     - corr_slice
     - GDS, sign-off PASS (29)
     - +5.03 ps (signoff)
     - 0
     - +3.25 ps (FF)
     - 45 markers left, none on a net that the ECO routed
     - drc pass, lvs pass
     - netlist byte-identical to the ECO in make; clock leaf net kept
     - corr_slice_kit_eco.rst, signoff/corr_slice_eco_trial_signal.txt
   * - make signoff from an empty build folder, third run (3ae8fa8)
     - both
     - GDS at both levels and builds; sign-off PASS at all four
       configurations (28, 29, 29, 30 passed; lock not applicable)
     - top +12.3 ps, ECO +6.6 ps (signoff)
     - 0
     - top +5.9 ps, ECO +3.3 ps (FF)
     - 0
     - drc pass, lvs pass at every configuration; ir 1.00% / 1.16% and
       1.01% / 1.19%
     - netlists and DEF byte-identical to the persistent build; 43 own
       checks passed; 6 h 48 min
     - make_signoff_fresh.rst, signoff/\*_fresh3.txt,
       signoff/own_checks_fresh3.txt
   * - interrupt ECO, routes 1 to 4 (ad78b68 to d7c6f62)
     - top
     - detailed route of the changed nets, stopped
     - +6.57 ps (session, SS)
     - 0
     - +10 ps floor on the new flops (session, FF)
     - 0
     - DRT-1231 at fill_state[0]/D or fill_state[3]/D at iteration 2
     - 64 to 70 new cells
     - efate_corr_irq_eco.rst
   * - interrupt ECO, route 5 (b8acb02)
     - top
     - GDS; first sign-off run 29 passed, frozen (the new pin) and record
       failed
     - +6.542 ps (signoff)
     - 0
     - +3.533 ps (FF)
     - 0
     - 0 markers; drc pass, lvs pass
     - 39,196 cells, 69 of them new; 5,004 um2
     - efate_corr_irq_eco.rst
   * - interrupt ECO sign-off with the frozen table's except, recorded
       (88bc119)
     - top
     - see the README (efate_corr_irq_record)
     - +6.542 ps (signoff)
     - 0
     - +3.533 ps (FF)
     - 0
     - drc and lvs as above
     - as above
     - efate_corr_irq_eco.rst, signoff/efate_corr_irq_record.txt,
       signoff/own_checks_irq.txt
   * - make signoff SIGNOFF_FLAGS=--release from an empty build folder
       (e1f613b), release 1.3
     - both levels, all five configurations
     - sign-off of all five, own checks, hand-off; 5 h 47 min
     - partition +1.434 / +5.167 ps, tops +12.3 / +6.571 / +6.542 ps
       (signoff)
     - 0
     - partition +2.46 / +3.256 ps, tops +5.912 / +3.328 / +3.533 ps (FF)
     - 0
     - drc and lvs pass at all five
     - as the persistent build (same netlists and DEF)
     - make_signoff_fresh.rst (Fourth run), signoff/\*_release13.txt,
       signoff/own_checks_release13.txt,
       signoff/make_signoff_release13_times.txt
   * - the second pass's partition built again from 71cb9bf, sign-off
       ``--only slack``
     - corr_slice
     - closed variant, slack only
     - +6.3 ps (signoff), the same worst path as the signed-off layout's
     -
     - +0.76 ps (FF)
     -
     - not run
     - the second pass's five ECO swaps again
     - corr_slice_pdn.rst (Setup margin against the second pass),
       signoff/corr_slice_second_paths.txt
   * - make signoff SIGNOFF_FLAGS=--release from an empty build folder
       (33ce3fc) on a second machine
     - both
     - stopped in the top's post-route stage after 4 h 44 min
     - partition +1.434 / +5.167 ps (signoff)
     - 0
     - partition +2.46 / +3.256 ps (FF)
     - 0 (partition)
     - partition drc and lvs pass, both builds
     - as the fourth run; stages 1.7 to 4.1 times as long
     - make_signoff_fresh.rst (Fifth run)
   * - tree slew, released partitions
     - corr_slice
     - sign-off runs of the closure and the kit-update ECO, rebuilt at 0d76add
     - +1.434 ps (closure sign-off)
     - not read
     - not read
     - routed
     - not read
     - 974 tree buffers, 3,772 register clock pins
     - clock_tree_slew.rst
   * - tree repair on the routed partition
     - corr_slice
     - ECO route of 12 changed clock nets; stopped on markers
     - not timed
     - not timed
     - not timed
     - routed
     - 11 to 31 signal nets with markers after two rounds
     - 4 twin clock buffers
     - clock_tree_slew.rst
   * - tree repair after the clock tree
     - corr_slice
     - clock tree step; stopped by its own slew check
     - -7.06 ps (placement estimate)
     - not read
     - +14.89 ps
     - not routed
     - not routed
     - 5 twin clock buffers
     - clock_tree_slew.rst
   * - tree step with the split, trial from the released placement
       (e1d0a24's hook)
     - corr_slice
     - clock tree step
     - +10.14 ps (placement estimate)
     - not read
     - +14.89 ps
     - not routed
     - not routed
     - 16 BUFx4 under the four drain-row roots
     - clock_tree_slew.rst (Repair in the flow),
       signoff/cts_split_trial.txt, signoff/cts_split_bad.txt
   * - make signoff from an empty build folder (e1d0a24), run27
     - both; partitions, closure top and kit-update top signed off;
       interrupt ECO not built
     - signoff of four configurations; own check ``tree_slew`` on both tops
     - partition +5.254 / +5.244 ps, top +9.38 / +10.49 ps (signoff)
     - 0
     - partition +2.431 / +3.218 ps, top +7.51 / +3.941 ps (FF)
     - 0
     - drc and lvs pass, all four
     - 47,596 / 47,597 placed partition cells, 53.68%; partition inputs
       read flat over 320 ps at SS: closure top 341.60 ps (8 pins), kit-update
       top 358.87 ps (2 pins)
     - clock_tree_slew.rst, signoff/corr_slice_run27.txt,
       signoff/corr_slice_eco_run27.txt, signoff/efate_corr_run27.txt,
       signoff/efate_corr_eco_run27.txt, signoff/tree_slew_closure_run27.txt,
       signoff/tree_slew_kit_run27.txt, signoff/tree_slew_top_run27.txt,
       signoff/tree_slew_top_kit_run27.txt
   * - partition with input buffers at the pins (270e854), t28
     - corr_slice
     - signoff
     - -53.5 ps (signoff)
     - -0.177 ns (7 endpoints)
     - +1.815 ps (FF)
     - 0
     - drc and lvs pass; slew 413.4 ps at ``code_block_q[7]/D``, 14 pins
       over at SS
     - not adopted
     - clock_tree_slew.rst (Trial of input buffers at the pins)
   * - partition with pin buffers before its port buffers, make signoff
       from an empty build folder (b6786ec), run29, first attempt
     - corr_slice
     - closure ECO
     - not reached
     - not read
     - not reached
     - not reached
     - stopped at ``ODB-0368``: the ECO's flavour swap on a don't-touch pin
       buffer
     - 19 pin buffers; every first cell within 17.8 um of its pin at
       global route
     - clock_tree_slew.rst (Repair in the partition)
   * - the same with only the input nets held (381e68c), run29, second
       attempt
     - corr_slice
     - signoff
     - pass (signoff; figures not kept)
     - 0
     - pass
     - 0
     - clocks failed: ``collect/index[0]`` clock pin 68.538 ps at TT
       against 60; every other check passed
     - the register hung on a level-2 tree net, 53.1 um from its driver
     - clock_tree_slew.rst (Repair in the partition)
   * - the same with a leaf for a register on an inner tree net (c36bdee),
       run29
     - corr_slice (the rest still building)
     - signoff
     - +7.276 ps (signoff)
     - 0
     - +1.131 ps (FF)
     - 0
     - drc and lvs pass; SIGNOFF PASS, 28 passed
     - 47,575 placed cells, 53.65%; register clock pins 38.783 ps at TT;
       worst slew 0.2636 ns
     - clock_tree_slew.rst (Repair in the partition),
       signoff/corr_slice_run29.txt
   * - make signoff from an empty build folder in a clone of 2d5bfad (the
       partition flow of c36bdee, the top's repair at FF of a5a65b7), run32
     - both partitions (the tops still building at the session's end)
     - signoff
     - +7.276 / +5.463 ps (signoff)
     - 0
     - +1.131 / +3.245 ps (FF)
     - 0
     - drc and lvs pass; SIGNOFF PASS, 29 and 30 passed; the closure's
       cited figures equal to run29's
     - 47,575 placed cells, 53.65% (both); own check ``tree_slew``
       (partition mode) passes on both: buffers 76.28 / 79.87 ps at SS
     - clock_tree_slew.rst (Repair in the partition),
       signoff/corr_slice_run32.txt, signoff/corr_slice_eco_run32.txt,
       signoff/tree_slew_closure_run32.txt, signoff/tree_slew_kit_run32.txt

Other records
-------------

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - releases.rst
     - the releases, their ``--release`` runs, and what each closed and
       left open
   * - mutants.rst
     - the surviving mutants and the arguments for setting them aside
   * - efate_corr_placed_labelled.png
     - the placed top of the third run from an empty folder, with the
       partitions, strips, fences, bus stages and spine clock buffers
       labelled (``flow/scripts/top_picture_labelled.tcl``)
   * - corr_slice_eco_clocks_run27.png
     - the kit-update partition's clock tree in run27 (e1d0a24), the flow's
       final clock picture with 48 colours
   * - signoff/NAME_paths.txt
     - the worst setup path at SS and the worst hold path at FF of each
       configuration's sign-off in that run, from its timing reports
       (``scripts/signoff/path_excerpt.py``)
   * - signoff/make_signoff_release13_times.txt
     - the machine's speed and each target's start, end and minutes in the
       fourth run from an empty folder
   * - signoff/fresh3_items.txt, signoff/own_checks_fresh3_figures.txt
     - the sign-off items and the own checks' lines of that run behind the
       README's figures
