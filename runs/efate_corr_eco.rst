Top post-route repair
=====================

The stage ``efate_corr-eco`` repairs the routed top with its extracted
parasitics. It extracts ``5_3_fillcell.odb`` once with the kit's rules and
then runs sessions of one corner each. The first repairs slew,
capacitance and setup at SS with the mission constraints. The second
repairs slew and capacitance at FF with a slew margin of 10% (since
a5a65b7), then hold at FF in the mission mode; the third repairs hold at FF
in the shift mode, each with its own constraints. A last session at SS
repairs setup again and keeps the hold buffers. The changed nets are routed
again, and ``5_4_eco.odb`` replaces ``5_route.odb`` for the final step.
The run below predates the repair at FF.

Each session reads the SPEF without the nets that earlier sessions changed,
and estimates those nets from placement. Every session writes the list of
all nets changed since the extraction, which the next session estimates and
the route step routes again.

The run below is the variant ``eco2`` on copies of the base run of a09718c
(``5_3_fillcell.odb``, equal to its ``5_route.odb``), made in a work folder
of its own by ``make efate_corr-eco efate_corr-eco-report
EFATE_CORR_VARIANT=eco2 EFATE_CORR_ARGS=NUM_CORES=4``, so with 4 threads.

Parasitics between sessions
---------------------------

The earlier trial's hold session reported -3.2 ps at FF, and a fresh
session on its database read -60.5 ps. Both readings came from the same
parasitics step. ``read_spef`` replaces every parasitic network, the
placement estimate made before it included. The nets that the setup
session had changed, which are left out of the SPEF, then carried their
pin loads alone. The resizer estimates such nets again when it starts, so
the repair itself worked on the intended view, and only the sessions that
did not repair were wrong.

The worst endpoint of the fresh session shows it. ``cube_bus/_0632_`` runs
104 um from ``cube_bus/second_data[520]`` to its inverter, and the setup
session changed it::

      Cap    Slew   Delay    Time   Description
     1.07   13.35   29.65  379.84 ^ cube_bus/second_data[520]$_DFF_P_/QN   SPEF alone
    19.19  113.56   64.71  416.08 ^ cube_bus/second_data[520]$_DFF_P_/QN   changed nets estimated

On the trial's ``5_4_2_eco_hold.odb`` at FF in the mission mode, the
fresh session read -60.5 ps and 684 endpoints with the SPEF alone, and
-3.2 ps and 3 endpoints once the 8,170 listed nets were estimated, as the
hold session had reported. Every session now estimates the listed nets after
``read_spef`` and times them again (``FLW-0996`` gives the count).

The other suspects do not apply. The flow constraints and the mission
constraints share one file of port budgets, so the budgets of ``cube_out_*``
and the scan ports are equal in both. Every session propagates the clocks,
and the SPEF that OpenROAD writes with the divider ``/`` matched every net of
the database it was written from.

The flow constraints still differed in one way that matters. They leave
``scan_en`` free at the mission clocks, so the hold session repaired shift
paths at 909 ps and left the shift mode's own clocks unjudged. The hold
sessions now read ``efate_corr_func.sdc`` and ``efate_corr_shift.sdc``.

Hold in the two modes
---------------------

The setup margin of the mission-mode hold session is measured rather than
set. The setup session lists the 295 endpoints within 100 ps of the setup
limit at SS, and the hold session takes the largest step of setup slack from
FF to SS over them, 347.3 ps. The shift-mode session has no margin, since its
own setup at 5 ns is wide open, and the last SS session judges its buffers.

.. list-table::
   :header-rows: 1

   * - session
     - start
     - end
     - cells
   * - ``5_4_1_eco_setup``, SS, mission
     - setup -357.7 ps, 58 endpoints
     - setup -46.5 ps, TNS -75.1 ps
     - 258 buffers on 658 nets by repair_design, 14 buffers and 37 cells
       resized by repair_timing
   * - ``5_4_2_eco_hold``, FF, mission
     - hold -49.9 ps, TNS -24,023 ps, 799 endpoints
     - hold -12.5 ps, TNS -17.2 ps
     - 3,689 hold buffers
   * - ``5_4_3_eco_hold_shift``, FF, shift
     - hold -64.9 ps, 376 endpoints
     - hold +5.1 ps
     - 579 hold buffers
   * - ``5_4_4_eco_setup``, SS, mission
     - setup -165.8 ps, TNS -9,651 ps, 132 endpoints
     - setup -25.0 ps, TNS -45.9 ps, 3 endpoints
     - 13 buffers, 156 cells resized (124 to a faster Vt), 4 cloned

