Efate-CORR integration
======================

Efate-CORR is one hardened block of the radar SoC, 467.5 by 393.4 um, with
eight partitions in two rows of four and the top's own logic in the strips,
the spine and the channels (Efate-CORR specification, Physical plan).

Outline and pins
----------------

The block's outline is 467.478 by 393.390 um, with its origin at the
south-west corner and its rows 1.08 um inside its edges. It follows from
the partition's outline of 96.336 by 190.62 um and changes only when that
does.

Partitions 0 to 3 stand unrotated in the bottom row at x = 41.280, 147.552,
253.824 and 360.096 um and y = 1.080 um, and partitions 4 to 7 stand above
them, mirrored about the x axis, at y = 201.690 um. The spine between the
rows is 9.99 um high, the three channels between the columns are 9.936 um
wide, and the west and east strips span x = 1.080 to 41.280 um and 456.432
to 466.398 um.

The signal pins lie on the west and the east edge. Each bit of the 576-bit
pass-through bus takes one M6 track over one of the partition rows, clear of
the M6 straps and of the 10 um on either side of the spine. Its input pin is
on the west edge and its output pin on the east edge at the same height, and
the bit crosses the block in a straight line. The other pins lie in bands
about the spine's centre line at y = 196.695 um. The pin placer chooses their
places within each band, and the final DEF gives them. The ports and their
functions are listed in the interface manual (Efate-CORR interface, Ports of
the top).

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - position
   * - ``core_clk``
     - west
     - M4
     - on the spine's centre line, 0.4 by 0.024 um
   * - ``cube_in_data``, ``cube_out_data``
     - west, east
     - M6
     - y = 4.944 to 390.288 um, each bit at one height on both edges, 0.4
       by 0.032 um
   * - ``res_valid``, ``res_ready``, ``res_data``, ``res_last``,
       ``scan_out``, ``cube_out_valid``
     - east
     - M4
     - y = 166.695 to 226.695 um
   * - the other signal ports
     - west
     - M4
     - y = 136.695 to 256.695 um
   * - ``irq``, interrupt ECO build
     - west
     - M4
     - among the AXI4-Lite pins, on a free track beside the ``axi_rdata``
       pins, with their shape
   * - ``VDD``, ``VSS``
     - top face
     - M9
     - the M9 straps of the supply mesh, on which the bumps land

The block occupies M1 to M9 over its whole outline. The partitions route their
signals on M2 to M5 and end their grid in M5 straps, and a partition's
abstract blocks M1 to M5. The abstract's supply pins are those straps only
where the top's M6 landing straps cross them: one box 0.288 um tall at each
landing point (460 on VDD, 437 on VSS), so that the top lands on the
partition where the partition's own drop analysis is fed, and a level above
sees the partition's current enter there. The top routes its signals
on M2 to M7, and over the partitions on M6 and M7 alone (the bus on M6, with
M7 for jogs). The top's rows have rails on M1 and M2 and supply straps on M5.
M6 and M7 carry supply straps as well as signals, and M8 and M9 carry only the
supply mesh and its pins.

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

Clocks
------

``core_clk`` and ``bus_clk`` enter on the west edge, and ``reg_clk`` is made
inside the block. ``core_clk`` runs along the spine to the die centre and
then in an H-tree to four taps on the spine, each of which feeds the two
partitions above and below it. ``reg_clk`` is built in the west strip, and
``bus_clk`` has its own tree across the west strip, the middle channel and
the east strip (Efate-CORR specification, Clock distribution).

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period in ``func``, in ``shift`` (ps)
     - domain
   * - ``core_clk``
     - input port
     - 909 (1.1 GHz), 5,000
     - partitions and most of the top
   * - ``reg_clk``
     - ``core_clk`` divided by 2, defined at the output of the test clock mux
     - 1,818, and ``core_clk`` in its place in ``shift``
     - AXI4-Lite slave and register file
   * - ``bus_clk``
     - input port
     - 1,000, 5,000
     - pass-through bus

