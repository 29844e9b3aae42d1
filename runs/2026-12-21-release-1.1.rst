2026-12-21-release-1.1: one clean make signoff with the release bars
=====================================================================

Commit fec9bda was cloned afresh, ``build/`` was linked to an empty folder
under ``/var/cache``, and one ``make -k signoff THREADS=8
SIGNOFF_FLAGS=--release`` ran from 06:37:56 to 07:48:24 UTC with nothing
else heavy beside it (two short timing sessions of four threads on another
build folder ran in its first minutes). It built both levels from the RTL,
ran the whole sign-off of each with the release bars, and ran every check
of the project's own with its bad inputs. ``make handoff
check-handoff-bad`` and ``make pictures`` followed in the same checkout.
``make`` returned 0 each time.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mahseer: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both runs report ``release: true``. ``signoff/pending`` held no item. The
record check passed at both levels (17 and 18 figures within 2% of
``runs/signoff.csv``), so that file is unchanged; a release run does not
record.

The layouts equal those of the trial build of commit 50c6140 in run
2026-12-21-hold-recovery: the final DEF, netlist and SPEF of each level
have the same sums (slice DEF ``df122476``, top DEF ``32df77ec``), and
every figure of both ``report.json`` files is the same. The slice also
equals that of the clean run of commit 303e0e2. The flow of fec9bda
differs from 50c6140's in one comment.

.. image:: images/mahseer_grid_small.png
   :width: 300

