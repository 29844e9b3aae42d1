2026-12-21-release-1.2: one clean make signoff of ECO 1 with the release bars
=============================================================================

Commit 31f8683 was cloned afresh, ``build/`` was linked to an empty folder
under ``/var/cache``, and one ``make -k signoff THREADS=8
SIGNOFF_FLAGS=--release`` ran from 20:33:20 to 22:31:35 UTC (1 h 58 min),
with nothing else heavy beside it. It built the slice, the released top and
ECO 1 from the RTL, ran the whole sign-off of each with the release bars,
and ran every check of the project's own with its bad inputs, the ECO's
mutant runner included. ``make handoff check-handoff-bad`` followed in the
same checkout (149 s), and then ``make
build/pictures/mahseer_eco1_grid_small.png``. ``make`` returned 0 each
time. This run makes release 1.2.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mahseer: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mahseer_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   PASS  frozen       10 of 10 items passed, 155 s
           note: clock_tree: frozen.except allows 6 changes
   PASS  record       18 of 18 items passed, 0 s

All three runs report ``release: true``. ``signoff/pending`` held no item.
The record check passed at every level, the ECO's with the figures that
were recorded from the build of commit 4709bd2 (runs record
2026-12-21-eco1-clean), so ``runs/signoff.csv`` is unchanged; a release run
does not record.

The layouts equal those of the clean run of 4709bd2: the final DEFs of the
slice, the released top and the ECO's top, the ECO's final netlist and its
synthesized netlist have the same sums in both builds (slice DEF
``f423a334``, top DEF ``6039f162``, ECO DEF ``77aa09ef``, first eight hex
digits of the MD5). Commit 31f8683 differs from 4709bd2 only in
``mk/eco.mk`` (the mutant step's name and the guard on the patched copy's
make files), documents, run records and the ECO's recorded figures.

.. image:: images/mahseer_eco1_grid_small.png
   :width: 300

The ECO's routed top, drawn from this run's build. It is the same file, bit
for bit, as the picture drawn from the build of 4709bd2.

What the ECO changed
--------------------

.. code-block:: text

   eco_patch: endpoints: 72 registers, 260 outputs
   eco_patch: cells created: 41 (6 registers)
   flow: 41 cells added by the functional patch
   flow: 59 cells added, 0 removed, 49070 in all (released 275537)
   figures: cells_added 59, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 125

``scripts/eco_nets.py build/mahseer/6_final.def build/eco/6_final.def``,
run by hand on this build after the run, sorts the rerouted nets:

.. code-block:: text

   eco_nets: 125 nets rerouted, 0 removed
   eco_nets: new: 59
   eco_nets: pins changed: 30
   eco_nets: moved by the router: 36

