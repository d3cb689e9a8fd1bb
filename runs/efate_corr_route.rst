Top to GDS
==========

The run of commit 95c8ee0 with the final step of a09718c (variant ``v5`` of
the build folder, made the base for sign-off): the one west fence at
density 0.35, the readout's merge at the midpoint, the tree with the
register domain balanced at SS alone, setup at SS and hold at FF one corner
a session, global route that ends with what overflow it has, the stock
detailed route, fill and GDS with the partition's closed layout.

Clock tree step, one corner a session (placement parasitics):

    balance at SS: register domain +140.7 ps from the core registers, 8 delay buffers out, -4.5 ps
    setup pass at SS: -150.3 to -11.6 ps (119 endpoints)
    hold pass at FF over every path: -27.7 to +10.0 ps; 1,593 hold buffers in all

Global route: 30 extra iterations, 996 overflows left (M6 944, M4 52), in
gcells over the partitions beside the midpoint and the bus's middle stage.
Slack read at SS with placement parasitics on the routed database: setup
-11.6 ps (8 endpoints, the divider's reset input and ``res_data``), hold
-7.0 ps.

Detailed route, 8 threads, 35.6 minutes, 21.4 GB: violations after each
iteration 12,564, 1,240, 596, 32, 2, 2, 0.

Sign-off of the routed top (``runs/signoff/efate_corr_first.txt``): the
lock, design, bench, coverage, mutants, gatesim (synthesized and final
netlists), size, placement, macros, grid, routing, antenna, power,
parasitics, corners, sdc, constrained and lvs checks pass. The misses:

- slack: setup -357.7 ps at SS (77 endpoints), the core reset
  synchronizer in the east strip to the register-clock divider in the west
  strip; hold -25.7 ps at SS on the bus's first to second stage, and -49.9
  ps at FF (663 endpoints) from the register file's code to the code
  generator;
- electrical: 1,028 pins over the 320 ps slew limit at SS, worst 1.018 ns;
  the long nets of the reset and of the bus's first stage were routed on M2
  to M4 around the partitions, through the spine and the channels, and no
  repair with routed parasitics has run;
- clocks: port skew of the bus clock 162.4 ps at SS (the bus reset
  synchronizer at 766.7 ps against the mean 604.2), and in shift mode 390
  ps on core_clk (the divider's branch, which feeds ``reg_clock_high``);
- ir: 11.52% on VDD and 5.91% on VSS at partition 2, against 2%, with each
  partition counted at the 85.68 mW of an older partition run;
- equiv and rtl: partition 0's scan inputs differ from the synthesized
  netlist and the RTL, since the top's core chains now enter it after the
  top's own flops, which the stitching adds after placement;
- exceptions: the two hold exceptions on ``scan_en`` in the shift SDC
  match no path;
- structure and crossings: the ignored address bits, the zero top bits of
  a map word and the two reset synchronizers were not listed; they are
  listed now (a09718c and later).

Next steps that these figures call for: a repair with the routed
parasitics (repair_design and timing at SS, hold at FF) and an ECO route;
route long nets on M6 and M7 (a layer range for nets over some length, or
buffers in the channels); feed the bus reset synchronizer and the divider
branch from the tree's roots again; a top grid that meets 2%, judged with
the bumps as sources.