The shift session closed hold in both modes at FF, but it took 120 ps of
setup from the mission mode at SS on 132 endpoints, such as
``sequencer/chip_data_q[*]/D`` from the ``chip_data[*]`` inputs and
``sequencer/parameters/delay_step[0]/SI`` from ``scan_in[0]``. The last SS
session gave it back, and the shift mode's hold on those inputs fell again
to -53.9 ps on 36 endpoints.

The two modes ask for different delays on the same input paths. At FF the
path from ``chip_data[13]`` to ``sequencer/chip_data_q[13]`` arrives at
528.6 ps in the mission mode and at 476.2 ps in the shift mode, against the
same required time of 530.1 ps. The input delay counts from the mean
arrival of ``core_clk`` at its registers, and in the shift mode that clock
also reaches the register domain through the clock mux, whose registers
see it about 160 ps earlier than the core's. The shift mode's reference is
``register_file/delay_rate[116]/CLK`` at 353.5 ps. With the shift mode's
hold met, the mission missed setup at SS by 127 to 166 ps on these
endpoints, and with its setup repaired the shift mode misses hold by up to
54 ps. The budget or the register domain's latency in the shift mode has to
change.

Slew of the long hops
---------------------

After the setup session 584 pins on 385 nets stay over the 320 ps limit at
SS, and the hold sessions add none. 326 of the nets are two-pin hops of
about 107 um that the placement repair put one partition pitch apart, from a
strip or channel to the next, 177 of them in the bus. 50 are the broadcast
nets to the eight partitions (329 um between pins, one pin over each). No
``RSZ-0075`` appears in any log of the stage.

``repair_design`` leaves the hops as they are. It judges a hop from a
Steiner estimate of a straight wire, on which a BUFx3 drives 114 um within
the limit, and no buffer can stand over a partition. Routed, the hops go
around the partitions on M2 and M3. ``cube_bus/net11987`` (``place11990`` in
the west strip to ``place11989`` in the first channel, 114 um apart) runs
down the strip, along the die's bottom edge below ``partition[0]`` and up
the channel, about 290 um by its guide::

    Net cube_bus/net11987
     Wire capacitance: 58.40-58.40
     Driver pins  cube_bus/place11990/Y output (BUFx3_ASAP7_75t_L) (30, 95)
     Load pins    cube_bus/place11989/A input (BUFx3_ASAP7_75t_L) (144, 95)
    cube_bus/place11989/A                 320.00  927.22 -607.22 (VIOLATED)

Its extracted wire has 9.7 kOhm and 58.4 fF, against about 3.7 kOhm and 20
fF for the straight wire. Even an ideal driver would leave about 0.5 ns of
slew at the far end, so sizing can't close it. The fix lies in the global
route of the top, which has to keep these hops on M6 and M7 over the
partitions (a layer range or a rule for the nets that cross a partition),
or in a repair on the global route's parasitics, which see the detour. The
stage doesn't repair them.

Route
-----

The route step takes the wires off the 9,160 listed nets and routes them
globally. The other nets keep their wires, and the global router leaves them
as they are. Detailed routing then works over the whole die and ends clean,
with no antenna violation and no ``DRT-1231``, so the retry never ran. The
step took 1 h 14 min at 4 threads, with a peak of 19.8 GiB.

.. list-table::
   :header-rows: 1

   * - pass
     - time
     - violations after it
   * - global route, 30 extra iterations
     - 3 min 29 s
     - 3 overflows (M2 and M4)
   * - detailed route, pass 0
     - 30 min 8 s (peak 19.5 GiB)
     - 19,295
   * - passes 1 to 5
     - 38 min
     - 716, 600, 13, 2, 0

