2026-12-21-eco1-clean: clean make signoff of ECO 1, not yet release 1.2
========================================================================

Commit 4709bd2 was cloned afresh, ``build/`` was linked to an empty folder
under ``/var/cache``, and one ``make -k signoff THREADS=8
SIGNOFF_FLAGS=--release`` ran from 16:10:46 to 18:42:32 UTC (2 h 32 min),
with a CI rehearsal of the same commit (``nice``, 41 min) and other
four-thread work beside it for the first half hour. It built the slice, the
released top and ECO 1 from the RTL, ran the whole sign-off of each with the
release bars, and ran the project's own checks. ``make handoff
check-handoff-bad`` followed in the same checkout and returned 0 (236 s).
``make`` returned 2: the ECO's sign-off failed its ``record`` check, and the
ECO's mutant step stopped before the runner (both below). Release 1.2 is
therefore not made by this run, and no tag was set.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mahseer: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL mahseer_eco1 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults
   FAIL  record       17 of 18 items passed, 0 s
           fail excepted_endpoints: 4956, recorded as 4932 (within 0.02)

The ECO's figures in ``runs/signoff.csv`` were recorded from the trial
build (run 2026-12-21-eco1), whose supply-good synchronizer had two stages;
the six stages of this commit add 24 endpoints under the constraints'
exceptions. Every other figure was within 2% of the file, and every other
check of the ECO's sign-off passed with the release bars. The figures were
then recorded from this build (``signoff run signoff/mahseer_eco1.toml
--record`` into another folder); see the last section.

The slice and the released top are release 1.1's: their flow, RTL and
constraints are unchanged since fec9bda.

.. image:: images/mahseer_eco1_grid_small.png
   :width: 300

The ECO's routed top, drawn from this run's build (``make
build/pictures/mahseer_eco1_grid_small.png`` in the same checkout).

What the ECO changed
--------------------

.. code-block:: text

   eco_patch: cells created: 41 (6 registers)
   flow: 18 buffers added by the repair
   flow: 59 cells added, 0 removed, 49070 in all (released 275537)
   PASS  frozen       10 of 10 items passed
         note: clock_tree: frozen.except allows 6 changes
   figures: cells_added 59, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 125
   eco_nets: 125 nets rerouted, 0 removed
   eco_nets: new: 59
   eco_nets: pins changed: 30
   eco_nets: moved by the router: 36

The six allowed clock-tree changes are the new sinks
``u_power_sync.stages[0]`` to ``stages[5]``. The 59 cells are the 41 of the
functional patch (the synchronizer's six registers, its inverters, tie
cells and bypass; in each east group the reset gate, the three-input scan
gate, a field enable gate, and the late-closing enable's two HB4 cells and
OR) and 18 buffers on the supply-good net. 59 of the 60 allowed leaves one
cell for a later change. ``scripts/eco_nets.py`` sorted the rerouted nets:
59 new, 30 released nets whose pins changed, 36 released nets whose wires
the router moved.

Before and after
----------------

Release 1.1 from its release run and from this run's released top, which
has the same layout; ECO 1 from this run. Slack in ps.

==========================================  ================  ================
Figure                                      Release 1.1       ECO 1
==========================================  ================  ================
cells added, removed, moved                 --                59, 0, 0
nets rerouted                               --                125
top setup SS, func and sw_off               +73.9             +73.7
top setup FF, func                          +252.2            +246.7
top hold SS, FF (every mode)                +26.8, +6.0       +26.8, +6.0
flat timing, every mode at SS and FF        PASS              PASS
top power at TT                             297.4 mW          297.4 mW
chip drop at 1.25 times peak                VSS 2.509%        VSS 2.509%
hold buffers in the chip                    6,128             6,128
SLVT share of the chip                      8.4%              8.4%
time from the fall of ``pwr_sw_good`` to    four ``clk``      1263.2 ps at SS,
every east output at 0                      edges after the   665.6 ps at FF
                                            fall
==========================================  ================  ================

