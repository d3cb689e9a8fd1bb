Interrupt ECO on the kit-update top
===================================

The interrupt (Efate-CORR interface, Interrupt) was added to the kit-update
top's final database (``kit/6_final.odb``, from the run recorded in
make_signoff_fresh.rst, Third run) by ``make irq-eco``, eight threads, with
the partition's ECO views, and signed off with ``signoff/efate_corr_irq.toml``.
The patched RTL's synthesis, with the closure's settings and the updated
kit's don't-use list, took 31 s and is the reference of equiv.

New logic
---------

``eco/irq_terms.v`` maps to 63 cells (9 flops, 54 gates) on its own. The
patch adds them, a port buffer and the port, and moves 36 pins of released
cells to six new nets: the sinks of ``read_data[2:0]``, ``read_response[0]``
and ``write_response[1:0]``, which feed only the slave's response and skid
registers, now read those bits through the new terms. The placed read
multiplexer and decode are untouched.

Taps
----

The first patch tied the new pins to the released nets by name, and placed
each new cell at the mean of its neighbours, over 27 x 68 um of the west
strip. The session's timing at SS, on the start's extraction with the
changed nets estimated, read::

    irq func slow max: worst of the whole top -4.463429 at register_file/delay_start[195]$_DFFE_PP_/D

against +6.571 ps on the start alone. The path is the register domain's
synchronous reset, ``register_reset_n``, whose trunk had taken a new pin
and was estimated again from placement. Each new pin now reads the
buffered copy of its net that costs the least: its driver's distance plus
a micron for each gate sink and ten for each flop sink, since a net with a
new pin is routed again whole. 14 pins moved to copies, and the worst
setup of the top read +6.57 ps again, at the map readout.

Hold
----

In ``shift`` the register domain takes ``core_clk`` through its mux, and
``readout_previous`` takes the sequencer's READOUT bit straight from the
core tree::

    irq shift fast min: worst of the whole top -30.651482 at register_file/readout_previous$_SDFF_PN0_/D

``irq_hold.tcl`` puts ``BUFx2_ASAP7_75t_R`` buffers ahead of each new
endpoint under 10 ps at FF, one at a time: three at ``readout_previous``,
two at ``irq_status[0]``. Released endpoints under the floor are listed
and left; the worst of them read +9.56 ps, as in the start.

Route
-----

Each route of the changed nets takes about 25 minutes on the whole die
(two full iterations at eight threads) before the markers shrink to the
new wires.

.. list-table::
   :header-rows: 1

   * - run
     - placement and nets
     - markers after iterations 0 and 1
     - result
   * - 1
     - cells at their neighbours' means, fill removed within 1.5 um of each
       (1,498), enable from the next flop's SE net (57 pins)
     - 610, 79
     - DRT-1231 at ``fill_state[0]/D`` at iteration 2, then at
       ``fill_state[3]/D``; stopped
   * - 2
     - the cells in one 7 um box about their mean (183 fill cells removed),
       a site of padding on each side
     - 437, 75
     - DRT-1231 at ``fill_state[0]/D``; stopped
   * - 3
     - as 2, fill removed from the whole die before the route
     - 438
     - DRT-1231 at ``fill_state[0]/D``; stopped
   * - 4
     - as 3, enable from the copy of least cost (9 pins, buffers and the
       new flops)
     - 538
     - DRT-1231 at ``fill_state[0]/D``; the route released its five nets
       and ran again: 579, 127, then DRT-1231 at ``fill_state[3]/D``;
       stopped
   * - 5
     - as 4, and the small signal nets (ten pins at most) of the 57
       released flops within 2 um of the new logic routed again as well
       (246 nets in all)
     - 510, 61
     - 52 after iteration 2, none after iteration 3; routed with no
       marker

The fill_state flops stand in a column just east of the new logic's box.
Their D nets were not changed, but the route ripped them up beside the new
wires at iteration 2 and then found no access point for their pins; routed
again from the start, as in run 5, they raise no error. Run 5's route,
final report and GDS took 28 minutes. The sign-off command's notes on
closing (asap7, at 20,000 cells and more) describe the same behavior of an
ECO's detailed route on a routed block, DRT-1231 on nets that were not
touched, and the same remedy; why the router loses those pins' access
points was not found here.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - kit-update top (efate_corr_eco_fresh3)
     - interrupt ECO (first sign-off run)
   * - setup at SS, func
     - +6.571 ps
     - +6.542 ps
   * - hold at FF, func
     - +3.328 ps
     - +3.533 ps
   * - hold at FF, shift
     - +4.119 ps
     - +4.234 ps
   * - bus port skew at SS
     - 35.03 ps
     - 35.257 ps
   * - clock-pin slew at TT
     - 41.392 ps
     - 41.392 ps
   * - placed cells
     - 39,127
     - 39,196 (69 added, none removed, resized or moved)
   * - nets routed again (frozen's count)
     - 40
     - 239
   * - power at TT
     - 411.58 mW
     - 411.59 mW

The first sign-off run passed 29 checks, equiv and rtl among them, and
failed two::

    fail pins: 1 changes: irq (added)
    fail pin_order: 2 changes: axi_rdata[0] (was left edge after axi_arready, is left edge after irq), irq (added)
    error run: runs/signoff.csv has no row for efate_corr_irq: run once with --record, and commit it

Both pin items are the new port, so ``irq`` and ``axi_rdata[0]`` stand
under the frozen table's ``except`` with that reason; placement and
outline passed as they were. The run with ``--record`` at 88bc119 wrote
the configuration's row of ``runs/signoff.csv`` and gave SIGNOFF PASS, 30
passed, with every figure of the first run
(signoff/efate_corr_irq_record.txt). Its drc took 32 minutes of its
35-minute run at six cores.

The own checks of the group ``irq`` passed, 13 with their bad inputs, and
the scan shift through all six chains (5,737 top flops, 8,527 to 8,536
flops in each core chain) ran on the ECO's database before the sign-off
run (signoff/own_checks_irq.txt). The hand-off folder of the build
(``make handoff-irq``) was written and read back in 3 min 45 s.

``signoff run --release`` on the same layout at d7227f3 gave SIGNOFF PASS,
31 passed, record among them (signoff/efate_corr_irq_release.txt).

Not run: ``make signoff`` from an empty build folder with the interrupt
ECO, and ``signoff run --release`` of the four released configurations on
such a run's layouts.