``bus_clk`` needs no phase relation to ``core_clk``, since the bus exchanges
nothing with the other two domains. ``reg_clk`` rises with every second
rising edge of ``core_clk`` and stops while ``rst_n`` is low. The block has
no ``reg_clk`` port, so an AXI4-Lite master clocked by ``core_clk`` finds
each rising edge of ``reg_clk`` at the core edge after a cycle with
``axi_phase`` low.

.. list-table:: What the constraints assume of the SoC
   :header-rows: 1

   * - item
     - value
   * - clock uncertainty
     - 30 ps for setup and 8 ps for hold, on each clock in both modes
   * - on-chip variation
     - derates of 0.95 early and 1.05 late on cells and nets
   * - input drive
     - a ``BUFx4_ASAP7_75t_R`` at each input, the clock inputs included
   * - output load
     - 5 fF at each output
   * - source latency
     - none, each clock is timed from its port

The uncertainty has to cover the jitter of the SoC's clock sources. Since the
port budgets count from reference registers inside the block, the SoC
balances its side of each interface to the block's insertion delay from the
clock pin to those registers, which is read at each corner from the final
netlist and parasitics.

Resets
------

Both resets are active low, asserted asynchronously and released through
synchronizers of the clock that they serve. Either may be asserted alone.
``rst_n`` clears the dwell, the map readout, the register file and all
counters and leaves the bus untouched, and ``bus_rst_n`` clears only the bus
stages. The handshake outputs (``axi_awready``, ``axi_wready``,
``axi_arready``, ``axi_bvalid``, ``axi_rvalid``, ``res_valid`` and
``cube_out_valid``) fall with their reset even while the clock is stopped,
and a transfer under way when a reset asserts is lost.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum time low
     - assertion inside the block
   * - ``rst_n``
     - two ``core_clk`` periods
     - within 909 ps of the pin, with no hold check
   * - ``bus_rst_n``
     - two ``bus_clk`` periods
     - within 1,000 ps of the pin, with no hold check

The release needs the clock running. After ``rst_n`` rises, counting rising
``core_clk`` edges from the first one at which the west core synchronizer
samples it high:

* edge 2: the divider starts, and ``reg_clk`` rises at edges 3, 5, 7 and on;
* after edge 5: the register domain leaves reset;
* edge 6: the core domain and the map readout leave reset, and the
  partitions follow through the broadcast pipeline in step with its data;
* the cycle that ends at edge 7 is the first in which the block takes a chip
  or an AXI4-Lite transfer.

After ``bus_rst_n`` rises, counted in the same way on ``bus_clk``, the bus
takes data in the cycle that ends at edge 3, and ``cube_out_valid`` rises at
edge 5 at the earliest (Efate-CORR specification, Resets).

Port timing and modes
---------------------

Every port is registered directly behind its pin, except ``res_ready``,
``axi_bready`` and ``axi_rready``, which drive the hold enables of their
output registers (Efate-CORR interface, Ports of the top). Each budget is an
outside delay counted from a reference register of its clock. The
constraints pick that register when they are read on the layout with its
clock tree, as the top's register of that clock whose arrival lies nearest
the mean arrival over all the top's registers of the clock. An input budget
is the latest arrival at the pin after the reference edge, and an output
budget is the time that the SoC's path takes from the pin to its capturing
edge. With an early bound of 0 on all ports, an input must not change
before the reference edge, and an output does not change before it.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget (ps)
   * - ``chip_valid``, ``chip_first``, ``chip_data``
     - ``core_clk``
     - 410
   * - ``res_ready``, ``res_valid``, ``res_data``, ``res_last``, ``axi_phase``
     - ``core_clk``
     - 360
   * - the other ``axi_*`` ports, and ``irq`` in the interrupt ECO build
     - ``reg_clk``, and ``core_clk`` in ``shift``
     - 900
   * - ``cube_in_valid``, ``cube_in_data``, ``cube_out_valid``,
       ``cube_out_data``
     - ``bus_clk``
     - 400
   * - ``scan_in``, ``scan_out``, and ``scan_en`` in ``shift``
     - ``core_clk`` for chains 0 to 3, ``bus_clk`` for 4 and 5, both for
       ``scan_en``
     - 400

