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
   * - top: post-route routes, finish, views (resumed, below)
     - ``6_final.v`` byte-identical; the DEF written from each
       ``6_final.odb`` byte-identical, header included; the two odb files
       differ in data that the DEF does not carry, which was not read
       further
   * - both sign-off runs; the ECO builds; hand-off; own checks
     - not reached

The top's remaining closure steps were then run in the same folder and
clone, with nothing else loading the machine: ``make efate_corr-eco
efate_corr-final efate_corr-picture efate_corr-views`` (2 h 6 min, of
which the two post-route detailed routes took about 1 h 45 min). Its logs
give the same counts as the persistent build's (2,867 nets routed again,
DRT-1231 on ``register_file/code[82]$_DFFE_PP_/SI`` and its five nets
released, 370 markers, 309 nets in the first marker round).

The partition's closure took 25 minutes from an empty folder to its
hand-off views, and the top 1 h 39 min to the end of its detailed route
and 2 h 6 min more to its views. The committed flow of c44e881 thus
rebuilds both levels' closed layouts exactly. The run does not show the
sign-off verdicts or the ECO builds from an empty folder, and the resumed
part was not ``make signoff`` itself but the same targets in its order. Issue of memory: the top's detailed routes need about 23 GB,
so nothing that loads the top (a sign-off run with four jobs, flat timing)
may run beside them on this 47 GB machine. ``make -j3 signoff`` overlaps
no such step with a top route except the partition's sign-off and ECO,
which load the partition alone.
