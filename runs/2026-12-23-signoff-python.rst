2026-12-23-signoff-python: make signoff on a machine whose Python 3 has no matplotlib
=====================================================================================

Commit 04ce0db was cloned afresh into a checkout where sign-off's ``lock``
check compares, ``build/`` was linked to an empty folder under
``/var/cache``, and one ``make -k signoff THREADS=8 SIGNOFF_FLAGS=--release``
ran from 15:20:57 to 16:40:53 UTC (1 h 19 min 56 s) in the machine's usual
environment. That environment's ``python3`` (3.11.7) has numpy but not
matplotlib (``import matplotlib`` failed just before the run), the case in
which commit d240521 stopped at ``tools/require.sh signoff`` with no layout
built. ``make`` returned 0. A CI rehearsal of the same commit (``.ci/run``
from a clean clone with an empty ``HOME`` and ``THREADS=6``) ran beside it
for its first 18 minutes and passed in 1,052 s.

The run's first steps:

.. code-block:: text

   SIGNOFF_PYTHON=build/python/bin/python3 tools/require.sh signoff
   make signoff-levels

The environment ``build/python`` was made from ``scripts/requirements.txt``
before that check, and the drop maps and chip drop ran in it:

.. code-block:: text

   build/python/bin/python3 scripts/ir_maps.py build/signoff/slice.full/ir build/slice/ir_maps --level slice ...
   ir_maps: VDD: 74555 pins, worst 2.350 mV (0.336%) at (39.47, 169.83) um, build/slice/ir_maps/VDD.png
   ir_maps: VDD_SW: 4 pins, worst 10.663 mV (1.523%) at (340.85, 637.02) um, build/mahseer/ir_maps/VDD_SW.png
   chip_drop: PASS, worst VSS u_slice3 2.369% at 1.25 times peak (limit 3%)
   check-ir-maps-bad: 2 passed, 0 failed
   check-chip-drop-bad: 2 passed, 0 failed

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mahseer: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  lock         2 of 2 items passed, 0 s          (each level)
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s        (slice)
   PASS  record       18 of 18 items passed, 0 s        (top)

Both reports give ``release: true``. The final DEFs have the sums of
release 1.3's (slice ``8c24bb5b``, top ``c2d6094f``, first eight hex digits
of the MD5), so the layout drawn in ``images/mahseer_1.3_grid_small.png``
is this run's too, and no new picture was drawn.

The project's own checks
------------------------

.. code-block:: text

   flat_timing: assertion ss worst arrival 1170.7 ps at res6_tag[0], target 1500 ps at SS: PASS
   check_clamps: PASS, 260 outputs of 4 switched slices clamped, 1540 without load
   chip: 7113 hold buffers (481.2 um2)
   slvt_share: the chip with 8 x mahseer_slice: 145867 cells, RVT 128641, LVT 8437, SLVT 8789 (6.0%)
   check_layout: PASS channels: widest channel 8.91 um, at most 12.0
   eco-mutants: 19 mutants, 15 caught, 4 equivalent, 0 survived or failed to run, 1022 s

Every bad input in the log reported 0 failed. Setup slack at SS was
+98.8 ps (slice) and +44.8 ps (top), hold at FF +10.0 and +5.6 ps, top
power 297.9 mW: the figures of release 1.3.

Not run
-------

``make handoff`` and ``make pictures`` were not run on this build. The run
was made with the machine's sign-off command at version 1.6d.