The routed result loses much of what the sessions gained on their
estimates. Every session estimates a changed net as a straight wire, and
the new hops across a partition route around it like the old ones. The
reset's path to the register clock's divider shows it. Its buffer
``rebuffer16476`` in the channel east of ``partition[2]`` drives
``rebuffer16475`` in the channel west of it, 106 um away, over 47.7 fF of
wire::

    Fanout   Cap    Slew   Delay    Time   Description
     1     47.70   28.65  137.02 1044.58 v rebuffer16476/Y (BUFx12f_ASAP7_75t_SL)
     1     12.69   34.63  192.44 1237.02 v rebuffer16475/Y (BUFx12f_ASAP7_75t_SL)
     1      0.59   33.94  250.33 1523.81 v clock_reset/reg_clock_divider/_3_/Y (AND2x4_ASAP7_75t_SL)
                                -351.67   slack (VIOLATED)

At SS the slew misses rose from 584 pins to 906, 80 of them at the inputs of
hold buffers. At FF the mission's hold fell from -1.6 to -25.6 ps on 260
endpoints, on the bus stages (``cube_bus/cube_out_data[175]``, no hold
buffer on its path), and the shift mode's from -53.9 to -60.0 ps. The cause
of the bus stages' loss is not traced.

Before and after
----------------

One-corner sessions with the mission (func) and shift constraints.
``5_3_fillcell.odb`` and ``5_4_eco.odb`` are extracted with the kit's rules
(``efate_corr-eco-report``). ``5_4_4_eco_setup.odb`` is unrouted, so its
changed nets are estimated from placement and the others carry the
extraction of ``5_3_fillcell.odb``.

.. list-table::
   :header-rows: 1

   * - database
     - setup at SS
     - hold at SS
     - hold at FF, func
     - hold at FF, shift
     - TT
     - slew at SS
   * - ``5_3_fillcell.odb``, extracted
     - -357.7 ps, TNS -6,949 ps, 58 endpoints
     - func -25.7 ps (140 endpoints), shift -25.7 ps (150)
     - -49.9 ps, TNS -22,981 ps, 666 endpoints
     - -64.9 ps, TNS -27,985 ps, 790 endpoints
     - setup -165.3 ps (12 endpoints), hold func -37.7 ps (501), shift
       -37.7 ps (614)
     - 1,028 pins, 1 over capacitance
   * - ``5_4_4_eco_setup.odb``, unrouted
     - -25.0 ps, TNS -45.9 ps, 3 endpoints
     - func +22.9 ps, shift +11.5 ps
     - -1.6 ps, TNS -2.3 ps, 2 endpoints
     - -53.9 ps, TNS -886 ps, 36 endpoints
     - setup +161.6 ps, hold func +13.0 ps, shift -26.9 ps (8 endpoints)
     - 584 pins
   * - ``5_4_eco.odb``, extracted
     - -351.7 ps, TNS -5,732 ps, 41 endpoints
     - func +16.6 ps, shift -2.2 ps (1 endpoint)
     - -25.6 ps, TNS -3,155 ps, 260 endpoints
     - -60.0 ps, TNS -4,138 ps, 301 endpoints
     - setup -160.1 ps (2 endpoints), hold func -5.3 ps (5), shift -33.9 ps
       (17)
     - 906 pins, 0 over capacitance

Before the route, the three setup endpoints at SS are
``cube_bus/stage[0].data_gate/gate/ENA`` (-25.0 ps) and the register
clock's divider and ``reg_clock_high`` (-10.5 ps), and the hold endpoints
in the shift mode and at FF in the mission mode are the ``chip_data`` inputs
above. Routed, the divider and ``reg_clock_high`` read -351.7 ps,
``map_readout/outstanding[1]`` -170.9 ps and the bus's data gate -140.9 ps
at SS.

What failed or went unchecked
-----------------------------

- The stage does not close the top. Routed and extracted, ``5_4_eco.odb``
  misses setup at SS by 351.7 ps and hold at FF by 25.6 ps (mission) and
  60.0 ps (shift), with 906 pins over the slew limit. The sessions' estimate
  of a changed net as a straight wire is the weak point, and a repair round
  on the routed result, or on global-route parasitics, was not tried.
- The route ran with an earlier form of ``top_eco_route.tcl``, whose retry
  after ``DRT-1231`` did not route the released nets globally again and
  whose check of unrouted nets stood in the script rather than in
  ``top_eco_check_routed``. The retry was not needed, and its present form
  has not run.
