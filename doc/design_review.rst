Design review
=============

The plan was reviewed before design work with nothing but the requirements and
the plan at hand, and the plan was corrected. The orders for closure and for
the kit update were reviewed after the first full pass, and the plan of the
interrupt ECO before that work began. Rows 1 to 23 are the findings of these
three rounds, under the review's own numbers. A second reading of the plan
against the requirements added the cases numbered S1 to S6, and the first
routed top those numbered C1 to C5. Each row gives the failing case, its
severity, the fix or the reason for none, and the test or run that covers it.
The coverage column names the bench run (``test=NAME``), the flow step or the
check, and says where that coverage is still open.

First round: the plan
---------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Slice 3, lap 0, slot 1, lane 1 formed P for bin 5 instead of bin 197,
       because the shift and the window were common to all slices.
     - serious
     - Slice ``s`` starts its buffer reads 16 x ``slice_id`` words after the
       broadcast shift, so its window holds samples from ``64s + 4n``.
     - ``test=targets``: map compared word for word with the model, with a
       target in every slice.
   * - 2
     - ``res_ready`` low to edge 99 and high from 100 with the ready input
       registered: the source still holds word 0 at edge 101 and the sink
       takes it twice. The same holds for ``axi_bready`` and ``axi_rready``.
     - serious
     - The ready inputs of outgoing transfers drive the output hold enables
       directly. The AXI4-Lite slave takes the valids into two-entry skid
       buffers.
     - ``test=handshake``: the three ready inputs toggled at random every
       cycle, each word and response seen exactly once.
   * - 3
     - Back-to-back dwells at 128 Mchip/s: the next dwell's first LTA writes
       land about 770 cycles after the last period, while 4,096 words take at
       least 4,096 cycles to send.
     - serious
     - A dwell starts only after the previous map has been sent to its last
       word. Periods in between are counted in ``SKIPPED``.
     - ``test=backtoback``: ``res_ready`` held off at the boundary, both maps
       equal to the model, ``SKIPPED`` checked.
   * - 4
     - LANES = 3 needs six laps (12,288 cycles) and 48 RF words. LANES = 5
       gains no rate and misaligns the code block.
     - serious
     - LANES is 4 or 6. At 6 the period limit scales to 5,867 cycles.
     - Trial synthesis record in runs/, and ``FIGURE period_cycles`` of
       ``test=workload``.
   * - 5
     - A divider held by the synchronous reset stops ``reg_clk``, so no
       register-domain flop sees a reset edge, and a divider without reset
       stays unknown.
     - serious
     - The divider is cleared by ``rst_n`` and starts two core cycles after
       it rises. The register-domain reset is held for two ``reg_clk`` edges
       after that. Clock gates are enabled in reset.
     - ``test=resets`` at the minimum length from a random start, and the
       four-state Icarus reset simulation (``scripts/signoff/reset_x.py``),
       which found ``res_last`` unknown until the first word; it is now reset
       and the simulation passes.
   * - 6
     - ``axi_awready`` high at an edge and ``rst_n`` low 100 ps later: the
       master counts the address while the slave drops it. ``res_valid`` stays
       high one edge into the reset.
     - serious
     - The handshake outputs are forced low by the asynchronously asserted
       reset state of their domain.
     - ``test=resets``: each reset alone in mid transfer, no transfer while in
       reset, an access in the first cycle after.
   * - 7
     - Chips every cycle overwrite the buffer under processing about 1,030
       cycles into a period. A marker six chips late wraps the write address.
     - serious
     - Buffer ownership until the last read, chip counting in the top, a bad
       or unplaceable period dropped whole and counted, delay and phasor by the
       true period index.
     - ``test=markers``: early and late markers and a stream faster than
       processing, map equal to the model, counters checked.
   * - 8
     - The partition fed along whole M5 straps and the top drawing current at
       landings leave the strap between landings uncounted (0.9% at 20 um
       landings).
     - serious
     - Top landings at 10 um or less. The partition's own analysis is fed at
       those landing points.
     - The partition's sign-off IR run is fed at the top's M5 to M6 vias on
       it (``signoff/corr_slice.sources.toml``, generated from the top's
       grid); the summing script ``scripts/signoff/ir_sum.py``. The partition
       read 1.22% against its 1.0% (open, see the README).
   * - 9
     - Sign-off adds the stated 6 and 2 mW to the macro views' own 2.96 and
       5.92 mW at 1.1 GHz.
     - serious
     - The power analysis reads run-time copies of the macro views without
       internal power, and the stated figures are added per instance.
     - Sign-off power report: the configurations read copies of the memory
       views without internal power (``make macro-views``); the partition's
       workload fell from 85.7 to 50.2 mW, 33.2 of it memories.
   * - 10
     - The locked cell ceilings are twice the estimates, so a partition could
       synthesize to 72,000 cells before the size check fires.
     - serious (limits)
     - Not changed. The cell figures are estimates that synthesis settings
       alone move by half. Outline and utilization are held by the floorplan
       check and by the die area goal at RTL freeze.
     - Floorplan check in CI.
   * - 11
     - A sample of -512 negated by a code chip gives +512, and sixteen of them
       give 8,192, one over the 14-bit range.
     - minor
     - Interpolated samples saturate symmetrically to plus or minus 511.
     - Model check and ``test=targets`` with full-scale negative chips.
   * - 12
     - Scan netlist growth of 8 to 24% up to routing puts a 53% synthesis
       figure at 55 to 59% placed.
     - minor
     - 53% is held on the final placement, and the outline is set from the
       first full pass.
     - ``scripts/signoff/floorplan_targets.py`` on the final layout: the first
       full pass read 50.3%, the outline was set from it, and the second pass
       reads 53.9% with a 2:1 core.
   * - 13
     - The bypass never fires at 4 lanes, since every entry returns after
       exactly four cycles.
     - minor
     - No bypass is built at 4 lanes. The RF wrapper asserts that no read
       meets a landing write to the same entry, which is the only case that
       would need one.
     - The assertion in every bench run.
   * - 14
     - Single-port LTA banks read in even and written in odd cycles take one
       sum a cycle only with an odd read-to-write distance.
     - minor
     - The LTA pipeline has a read-to-write distance of three, and the banks
       alternate by ``k[0]``.
     - ``test=workload`` and ``FIGURE period_cycles``.