Sign-off times the block in two modes, each with its own constraints and
the same budgets.

.. list-table::
   :header-rows: 1

   * - setting
     - ``func``
     - ``shift``
   * - ``test_mode``
     - held at 0, which selects the divided clock
     - held at 1, which clocks the register domain by ``core_clk``
   * - ``scan_en``
     - held at 0
     - free, so that shift and capture are both timed at the test clocks

No path joins ``core_clk`` and ``bus_clk`` in ``func``. In ``shift`` only
``scan_en`` reaches both, and its hold is checked only against the clock of
the flop that it reaches, since the tester does not align the two test clock
trees. Setup keeps both references as its bound.

Test
----

``test_mode`` stays high through shift and capture, and ``scan_en`` is high
while the chains shift. The scan flops are ``SDFH`` cells, and each passes
its inverted output to the next one, which inverts the data at each flop of a
chain. The clock gates take their test enable from ``scan_en``. No chain mixes
``core_clk`` and ``bus_clk`` flops, and the register domain's flops, clocked
by ``core_clk`` in test, share the core chains.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - path from ``scan_in[k]`` to ``scan_out[k]``
     - flops
   * - 0 to 3
     - ``core_clk``
     - chain ``k`` of partitions 0 to 7 in slice order (941 flops each), then
       a quarter of the top's core and register flops (999, 999, 1,000 and
       999)
     - 8,527, 8,527, 8,528 and 8,527
   * - 4
     - ``bus_clk``
     - the bus flops south of the spine, stage by stage from west to east
     - 865
   * - 5
     - ``bus_clk``
     - the bus flops north of the spine, in the same order
     - 866

The twelve flops of the six reset synchronizers reset asynchronously, which
no scan flop on ASAP7 does, so they stay out of the chains, and no chain ends
on a synchronizer's first stage. The register clock divider's flop stays out as
well, since the clock mux bypasses its output in test.

Hand-off views
--------------

The partition is hardened first, and its views enter the top's flow. ``make
corr_slice-final-views`` writes them from the partition's closed layout,
with parasitics extracted by the kit's rules, in one session for each of SS,
TT and FF. With several corners loaded in one session, the fast view would
take the slow corner's clock-to-output and hide hold misses at the top.

.. list-table::
   :header-rows: 1

   * - partition view
     - content
   * - ``corr_slice_SS.lib``, ``corr_slice_TT.lib``, ``corr_slice_FF.lib``
     - timing models, each from its own session, with each input's setup and
       hold taken again from the derated paths, and a slew limit on each
       signal pin (``max_transition``): the partition's clock-path limit of
       90 ps on ``core_clk`` and the kit's 320 ps on every other input and
       output, which the top's repairs and its sign-off judge; the timing
       arcs into the partition are scalar, taken at the partition's own
       input slew
   * - ``corr_slice.lef``, ``corr_slice.v``, ``corr_slice.spef``
     - abstract with the signal pins on M5 at the north edge and the
       supply pins at the landing points, netlist with the scan chains, and
       parasitics
   * - ``corr_slice.sdc``
     - the views' constraints, with ``scan_en`` free and the clock port
       undriven, since the timing model would count a driver into every arc

The top is built by the targets ``efate_corr-synth`` to
``efate_corr-route``, then ``efate_corr-eco`` and ``efate_corr-final``, which
runs the flow's final step (``make signoff`` runs both levels in this order).
The top's views are the files of that step.

.. list-table::
   :header-rows: 1

   * - top view
     - content
   * - ``6_final.gds``
     - layout, with the partition's closed layout merged in. The memories
       are the kit's abstract macros, whose cells are empty
   * - ``6_final.v``
     - netlist, with the eight partitions as instances of ``corr_slice``
   * - ``6_final.def``, ``6_final.odb``
     - placed and routed design, with the outline, the pins and the grid
   * - ``6_final.spef``
     - parasitics of the top's own nets
   * - ``6_final.sdc``
     - the flow's constraints, with the reference registers written out and
       ``scan_en`` free at the mission clocks
   * - ``efate_corr_func.sdc``, ``efate_corr_shift.sdc``
     - the constraints of the two modes, as sign-off reads them

