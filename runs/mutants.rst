Mutant survivors
================

Sign-off's mutants check draws mutants of the RTL and runs the
configuration's bench runs on each. In the third ``make signoff`` from an
empty build folder (3ae8fa8) both levels caught 29 of 30 mutants and 20 of
20 control mutants, in both builds. The one survivor of the top is number 5
and the one survivor of the partition is number 25:

.. code-block:: text

    note: survivor 5 (all): rtl/slice/chip_writer.sv:20: partition[2].slice.writer.write_valid stuck at 1
    note: survivor 25 (all): rtl/slice/slice_control.sv:52: control.sine[2] inverted (Yosys's $dff, pin Q, bit 2 of 12)

(runs/signoff/efate_corr_fresh3.txt, efate_corr_eco_fresh3.txt,
corr_slice_fresh3.txt and corr_slice_eco_fresh3.txt). The arguments below
are reasoning, and no tool proved them.

Top
---

``signoff run --only mutants`` on the top left these survivors:

- ``chip_writer.sv`` ``write_valid`` stuck at 1 in one partition: the extra
  writes rewrite the word being assembled, and a read always wins the
  buffer's port, so no output can differ. It costs only power.
- ``phasor_rotator.sv`` clock gate enable with the reset term stuck at 1:
  the gate is open more often, and the next stage takes the products only
  at the edge after their valid, so no output can differ.

These two are equivalent by the reasoning above, so no test can catch them.

The third survivor of the first mutant run, ``sequencer.sv``
``fire & last_pass`` inverted in the capture of the buffer to release, was
wrongly argued equivalent. With a period waiting while another is
processed, it releases the waiting period's buffer. The ``queued`` case of
``test=markers`` now catches it.

Partition
---------

From ``signoff run signoff/corr_slice.toml --only mutants``, whose bench
runs are workload, markers, resets and saturation:

- ``slice_control.sv`` ``sine[2]`` inverted at the register output: the
  register then reloads its own inverted bit, so bit 2 toggles in every
  cycle after a pass start loads it and reads true only an even number of
  cycles after the load. The back end copies it only at the four lap ends,
  270, 526, 782 and 1,038 cycles after the load, and the next pass start
  comes no earlier than 1,040 cycles after the previous one, so the copy is
  always the true value and no output can differ. The tool, which takes the
  partition's pins as free, did not prove this.

Four earlier partition survivors are caught now. The rotator's
``out_valid`` reset value and the window reader's ``read_count`` and
``read_valid`` are caught by new checks (a reset in the last drain of a
period in ``test=resets``, and the ``released`` case of ``test=markers``).
``lap_end`` in ``back_first`` is caught by the ``queued`` case, since the
partition's configuration runs ``test=markers``.