Second round: the closure and kit-update orders
-----------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 15
     - Every banned SLVT AOI or OAI gate taking an LVT or RVT twin costs
       3.4 to 4.5 ps of setup at SS, so a path through one of each fails a
       partition that closes with +6.3 ps before the added wire capacitance.
     - serious
     - The replacement and the scaled extraction ran first as a trial on the
       closed partition, which measured what each costs. The ECO replaces
       in place and then closes on its own extraction with threshold-voltage
       swaps, faster capture registers and useful skew on clock leaf
       drivers.
     - Run record Kit update trial on the closed partition (+6.30 ps base,
       +0.40 ps with the twins alone, +2.51 ps with the scaled wires alone);
       sign-off slack of ``corr_slice_eco`` (setup +5.167 ps at SS, hold
       +3.256 ps at FF) and ``efate_corr_eco`` (+6.571 ps, +3.328 ps), both
       under the updated kit.
   * - 16
     - The ban's rule ("the smallest drive of its family or below x1") bans
       INVxp33 and INVxp67 but not INVx1, which the list named, and leaves
       the ``f`` buffers undefined.
     - serious
     - The specification (Kit update, Banned cells) reads the minimum drive
       per name stem: the smallest drive of x1 or more and every drive below
       x1, with the ``f`` cells in the BUF stem. The script derives the list
       from the installed Liberty and fails where it differs from the
       specification's table.
     - ``banned_cells`` with its bad case, a list that misses INVx1
       (``tests/cases/kit_ban_list_wrong.rst``, run record Kit update trial
       on the closed partition, Checks); the own checks ``kit_banned_partition``,
       ``kit_banned_top`` and ``irq_banned`` derive the same list and find no
       banned instance in the ECO netlists.
   * - 17
     - With the reset release pipelined through two flops, ``res_valid``
       stays high two ``core_clk`` edges after ``rst_n`` falls, and for ever
       with the clock stopped, so a sink raising ``res_ready`` takes a word
       from a readout in reset.
     - serious
     - Each region with a handshake output or a bus stage has its own
       synchronizer from the raw reset, asserted asynchronously; only the
       release is carried by counted stages (row C1).
     - ``test=resets`` (mid-transfer with the sink stalled, clock held) and
       the four-state reset simulation (own check ``reset_x`` with its bad
       case).
   * - 18
     - At 3.9 uA/um2 and at best 0.8 ohm a square a rail on M8 and M9, the
       top's 2.0% needs one rail's bumps about 130 um apart or closer, before
       the vias and the M6 and M7 stacks; a common flip-chip pitch misses it.
     - serious
     - The integration manual derives the drop against the array pitch
       (Drop against the bump pitch): the kit's rules give a rail no less than
       1.2 ohm a square on M8 and M9, and at 130 um the block reads 4.1% on
       VDD. An 80 um array of copper pillars, the fine end of that bump
       class, is stated as the package's requirement (Package requirement,
       Bump class), and sign-off takes that array as the sources.
     - Sign-off ir of the top with the bump array as sources: 1.004% / 1.163%
       (closure), 1.011% / 1.194% (kit update and interrupt ECO); the sum
       with the partition's drop, own checks ``ir_sum_signoff``,
       ``ir_sum_signoff_kit`` and ``ir_sum_signoff_irq``.
   * - 19
     - ``fakeregfile_32x46`` obstructs M4 over most of its width and its
       supply pins are M4 stripes, so an M4 strap over it is a short and may
       be trimmed.
     - minor
     - The partition's grid has no M4 over the register files: its M5 straps
       there are widened to 0.216 um and land on the pin stripes through
       one-row V4 vias at the cuts that the grid generator draws.
     - Sign-off grid, drc, lvs and ir of ``corr_slice`` and
       ``corr_slice_eco`` (0.786% / 0.658%); run record Partition power
       grid over the register files.

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - With period 0 dropped, period 1 added to the previous dwell's sums. With
       the last period dropped, readout never started and the next dwell
       waited for ever.
     - serious
     - The first accepted period overwrites the map. The dwell ends at index
       ``N - 1``, accepted or dropped. A dwell with no accepted period sends
       zeros.
     - ``test=markers`` (first and last period dropped) and the
       ``dropped_only`` case.
   * - S2
     - A period whose next marker is late can only be known as late when the
       next chip arrives, after processing has begun.
     - serious
     - A period is accepted at its 1,024th chip. Later chips until the next
       marker are discarded and counted, and only short periods or periods
       with no buffer are dropped.
     - ``test=markers`` (late marker).
   * - S3
     - After a short period the writer alternated to the buffer still being
       processed, mixing data and colliding on its single port, and a dropped
       period never released its buffer.
     - serious
     - The top chooses the write buffer and sends ``chip_buffer`` with the
       chips. A dropped period's buffer is released at once.
     - ``test=markers`` (early marker while a period is processed).
   * - S4
     - At 6 lanes a three-slot lap needs 16 chips every 3 cycles and the
       buffer gives 12, so the pass takes 768 cycles and misses the 6-lane
       period limit.
     - serious
     - The 6-lane schedule uses two laps of 36 and 28 bins, 704 cycles a pass
       and 512 words. It is specified and modelled. The RTL builds 4 lanes.
     - Model check that both schedules give the same sums.
   * - S5
     - Scan capture with ``test_mode`` high and ``scan_en`` low times no
       functional path, so a ``reg_clk`` to ``core_clk`` path repaired to a few
       ps of hold in ``func`` can fail in capture.
     - serious
     - The ``shift`` constraints set ``test_mode`` high and leave ``scan_en``
       free, so functional and scan paths are timed with the test clocks.
     - Sign-off timing in mode ``shift``: the partition passes setup and hold
       at SS, TT and FF in both modes; the top is open.
   * - S6
     - Software that programs the next dwell while the current one runs
       changed the running dwell's code and rates.
     - serious
     - The dwell settings are locked from the start command to the last pass,
       and writes to them are refused with SLVERR.
     - ``test=registers`` (locked writes refused during a dwell).