The six allowed clock-tree changes are the new sinks
``u_power_sync.stages[0]`` to ``stages[5]``. The 59 added cells are the 41
of the functional patch (the six-stage supply-good synchronizer with its
inverters, tie cells and test bypass; in each east group the reset gate,
the three-input scan gate, a field enable gate, and the late-closing
enable's two HB4 cells and OR) and 18 buffers on the supply-good net. The
30 released nets whose pins changed are the port synchronizers' reset nets,
``ports_open`` and the enable nets of each east group, and the nets of
``pwr_sw_good``, ``rst_n`` and ``test_mode`` that feed new cells; the 36
moved nets are released nets with the same pins whose wires the detailed
router moved to make room.

Release 1.1 against release 1.2
-------------------------------

Release 1.1 is its release run (2026-12-21-release-1.1, commit fec9bda);
its layout equals this run's released top. Release 1.2 is this run's ECO
top. Slack in ps.

==========================================  ==================  ==================
Figure                                      Release 1.1         Release 1.2
==========================================  ==================  ==================
cells added, removed, moved, resized        --                  59, 0, 0, 0
nets rerouted                               --                  125 (59 new)
top setup SS, func                          +73.9               +73.7
top setup TT, func                          +199.4              +196.8
top setup FF, func                          +252.2              +246.7
top setup SS, TT, FF, sw_off                +73.9, +199.4,      +73.7, +199.6,
                                            +252.2              +252.2
top hold SS, TT, FF (every mode)            +26.8, +11.8, +6.0  +26.8, +11.8, +6.0
flat setup SS, func                         +60.8               +60.8
flat hold SS, FF (every mode)               +24.2, +5.2         +24.2, +5.2
flat recovery SS, func                      +158.0              +140.7
top drop at peak, VDD, VDD_SW, VSS          1.48, 1.52, 1.60%   1.48, 1.52, 1.60%
chip drop at 1.25 times peak, VSS           2.509%              2.509%
top power at TT                             297.4 mW            297.4 mW
hold buffers in the chip                    6,128               6,128
SLVT share, top and chip                    18.1%, 8.4%         18.0%, 8.4%
time from the fall of ``pwr_sw_good`` to    four ``clk``        1263.2 ps at SS,
every east output at 0                      edges after the     665.6 ps at FF
                                            fall
VDD_SW hold after the fall asked of the     20 ns               2 ns
regulator
==========================================  ==================  ==================

No mode's worst setup fell by more than 10 ps: the largest fall is 5.5 ps,
at FF in func. By path group, the output setup at FF in func fell 22.5 ps,
on one path: the worst output path is now ``u_clamp7.u_rst_sync.stages[6]``
to ``res7_src_group[1]``, through the late-closing enable that the ECO puts
in front of the fields (+246.7 ps, against +269.2 ps for release 1.1's
worst output path, ``bus_out_valid``). That enable closes the fields later
than ready and valid on purpose (design review E4), and the path still
leaves 246.7 ps. The worst register path is unchanged at +252.2 ps. The
flat recovery at SS is now the ECO's path from ``u_power_sync.stages[5]``
to ``u_clamp7.u_rst_sync.stages[6]``.

Assertion path
--------------

``make eco-flat-timing``, func, with the clear arcs enabled in that session
alone:

.. code-block:: text

   flat_timing: assertion ss paths from pwr_sw_good to 260 of 260 east outputs: PASS
   flat_timing: assertion ss worst arrival 1263.2 ps at res7_src_group[1], target 1500 ps at SS: PASS
   flat_timing: assertion ss order group 4: latest handshake 584.3 ps (desc4_ready), earliest field 729.1 ps (res4_action[7]), shared spread 95.0 ps, window 23.3 ps, margin 216.5 ps: PASS
   flat_timing: assertion ss order group 7: latest handshake 897.2 ps (res7_valid), earliest field 1044.1 ps (res7_action[5]), shared spread 130.9 ps, window 23.3 ps, margin 254.4 ps: PASS
   flat_timing: assertion ff paths from pwr_sw_good to 260 of 260 east outputs: PASS
   flat_timing: assertion ff worst arrival 665.6 ps at scan_out[25] (reported; the target of 1500 ps applies at SS)
   flat_timing: assertion ff order group 4: latest handshake 311.4 ps (desc4_ready), earliest field 371.8 ps (res4_tag[11]), shared spread 49.2 ps, window 16.3 ps, margin 93.3 ps: PASS
   flat_timing: assertion ff order group 7: latest handshake 488.5 ps (res7_valid), earliest field 544.2 ps (res7_action[5]), shared spread 69.1 ps, window 16.3 ps, margin 108.5 ps: PASS
   eco-flat-timing: PASS, 6 modes and corners, func at SS and FF with the assertion path
   check-assertion-path-bad: 1 passed, 0 failed

Groups 5 and 6 lie between: 238.0 and 237.8 ps at SS, 105.1 and 104.4 ps at
FF. The same order through the reset gates, from ``rst_n``, is reported and
not judged: margins equal to those above, worst arrival 1320.5 ps at SS.
On release 1.1's top the report finds no path from ``pwr_sw_good`` to any
east output and fails, as the bad input must.

Lines that decided each fix
---------------------------

The design of ECO 1 was decided in earlier runs; each line is quoted from
the run that gave it.

* Two-stage supply-good synchronizer (the plan's first form): the
  four-state glitch run on the trial's synthesized netlist (runs record
  2026-12-21-eco1) found ``scan_out`` unknown after a short dip, because
  ``power_ok`` rose two ``clk`` edges after the pin, before the forced
  ``CLAMP`` bit reached the east groups six edges after the fall (design
  review E5).
* Port enable into the scan gate (development build of 81809b6):
  ``flat_timing: assertion ss worst arrival 1654.5 ps at scan_out[30],
  target 1500 ps at SS: FAIL``.
* Seven synchronizer stages (development build of 2a3293b): ``flow: 62
  cells added, 0 removed``, beyond the ECO's 60.
* Six stages and ``open_next`` in a three-input scan gate (5f33d51): ``flow:
  59 cells added``, and ``FOURSTATE PASS: supply glitch`` on the patched RTL
  and both netlists, in this run as in 2026-12-21-eco1-clean.
* Late-closing fields (design review E4): the order margins above, 216.5 ps
  or more at SS and 93.3 ps or more at FF against a shared spread plus a
  receiver's window.

Own checks of the ECO's top
---------------------------

Every one passed.

.. code-block:: text

   check_layout: PASS channels: widest channel 8.91 um, at most 12.0
   check_layout: PASS scan_flops: 4407 scan flops, 0 flops left without scan
   check_supplies: PASS east_clamps: 435 cells of u_clamp4, u_clamp5, u_clamp6, u_clamp7 on VDD rails
   check_clamps: PASS, 260 outputs of 4 switched slices clamped, 1540 without load
   slvt_share: build/eco/6_final.v: 29652 cells, RVT 21253, LVT 3053, SLVT 5346 (18.0%)
   slvt_share: the chip with 8 x mahseer_slice: 146476 cells, RVT 123117, LVT 11053, SLVT 12306 (8.4%)
   scan shift: mahseer: 39 chains, 4407 of 4407 scan flops on them
   SCAN SHIFT PASS
   chip: 6128 hold buffers (456.9 um2)
   chip_drop: PASS, worst VSS u_slice3 2.509% at 1.25 times peak (limit 3%)
   FOURSTATE PASS: post-reset, power-off on the patched RTL, the synthesized and the final netlists
   FOURSTATE PASS: supply loss, supply glitch on the patched RTL, the synthesized and the final netlists
   FOURSTATE PASS: power-off with +supply_first on the patched RTL
   fourstate-loss: 2 passed, 0 failed
   fourstate-glitch: 2 passed, 0 failed
   eco-mutants: 19 mutants, 15 caught, 4 equivalent, 0 survived or failed to run, 920 s
   eco-mutants: PASS
   eco-mutants-bad: 1 passed, 0 failed
   late-close-proof: PASS (ports_open falls only while its clear is 0)
   late-close-proof-bad: PASS (the proof fails on the plain data synchronizer)

The ``fourstate-loss`` and ``fourstate-glitch`` bad inputs are release
1.1's RTL, which fails both. The mutant runner ran from ``make`` this time
(three mutants at a time); which run caught which mutant, and why four are
listed as equivalent without delays, is in the verification document,
section "ECO 1 mutants".

Sign-off's own mutants of the ECO's RTL: 30 of 30 caught in ``all`` and 19
of 20 in ``control`` (survivor 99, ``u_engine.first_q`` stuck at 0, as in
releases 1.0 and 1.1). Coverage of the patched RTL: lines 99.1%, branches
99.2%.

Hand-off
--------

``make handoff`` packed the slice (19 files) and the ECO's top as release
1.2 (29 files: GDS, netlist, LEF, Liberty and SPEF at SS, TT and FF, the
three modes' constraints, UPF, drop tables and reports), each with a
manifest that names commit 31f8683. The constraints read back on the ECO's
netlist with a worst setup of 72.0 ps and hold of 27.0 ps at SS, and the
clamp check passed on the packed netlist. ``check-handoff-bad``: 9 passed,
0 failed.