The setup fall at FF in func is that of one path: the worst output path is
now ``u_clamp7.u_rst_sync.stages[6]`` to ``res7_src_group[1]``, through the
late-closing enable that the ECO adds in front of the fields (+246.7 ps,
against +269.2 ps for release 1.1's worst output path, ``bus_out_valid``);
the worst register path is unchanged at +252.2 ps. The ECO's recovery and
removal at the port synchronizers from ``power_ok`` are +146.6 ps (SS) and
+106.7 ps (FF).

Assertion path
--------------

``make eco-flat-timing``, func, with the clear arcs enabled in that session
alone:

.. code-block:: text

   flat_timing: assertion ss paths from pwr_sw_good to 260 of 260 east outputs: PASS
   flat_timing: assertion ss worst arrival 1263.2 ps at res7_src_group[1], target 1500 ps at SS: PASS
   flat_timing: assertion ss order group 4: latest handshake 584.3 ps (desc4_ready), earliest field 729.1 ps (res4_action[7]), shared spread 95.0 ps, window 23.3 ps, margin 216.5 ps: PASS
   flat_timing: assertion ss order group 7: latest handshake 897.2 ps (res7_valid), earliest field 1044.1 ps (res7_action[5]), shared spread 130.9 ps, window 23.3 ps, margin 254.4 ps: PASS
   flat_timing: assertion ff worst arrival 665.6 ps at scan_out[25] (reported; the target of 1500 ps applies at SS)
   flat_timing: assertion ff order group 4: latest handshake 311.4 ps (desc4_ready), earliest field 371.8 ps (res4_tag[11]), shared spread 49.2 ps, window 16.3 ps, margin 93.3 ps: PASS
   flat_timing: assertion ff order group 7: latest handshake 488.5 ps (res7_valid), earliest field 544.2 ps (res7_action[5]), shared spread 69.1 ps, window 16.3 ps, margin 108.5 ps: PASS
   check-assertion-path-bad: 1 passed, 0 failed

Groups 5 and 6 lie between: 238.0 and 237.8 ps at SS, 105.1 and 104.4 ps at
FF. On release 1.1's top the same report finds no path to any east output
and fails.

What decided the design
-----------------------

Two builds of the ECO on the released layout of a development build (the
same layout as this run's) decided the last changes, each from the lines
below.

* Commit 81809b6 took the group's port enable into the scan gate, to keep
  ``scan_out[31:16]`` closed after a short pulse (design review E5):
  ``flat_timing: assertion ss worst arrival 1654.5 ps at scan_out[30],
  target 1500 ps at SS: FAIL``. The port synchronizers stand at the east
  edge (x 433 um) and the scan clamps in the spine (x 248 um), with their
  pins at the south edge.
* Commit 2a3293b gave the synchronizer seven stages instead: ``flow: 62
  cells added, 0 removed``, beyond the ECO's 60.
* Commit 5f33d51, six stages and ``open_next`` in a three-input scan gate:
  ``flow: 59 cells added``, and this run reproduced that count.

The same development build showed that the ECO sign-off's check of its
power sources compared the ``[frozen]`` layers line too and stopped
``eco-signoff`` (``power sources of signoff/mahseer_eco1.toml differ``);
commit 81809b6's successor compares the source rows alone.

Own checks of the ECO's top
---------------------------

.. code-block:: text

   check_layout: PASS channels: widest channel 8.91 um, at most 12.0
   check_layout: PASS scan_flops: 4407 scan flops, 0 flops left without scan
   check_supplies: PASS east_clamps: 435 cells of u_clamp4, u_clamp5, u_clamp6, u_clamp7 on VDD rails
   check_clamps: PASS, 260 outputs of 4 switched slices clamped, 1540 without load
   slvt_share: the chip with 8 x mahseer_slice: 146476 cells, RVT 123117, LVT 11053, SLVT 12306 (8.4%)
   SCAN SHIFT PASS
   chip: 6128 hold buffers (456.9 um2)
   chip_drop: PASS, worst VSS u_slice3 2.509% at 1.25 times peak (limit 3%)
   FOURSTATE PASS: post-reset, power-off on the patched RTL, the synthesized and the final netlists
   FOURSTATE PASS: supply loss, supply glitch on the patched RTL, the synthesized and the final netlists
   FOURSTATE PASS: power-off with +supply_first on the patched RTL
   fourstate-loss: 2 passed, 0 failed (release 1.1's RTL fails)
   fourstate-glitch: 2 passed, 0 failed (release 1.1's RTL fails)
   late-close-proof: PASS (ports_open falls only while its clear is 0)
   late-close-proof-bad: PASS (the proof fails on the plain data synchronizer)
   eco-flat-timing: PASS, 6 modes and corners, func at SS and FF with the assertion path
   eco-mutants-bad: 1 passed, 0 failed

The mutant step did not run its mutants in this run. In the patched copy,
this checkout's ``mk/eco.mk`` and the patch's ``mk/eco_mutants.mk`` both
define ``eco-mutants``; make took the second recipe but kept the first's
prerequisite, a patched copy inside the copy, which stopped with ``eco: no
patch in eco/``. The runner's bad input ran and failed as it must. The
main target is now ``eco-mutant-runs``. The runner was then run by hand in
the same build's patched copy, with the make arguments that the step gives
it; see the last section.

The handoff of the ECO's top and its bad inputs passed:
``check-handoff-bad`` returned 0.

After the run
-------------

On the same build folder, after the run:

* ``signoff run signoff/mahseer_eco1.toml --record`` into
  ``build/signoff/mahseer_eco1.record`` (from 18:47 to 19:40 UTC, with the
  mutant runner and a CI rehearsal beside it):

  .. code-block:: text

     SIGNOFF PASS mahseer_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
     N/A   record       16 figures were written to runs/signoff.csv, not compared

  Six of the ECO's figures in ``runs/signoff.csv`` changed: cell area
  3782.18 um2 (3780.45), excepted endpoints 4956 (4932), power 297.4 mW
  (297.394), synthesized cells 14,231 (14,259), timed endpoints 52,079
  (52,055), wire length 1.03147e+06 um (1.03144e+06). This run had no
  release bars, and a record run judges no record.
* ``tests/mutants/eco1_mutants.py`` in ``build/eco/src``, three mutants at a
  time, with the make arguments of the mutant step (1774 s, with the record
  run beside it):

  .. code-block:: text

     eco-mutants: 19 mutants, 15 caught, 4 equivalent, 0 survived or failed to run, 1774 s
     eco-mutants: PASS

  The bench's power_loss run caught eight mutants and reset_clk one; the
  four-state loss and glitch runs caught the scan gate without
  ``power_ok``, and the glitch run the one-stage and the two-stage
  synchronizer; the power-off run with
  ``+supply_first`` caught the two that leave ``CLAMP`` out of the
  enables; the unit bench caught the synchronizer without its test bypass.
  The four listed as equivalent without delays are the three that change
  only the close order of ready, valid and the fields, and the scan gate
  without ``open_next`` (verification document, ECO 1 mutants).

Release 1.2 still needs one clean ``make -k signoff
SIGNOFF_FLAGS=--release`` of a commit that carries the recorded figures and
the renamed mutant step. That run is 2026-12-21-release-1.2, on commit
31f8683.