The mode constraints choose their reference registers with the SDC
procedures of the sign-off command and need it installed where they are
read. The final step's file names the registers that the flow chose after
the clock tree. A timing run of the block reads the top's netlist and
parasitics, and for the eight instances either the partition's netlist and
parasitics or its timing models.

``make efate_corr-views`` writes the block's own views for the SoC from the
final layout, in the same way as the partition's: one session a corner, the
mission mode's constraints, the clock ports undriven and each input's setup
and hold taken again from the derated paths.

.. list-table::
   :header-rows: 1

   * - block view
     - content
   * - ``efate_corr_SS.lib``, ``efate_corr_TT.lib``, ``efate_corr_FF.lib``
     - timing models of the mission mode, clocked by ``core_clk`` and
       ``bus_clk``
   * - ``efate_corr.lef``, ``efate_corr.v``, ``efate_corr.spef``
     - abstract with the outline, the signal pins and the M9 supply pins,
       netlist and parasitics of the top's own nets
   * - ``efate_corr.sdc``
     - the views' constraints as applied, with the reference registers
       written out

The block's timing models carry one arc for each output and edge, the late
path's delay without derates, like the partition's. The top's constraints
derate the partitions' early arcs by 0.907 for that reason, and an SoC that
times hold on the block's outputs needs the same allowance.

Hand-off folders
~~~~~~~~~~~~~~~~