The routed top with its slices, spine cells and supply mesh, drawn by
``make pictures`` from this run's build. The same command drew the drop
maps ``images/slice_drop_*_small.png`` and ``images/mahseer_drop_*_small.png``
from this run's drop analysis; release 1.0's maps are kept as
``images/*_drop_*_1.0_small.png``.

Checks that matter
------------------

Slack in ps, worst over every path group, from each run's ``report.json``.
The top times each slice by its Liberty view.

======  ======  ======  ========  =======  ========  =======  ========
Level   Mode    SS       SS hold  TT       TT hold   FF       FF hold
                setup             setup              setup
======  ======  ======  ========  =======  ========  =======  ========
slice   func    +89.2   +19.2     +182.2   +16.3     +199.3   +11.3
slice   shift   +3742   +19.2     +4159    +16.3     +4378    +11.3
top     func    +73.9   +26.8     +199.4   +11.8     +252.2   +6.0
top     sw_off  +73.9   +26.8     +199.4   +11.8     +252.2   +6.0
top     shift   +2921   +26.8     +3729    +11.8     +4189    +6.0
======  ======  ======  ========  =======  ========  =======  ========

.. code-block:: text

   slice  ir      drop/VDD pass 0.45029 % (at most 0.5), 3.15 mV at clkbuf_leaf_2_clk (124.848, 71.01)
   slice  ir      drop/VSS pass 0.405 % (at most 0.5), 2.83 mV at clkbuf_leaf_2_clk (124.848, 71.28)
   slice  drc     deck pass ran 258 rules (69 of 342 windows; 33463 stock markers in 11 rules)
   slice  lvs     opens pass 0 of 17002 nets open; shorts pass 0 shorts; ports pass 0 of 1190 ports lack their label
   slice  goals   die_area_um2 pass 31155 (at most 31155)
   top    ir      drop/VDD pass 1.478 % (at most 1.9), 10.3 mV at u_slice3 (98.928, 637.017)
   top    ir      drop/VDD_SW pass 1.5233 % (at most 1.9), 10.7 mV at u_slice7 (340.848, 637.017)
   top    ir      drop/VSS pass 1.6026 % (at most 1.9), 11.2 mV at u_slice3 (98.928, 639.333)
   top    drc     deck pass ran 258 rules (652 of 3256 windows; 461684 stock markers in 16 rules)
   top    lvs     opens pass 0 of 36539 nets open; shorts pass 0 shorts; ports pass 0 of 4473 ports lack their label
   top    goals   bench_lookup_mps pass 595.9 (at least 595.24); bench_latency_cycles pass 10 (at most 14)
   top    goals   die_area_um2 pass 3.2285e+05 (at most 3.2285e+05)
   top    levels  mahseer_slice pass build/signoff/slice.full/report.json says PASS
   top    mutants control pass 95 % (at least 70), 19 of 20 caught; survivor 99: u_engine.first_q stuck at 0

The project's own checks
------------------------

Every one passed.

==============================  ==============================================================
Target                          Result
==============================  ==============================================================
mahseer-check                   channels 8.91 um (at most 12), every floorplan, scan and
                                supply target PASS; 7 top chains hold all 4,407 top flops
slice-scan-shift,               4 slice chains and 39 top chains, SCAN SHIFT PASS (0 of 1,131
mahseer-scan-shift              bits wrong on each chain); check-scan-shift-bad 3 passed
flat-timing                     PASS in 6 modes and corners: func SS setup +60.8 ps, FF hold
                                +5.2 ps, recovery +158.0 ps at SS; shift FF hold +5.2 ps;
                                check-flat-timing-bad 1 passed
mahseer-clamp-check             260 outputs of 4 switched slices clamped, 1,540 without load
slice-slvt, mahseer-slvt        PASS: slice 6.0%, top 18.1%, chip 8.4% SLVT (at most 25%)
slice-utilization               53.5% of the core, target 53% (-0.7, +1.5)
slice-ir-maps, mahseer-ir-maps  maps of every rail written
chip-drop                       PASS, worst VSS ``u_slice3`` 2.509% at 1.25 times peak
                                (limit 3%)
hold-buffers                    6,128 in the chip (limit 15,700); check-hold-buffers-bad 3
                                passed
check-routed-bad                clamp 2, SLVT 1, utilization 2, drop maps 2, columns 2 and
                                chip drop 2 bad inputs, all failed as they must
check-frozen-bad                slice sized for 52% and top with 12 um gaps both stop
fourstate (RTL and netlists)    post-reset and power-off PASS on the RTL, the synthesized
                                and the final netlists; their bad RTL copies fail as they must
==============================  ==============================================================

Flat timing's worst hold at FF, +5.2 ps in every mode, is the chip input
``apb_wdata[21]`` into its APB register, a path of the top alone.

Hold buffers
------------

``make hold-buffers`` counts the cells that hold repair added (instances
named ``hold<N>``) and traces each chain back through the port buffers to
where it starts. Release 1.0 is its own release run's final netlists
(2026-12-20-release, commit 94a94cd), read by the same script. Classes
that 1.1 no longer has are gathered under the nearest line.

=====  ==============================================  =======  =======
Level  Where the chain starts, and what it feeds       1.0      1.1
=====  ==============================================  =======  =======
slice  ``upd_wdata`` inputs, into registers            756      97
slice  descriptor inputs, into registers               600      366
slice  other inputs (controls, scan), into registers   56       6
slice  logic and registers, into SRAMs and the         816      0
       inverters before them
slice  registers, into registers (shift paths)         271      17
slice  logic, into logic, registers or ports           24       1
slice  total                                           2,523    487
top    descriptor inputs, into slices                  2,561    2,161
top    logic (clamps), into result ports               353      0
top    registers, into registers                       168      53
top    slices, into registers and logic                112      0
top    logic, into registers                           164      15
top    other                                           38       3
top    total                                           3,396    2,232
chip   eight slices and the top                        23,580   6,128
chip   hold cell area (um2)                            2,113    457
=====  ==============================================  =======  =======

.. code-block:: text

   mahseer_slice: 487 hold buffers (40.3 um2), 8 placed
   mahseer: 2232 hold buffers (134.5 um2)
   chip: 6128 hold buffers (456.9 um2)

What remains, by class:

* Slice descriptor inputs (366): their minimum budget stays 0, since they
  come from chip pins, and their port registers sit on gated subtrees
  behind the registers' mean; 301 chains, at most two cells.
* Slice ``upd_wdata`` (97): 97 of its 384 bits take one delay cell each
  on their way into the update unit's port register ``port_wdata``, which
  is clocked behind the clock gate ``u_gate_port`` (a trace of this run's
  slice netlist, outside ``make signoff``).
* Slice registers into registers (17) and the rest (8): shift paths across
  two gated subtrees and single stragglers.
* Top descriptor inputs (2,161, one or two a bit on their way into the
  slices): a check across both levels charges the derates on the top's
  clock path, about 600 ps long at SS, to each slice pin, and hold repair
  keeps 5 ps in hand (design review C1).
* Top registers into registers (53) and logic into registers (15): the
  top's scan chains and broadcast stages that cross its tree's two main
  branches; the top's chains are stitched before the tree exists and were
  not reordered.

Lines that decided each fix
---------------------------

Each line below is from this run's flow logs unless it names another run.

SRAM clock taps. In 1.0 the hand-hung taps missed the planned advance both
ways (1.0, slice clock stage)::

    flow: u_ct.u_way0_bank0.u_macro clock at 150.6 ps, 64.4 ps ahead of the registers
    flow: u_ep.u_way0_bank1.u_macro clock at 270.4 ps, -55.5 ps ahead of the registers

Each SRAM clock pin now takes -65 ps of latency, which the tree builder
builds as skew; all twelve SRAMs run 35.9 to 44.6 ps ahead::

    flow: u_ep.u_way0_bank2.u_macro/clk clock at 187.3 ps, 35.9 ps ahead of the registers
    flow: u_range.u_class.u_macro/clk clock at 178.6 ps, 44.6 ps ahead of the registers

No SRAM input keeps a hold buffer (0 against 816 a slice). What the advance
costs the register-to-SRAM paths and gains on the read paths is in the
plan, Clocking.

Slices behind the top's registers. In 1.0 a slice's registers stood up to
+38.9 ps from the top's, and a descriptor entering at the top's mean needed
some 2,400 buffers in front of the slice pins. The top's clock stage now
tries six slice pin latencies, keeps the best and delays each early slice
by one buffer::

    flow: slice latency 0 ps: slices 30.1 ps apart, the latest +29.0 ps from the top's registers at FF
    flow: slice latency -5 ps: slices 3.2 ps apart, the latest -10.2 ps from the top's registers at FF
    flow: slice latency -5 ps
    flow: slice registers -1.3 to +0.5 ps from the top's at the fast corner

Minimum budget of the inner edge. In 1.0 at FF before repair (1.0, slice
global route)::

    -> upd_wdata[258] ... input external delay 0.0 ... slack -24.9 (VIOLATED)

The minimum is now 30 ps in func and shift, derived from the top's
broadcast flops in the slice's port constraints; flat timing keeps at
least +43.6 ps of hold at FF on those pins (query on the same layouts,
runs record 2026-12-21-hold-recovery), and its worst hold over the chip is
+5.2 ps at FF in every mode. ``upd_wdata`` fell from 756 to 97 buffers a
slice.

Chain order. The slice's four chains (1,003, 1,003, 1,003 and 1,000 flops)
visit one clock gate's flops at a time, the ungated flops last; the
slice's register-to-register hold buffers fell from 271 to 17.

Before and after
----------------

Figures of sign-off's ``report.json`` and of ``make flat-timing``: release
1.0 from run 2026-12-20-release (commit 94a94cd), release 1.1 from this
run. Power is at TT on the workload; the logic's share leaves out the
SRAMs at the slice (``macro_power_mw``) and the slices at the top.

=======================================  ===========  ===========
Figure                                   1.0          1.1
=======================================  ===========  ===========
hold buffers in the chip                 23,580       6,128
hold cell area in the chip               2,113 um2    457 um2
slice setup slack, SS                    +74.3 ps     +89.2 ps
top setup slack, SS (slices by views)    +60.2 ps     +73.9 ps
flat setup slack, SS                     +30.3 ps     +60.8 ps
slice hold slack, FF                     +4.4 ps      +11.3 ps
top hold slack, FF                       +4.2 ps      +6.0 ps
flat hold slack, FF                      +3.2 ps      +5.2 ps
slice placed cells                       16,616       14,603
slice cell area                          2,760.8 um2  2,568.1 um2
slice utilization (routed)               54.2%        53.5%
top placed cells (without slices)        29,930       29,593
top cell area (without slices)           3,905.7 um2  3,774.6 um2
slice power                              34.28 mW     34.21 mW
slice logic power (without SRAMs)        3.21 mW      3.13 mW
slice clock power                        1.27 mW      1.25 mW
top power (slices at their sign-off      298.26 mW    297.38 mW
figure)
top logic power (without slices)         23.86 mW     23.78 mW
top clock power                          4.15 mW      4.77 mW
chip logic power (without SRAMs)         49.51 mW     48.79 mW
slice clk insertion, SS, sign-off        207.5 ps     213.7 ps
top clk insertion, SS, sign-off          493.3 ps     636.2 ps
SLVT share of the chip                   4.4%         8.4%
slice drop, VDD                          0.28%        0.45%
chip drop at 1.25 times peak, worst      2.28%        2.51%
=======================================  ===========  ===========

No setup slack was given away: it rose by 14.9 ps in the slice, by 13.7 ps
at the top and by 30.5 ps in flat timing. The top's longer tree costs
clock power (+0.62 mW), and the fewer hold cells save about as much in the
logic. The slice's drop rose with its leaf buffers' current, worst at
``clkbuf_leaf_2_clk``, and stays under its 0.5% limit.

Hand-off
--------

``make handoff`` wrote ``build/handoff/slice`` (19 files) and
``build/handoff/mahseer`` (29 files), each listed in its ``MANIFEST.csv``
with commit fec9bda. Every SDC read back in a plain timer without the
sign-off procedures (the top's func and sw_off: worst setup 72.0 ps, worst
hold 27.0 ps at SS), and the clamp check of the hand-off netlist passed
(260 outputs). ``check-handoff-bad`` gave 9 passed, 0 failed.

Durations
---------

On this machine (15 cores), from the clean clone, by the build folder's
file times:

=================================  ==================
Step                               Wall time
=================================  ==================
slice, RTL to hand-off views       2 min
slice whole sign-off               9 min 26 s
top, RTL to hand-off views         5 min 7 s
top whole sign-off                 39 min 20 s
own checks                         14 min 33 s
whole make signoff                 70 min 28 s
make handoff, check-handoff-bad    3 min 5 s
make pictures                      53 s
=================================  ==================

DRC beyond the release run
--------------------------

Further draws of sign-off's DRC (``--only drc --seed N``, each into a
folder of its own) ran after the release run on its build folder, seeds 2
and 3 of the slice on the clean run of 303e0e2, whose slice DEF is the
same. None found a marker beyond the stock classes.
``scripts/drc_windows.py`` counted the windows.

.. code-block:: text

   drc_windows: build/signoff/slice.full: 69 windows, 69 not in the runs before
   drc_windows: (303e0e2) slice.drc.seed2: 69 windows, 36 not in the runs before
   drc_windows: (303e0e2) slice.drc.seed3: 69 windows, 27 not in the runs before
   drc_windows: build/signoff/slice.drc.seed4: 69 windows, 19 not in the runs before
   drc_windows: build/signoff/slice.drc.seed5: 69 windows, 13 not in the runs before
   drc_windows: build/signoff/slice.drc.seed6: 69 windows, 7 not in the runs before
   drc_windows: build/signoff/slice.drc.seed7: 69 windows, 10 not in the runs before
   drc_windows: build/signoff/slice.drc.seed8: 69 windows, 8 not in the runs before
   drc_windows: 189 of 342 windows covered (55.3%) by 8 runs
   drc_windows: build/signoff/mahseer.full: 652 windows, 652 not in the runs before
   drc_windows: build/signoff/mahseer.drc.seed2: 652 windows, 410 not in the runs before
   drc_windows: 1062 of 3256 windows covered (32.6%) by 2 runs

Each slice draw took 10 to 14 minutes on three threads, and the top's
draw 67 minutes on six, beside the rebuild of release 1.0 below.

Release 1.0 rebuilt
-------------------

Commit 94a94cd was then cloned afresh in the same way, and ``make -k
signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran into another empty folder
(08:05 to 09:29 UTC, 83 min 55 s, beside the DRC draws above), then ``make
handoff check-handoff-bad`` (9 passed, 0 failed). Both levels gave SIGNOFF PASS with the release
bars (29 and 30 checks), every own check passed, and the final DEF of each
level has the same sum as release 1.0's release run (slice ``1d178820``,
top ``c33583f9``). Release 1.0 thus still builds from its commit on this
machine.

What was not run
----------------

* ``make check`` (CI) was run on its own from a clean clone, not as part
  of this run.
* DRC saw only sign-off's draws (see below).
* The inner edge's hold slacks per pin group come from a query on the
  trial build of 50c6140, whose layouts equal this run's, outside ``make
  signoff``.
* Nothing in this run times the scan shift, and the SRAM views are typical
  only, so every slack at an SRAM and every power and drop figure is an
  estimate.