Closure findings
----------------

The first routed top and its sign-off raised the cases below. Each row names
the run that covers it; a row whose coverage is open says so.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - One core reset synchronizer served the divider in the west strip and
       ``res_valid`` in the east strip. Placed by its east loads, its release
       crossed the die to the divider, 357.7 ps over the period at SS, and the
       bus synchronizer at the east end fed the first stage's clock gate.
     - serious
     - Each region with a handshake output or a bus stage has its own
       synchronizer from the raw reset, placed with its loads. Only the
       release is carried further: the readout's through one flop that loads
       the core count, the bus stages' by their valid flops.
     - ``test=resets`` (minimum length, mid-transfer with the sink stalled,
       clock held), ``test=bus`` (every stage full, clock held; first word at
       bus edge 5), the four-state reset simulation, crossings. Timing: the
       routed top of this pass (run record Top closure, second pass).
   * - C2
     - The top's scan flops came ahead of partition 0 in each core chain, so
       with ``scan_en`` low partition 0's scan inputs were not those of the
       RTL and equivalence failed.
     - moderate
     - The chains enter partition 0 from their ports and take the top's flops
       after partition 7.
     - Sign-off equiv and rtl, and the scan shift check, on the routed top of
       this pass.
   * - C3
     - The flat timing check left about half the nets of every copy without
       parasitics (SPEF names with slashes against sta's divider), so it read
       up to 270 ps away from the levels.
     - serious
     - The check rewrites each SPEF with ``/`` as divider and escaped names,
       and fails on any loaded net without parasitics. The partition's views
       now leave ``scan_en`` free, so the top's shift mode times it.
     - Run record Flat timing against the levels: the flat figures equal the
       top's own in func and in shift hold; shift setup still differs.
   * - C4
     - The global router halves the layer above a block's highest obstruction
       over the whole block, so it counted 3 of 8 free M6 tracks over the
       partitions and the spine overflowed by 0 to 1,177 from run to run.
     - serious
     - The partitions are routed as core cells, whose obstruction still
       blocks M1 to M5; overflow now stops the step.
     - Run record Top global route: 0 overflow after one iteration on the
       same database, and on the run of this pass.
   * - C5
     - Sign-off's IR check loads a hardened partition as one instance at its
       centre, so the partition's own strap drop reads as the top's (11.52%).
     - moderate
     - The top's sources are the SoC's bumps (80 um array, 40 um pads), the
       M8 and M9 mesh is 2.0 um at 6.0 um, and the partition's abstract has
       its supply pins at the landing points alone, so that sign-off loads
       each partition where its current enters the top's grid. The
       project's own check ``top_ir`` feeds the same landings as a second
       analysis.
     - Run record Top supply mesh and bumps (Supply pins at the landings):
       sign-off's ir passes at 1.00% and 1.16% on the top built again with
       that abstract; ``landing_pins`` checks every built abstract.

Third round: the interrupt ECO
------------------------------

The plan of the interrupt ECO of release 1.3 (configuration
``efate_corr_irq``) was reviewed before that work began, and the four cases
below were corrected in the plan. Each row names the bench run or the check
that covers it. Their verdicts are in the project's README.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 20
     - ``irq`` held high through reset: its flop has no asynchronous reset,
       so with ``rst_n`` low and ``reg_clk`` stopped it keeps 1, and at
       power-up it is unknown.
     - serious
     - ``irq`` is its register ANDed with the register domain's
       asynchronously asserted reset.
     - ``test=interrupt`` (``rst_n`` asserted with ``irq`` high and the
       clock stopped, ``irq`` low at once), and the four-state reset
       simulation with the own check ``reset_x_irq`` (``irq`` known).
   * - 21
     - A patch of whole fan-in cones would rebuild the read multiplexer,
       about 200 cells for bits 2:0 and the responses, and leave the placed
       multiplexer dead or remove it against the frozen placement.
     - serious
     - The netlist patch keeps the placed read multiplexer and decode. The
       new terms are ORed into or mask the register file's outputs
       ``read_data[2:0]``, ``read_response`` and ``write_response``, which
       feed only the D pins of the response and skid registers.
     - Sign-off equiv of ``efate_corr_irq`` against the synthesis of the
       patched RTL, the own check ``irq_share`` (changed share), and
       sign-off's frozen check of the placement.
   * - 22
     - ``ERROR`` set while ``ERRORS`` reads 0, when a write of 1 to
       ``SHORT`` meets a short event in the same cycle.
     - minor
     - ``ERROR`` is set only by an error event whose ``ERRORS`` bit is not
       cleared in the same cycle. The case is a row of the table of requests
       that meet (Efate-CORR interface, Requests that meet on one address or
       resource).
     - ``test=interrupt`` (an error event meeting an ``ERRORS`` clear,
       ``IRQ_STATUS`` and ``ERRORS`` read back).
   * - 23
     - The released constraints leave ``irq`` unconstrained, since their
       port budgets select the outputs by the prefix ``axi_``.
     - minor
     - ``eco/efate_corr_irq.sdc`` sets the AXI4-Lite output budget on
       ``irq`` in both modes and is read after the released constraints.
     - Sign-off constrained, clocks and sdc of ``efate_corr_irq``.
