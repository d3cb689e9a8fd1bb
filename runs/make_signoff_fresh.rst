make signoff from an empty build folder
=======================================

``make signoff`` ran once from an empty build folder, in a fresh clone of
c44e881 with ``build/`` linked to an empty folder, at the flow's pinned
thread counts (8 for the partition's stages, 6 for the top's). It did not
finish: the kernel's OOM killer stopped the top's post-route detailed route
(``5_4_eco_route``, 22.9 GB resident) 2 h 34 min in, while sign-off runs of
the ECO builds ran beside it in the other build folder::

    Out of memory: Killed process 31957 (openroad.bin) total-vm:23474416kB, anon-rss:22857300kB
    make[2]: *** [/opt/orfs/flow/Makefile:839: run] Error 137
    make[1]: *** [flow/efate_corr.mk:148: efate_corr-eco] Error 2

What it rebuilt, compared with the persistent build folder whose layouts
the README's tables and the release name:

.. list-table::
   :header-rows: 1

   * - level and stage
     - fresh build against the persistent one
   * - partition: netlist, placement, detailed route
     - ``1_2_yosys.v``, ``3_place.odb`` and ``5_route.odb`` byte-identical
   * - partition: closed layout (ECO and one-row landings)
     - ``closed/6_final.odb`` byte-identical; the GDS differs only in its
       header: an XOR of every layer (KLayout, whole die) is empty
   * - partition: hand-off views
     - LEF, netlist and the Liberty at SS, TT and FF byte-identical; the
       SPEF differs (its header carries the date)
   * - top: netlist to detailed route
     - ``1_2_yosys.v``, ``2_floorplan.odb``, ``3_place.odb``, ``4_cts.odb``,
       ``5_1_grt.odb``, ``5_2_route.odb`` and ``5_3_fillcell.odb``
       byte-identical
   * - top: post-route repair sessions
     - ``5_4_1_eco_setup.odb`` to ``5_4_4_eco_setup.odb`` byte-identical
   * - top: post-route routes, finish, views; both sign-off runs; the ECO
       builds; hand-off; own checks
     - not reached

The partition's closure took 25 minutes from an empty folder to its
hand-off views, and the top 1 h 39 min to the end of its detailed route.
The run shows that the committed flow rebuilds the partition's signed-off
layout and the top up to its post-route routes exactly; it does not show
the top's final layout, the sign-off verdicts or the ECO builds from an
empty folder. Issue of memory: the top's detailed routes need about 23 GB,
so nothing that loads the top (a sign-off run with four jobs, flat timing)
may run beside them on this 47 GB machine. ``make -j3 signoff`` overlaps
no such step with a top route except the partition's sign-off and ECO,
which load the partition alone.