``make handoff`` gathers the views of both levels for both builds, the
closure and the kit-update ECO, into ``build/handoff/LEVEL/BUILD``. Each
folder is written from that build's final layout, one session a corner, and
``make handoff-check`` reads it back against its manifest.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``LEVEL.gds``, ``LEVEL.v``
     - the final layout and netlist
   * - ``LEVEL.lef``
     - abstract
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - timing models, one session a corner
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - parasitics named for each corner, from the one set of extraction
       rules (the kit's for the closure, the updated ones for the ECO)
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - each mode's constraints as read on the extracted layout at SS, written
       out whole, with the reference registers named
   * - ``LEVEL_pins.csv``
     - each pin with its side, layer, position and order along its side
   * - ``manifest.txt``
     - each file's size and sha256, the database, its variant and the commit

Corners and estimates
~~~~~~~~~~~~~~~~~~~~~

The flow repairs at SS and FF, and sign-off times both modes at SS, TT and
FF, each corner in a session of its own, with the clock-pin slew, the power
and the IR drop at TT. The kit has one set of extraction rules, which serves
all three corners. The memories (``fakeram_256x64`` and
``fakeregfile_32x46``) have only a typical view, which is read at all three
corners with derates of 0.9 early and 1.1 late. Figures that rest on those
views are estimates. They cover the paths into and out of the memories, the
memories' power and IR drop, and the supply figures of this manual.

Kit update
----------

After the kit update (Efate-CORR specification, Kit update) both levels are
reworked by an ECO on their routed layouts, and their views are written
again from the reworked layouts.

What stays and what changes:

- The outline, the pins and their order, the macros and the supply wires of
  both levels are those of the closure; sign-off's ``frozen`` check and the
  project's ``kit_frozen`` checks compare them with the closed databases.
- No banned cell is left at either level. Apart from the replacements, the
  partition changes 81 instances (threshold-voltage twins and one hold
  buffer) and the top 82 (twins, four clock delay stages removed and one
  buffer), under 0.25% at each level.
- In the partition, the ``code_block[7]`` input runs on M5 from its pin to
  its buffer, in place of the closure's M3 in the west strip, and a buffer
  ahead of its pin flop keeps hold against the port's minimum input delay.
  The pin, its budget and its load are unchanged.
- The views of the ECO build are written from the reworked layouts with the
  updated extraction rules (``make handoff-eco``), and the top's ECO is
  timed with the partition's ECO views.

Interrupt
---------

From release 1.3 the interrupt ECO build (configuration ``efate_corr_irq``)
has a level interrupt output, ``irq``, and the registers ``IRQ_STATUS`` and
``IRQ_ENABLE`` (Efate-CORR interface, Interrupt). The port and the registers
exist only in that build. The builds of release 1.2 have no ``irq`` port and
answer DECERR at 0x028 and 0x02C.

``irq`` is an output on the west edge, on M4 among the AXI4-Lite pins, and
the final DEF of the ECO build gives its place. Its budget is the AXI4-Lite
outputs' 900 ps against ``reg_clk`` in ``func`` and ``core_clk`` in
``shift``, counted from the register domain's reference register as for the
other ports.

``irq`` is a register of the register domain ANDed with that domain's reset,
which ``rst_n`` asserts at once, even with ``reg_clk`` stopped, and two
``reg_clk`` edges release. It is low from power-up, with ``rst_n`` low, and
from every assertion of ``rst_n`` until an enabled event after the release. It
changes only after a ``reg_clk`` edge or when ``rst_n`` asserts, and never
glitches. ``bus_rst_n`` does not affect it. The block has no ``reg_clk`` port,
and the fall at the reset is timed to no clock, so the SoC must treat ``irq``
as asynchronous and synchronize it with two flops in the clock domain that
receives it.

.. list-table::
   :header-rows: 1

   * - register
     - address
     - use
   * - ``IRQ_ENABLE``
     - 0x02C
     - one enable per event: bit 0 ``MAP_SENT``, bit 1 ``ERROR``, bit 2
       ``FILL_DONE`` (0 after reset)
   * - ``IRQ_STATUS``
     - 0x028
     - the events that occurred, W1C

Software sets the enables of the events that it wants in ``IRQ_ENABLE``. The
service routine reads ``IRQ_STATUS``, writes the value read back to it and
then serves each event that was set. For ``ERROR`` it reads ``ERRORS`` and
clears the bits read in the same way. A write clears only the bits written as
1, so an event of another bit that arrives between the read and the write
stays set and raises ``irq`` again, and an event in the cycle of the write
wins over it. A repeated event of a bit that is being cleared is served with
the first, since the routine serves the events after its write. Both registers
take only byte 0 of a write, so the write must have ``axi_wstrb[0]`` set.
``irq`` falls one ``reg_clk`` cycle after ``axi_bvalid`` rises for the
clearing write, and the SoC's synchronizer adds its own delay, so the
interrupt controller must not sample ``irq`` again until that time has passed
after the routine's write is answered.

Software of release 1.2 that polls ``STATUS`` works unchanged on the ECO
build. ``IRQ_ENABLE`` is 0 after reset, so ``irq`` stays low, and every
other register behaves as in release 1.2. A read of ``IRQ_ENABLE`` tells the
builds apart: it answers OKAY in the ECO build and DECERR in those of
release 1.2.

The interrupt's new flops are scan flops of the register domain. The ECO
build stitches them into one core chain, ahead of the register-file flop
nearest to them, so that chain is longer by their number than the table in
Test gives, and the ECO build's netlist gives their order.

Known open items
----------------

These hold for release 1.2 and are listed in the project's README with the
runs that measured them.

- The top's static drop is signed off at 1.00% on VDD and 1.16% on VSS
  (1.01% and 1.19% in the ECO), 1.79% and 1.82% summed with the partition's
  share, against 3%. It rests on the memories' typical-only views, on the
  80 um bump array of the Package requirement, which the package has to
  provide, and on the top landing on the partition exactly at the
  abstract's supply pins.
- Hold at FF of the top's ECO is judged only by sign-off (+3.3 ps); the
  ECO's own sessions load the slow corner alone, since with both corners
  loaded the divided register clock mixes their latencies.
- The partition closes with 1.4 ps of setup and 2.5 ps of hold in the
  closure, and its ECO with 5.2 ps and 3.3 ps; the ECO's setup rests on
  useful skew at the register files' clock leaves, whose paths rest on the
  memories' typical-only views.
- Every figure that involves the memories (paths into and out of them,
  their power and the IR drop) is an estimate.
- The RTL builds LANES = 4; the 6-lane schedule is specified and modelled but
  not built.