- The shift mode's hold on the ``chip_data`` inputs (-53.9 ps at FF, 36
  endpoints) and the mission's setup at SS on the same paths can't both be
  met by the repair. The stage leaves the shift mode short, since the last
  session repairs the mission's setup.
- The slew misses on the detoured hops and the broadcast nets are not
  repaired.
- Before the route, the mission's hold at FF ended 1.6 ps short on two
  ``chip_data`` inputs, after the last setup session sped them up. No
  session repairs at TT.
- The SPEF copies keep coupling entries of nets that a session removed
  (``STA-1650``, 217 lines a session). Those couplings are lost.
- The margin of 347.3 ps rests on the endpoints within 100 ps of the SS
  limit. Only the SS session after it checks its effect.
- The route step loads no constraints, so the global router finds no clock
  net and would route a changed clock net as a signal, from M2 up. The
  sessions keep every clock net unchanged.
- ``top_eco_check_routed`` was seen to fail on the unrouted
  ``5_4_4_eco_setup.odb`` (4,554 nets without wires) and to pass on
  ``5_3_fillcell.odb``. It has no case in the project's tests yet.
- The repair sessions ran a second time in a variant of their own
  (``eco3``) and wrote the same lists and SPEFs, in 4 min 2 s and 1.8 GiB.

Slew at the fast corner
-----------------------

A ``make signoff`` of 4402a34 failed the closure top's electrical check at
FF in both modes, with SS and TT within the limit: 12 pins over 0.32 ns,
worst ``code_generator/_3182_/A`` at 0.3252 ns and ``_3248_/A`` at
0.3251 ns. Both are the A pins of ``NAND2x1`` cells of the code
generator's 64:1 block select, whose B pins take code bits (``code[878]``,
``code[842]``) from the register file. After placement (run30, 4402a34, placement
parasitics) the two pins share the repaired net ``net12746`` and read
164.8 ps at FF against 175.6 ps at SS.

Every ``repair_design`` of the top ran in a session of the slow corner.
The fast corner's pin capacitances are 17 to 19% above the slow corner's
(``INVx2`` A 1.320 against 1.109 fF, ``NAND2x1`` A 1.079 against 0.925,
``DFFHQNx1`` D 0.621 against 0.525), while its drive is about twice as
strong, so where a net's slew is mostly its wire's the far pins read more
at FF than at SS. run27's closure top already read its worst slew at FF
above TT (``register_file/_24011_/D``, 0.2977 against 0.2924 ns), and its
kit-update top 0.308 ns at FF.

The mission-mode hold session at FF first runs ``repair_design
-slew_margin 10`` with ``scan_en`` free, as the SS session does; the
margin covers the step from the session's parasitics to the routed
result's. In run32 (``make signoff`` from an empty build folder at
2d5bfad) that repair found the two nets over 288 ps and changed nothing:
its report gives 2 nets repaired with 0 buffers and 0 resized cells, and
the session's log ``eco: 0 buffers for slew and capacitance, 1330 hold
buffers``. Read by hand on that session's input (``5_4_1_eco_setup``,
its extraction with the 4 changed nets estimated, FF, func), 14 pins are
over 0.32 ns: 13 loads of ``code_generator/net12746`` (84 loads, worst
``_3182_/A`` at 0.3259 ns) and one of ``sequencer/parameters/net12534``
(87 loads, 0.3201 ns), each net driven by a ``BUFx10`` placement buffer.
The likely cause, not confirmed in the resizer's code: ``repair_design``
finds the violation on the extracted wires but buffers by its own
estimate of the wire, which stays within the limit.

The session now splits each net whose loads still read over 288 ps
after that repair: those loads go behind one new buffer of the driver's cell at
their centre (``top_eco_split_slew``, ``FLW-0916``). Run by hand on the
same input, with the new nets estimated from placement and the rest
extracted, it put 43 loads of ``net12746`` and 40 of ``net12534`` behind
a ``BUFx10`` each, at their centres after legalization, and the worst
slew at FF fell to 287.8 ps (``register_file/_22612_/C``), with no pin
over the limit. That split has not yet run in the stage, through the
route or in a sign-off; run32 went on with the flow of 2d5bfad, without
it.
