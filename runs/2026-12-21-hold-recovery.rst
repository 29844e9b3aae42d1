2026-12-21-hold-recovery: hold buffers recovered for release 1.1
================================================================

Release 1.0 placed 23,580 hold buffers in the chip, one cell in seven.
Four causes were found and fixed without touching the RTL or the outlines,
and ``make hold-buffers`` counts what remains by class. Two runs decided
the result.

* Commit 303e0e2 was cloned afresh, ``build/`` was linked to an empty
  folder under ``/var/cache``, and one ``make -k signoff THREADS=8
  SIGNOFF_FLAGS=--release`` ran with nothing else heavy beside it, then
  ``make handoff check-handoff-bad``. It signed off the slice, not the top.
* Commit 50c6140 fixed what the top failed on. A trial build of it was
  made in a build folder that had held earlier trials, and sign-off ran on
  its top with every check that its layout changes (``--only`` with
  ``--record``), beside the project's checks that read the top. Its slice
  equals the clean run's (same DEF sum).

The figures of ``runs/signoff.csv`` come from ``--only`` runs with
``--record`` on trial builds: the slice's from a build with the same DEF as
the clean run, the top's from the trial build of 50c6140. A release run
does not record.

Verdicts
--------

Clean run of commit 303e0e2:

.. code-block:: text

   SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL mahseer (not signed off): 28 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, faults
           fail slew/func/SS: 1 pins over; worst load_slew17756/A 0.328 ns (at most 0.32)
           fail port_buffers: 260 ports meet logic with no buffer or pad between: desc4_ready, desc5_ready, desc6_ready, desc7_ready, res4_action[0] and 255 more
           fail excepted_endpoints: 4676, recorded as 4677 (within 0.02)

The top's clamp cells had been made dont_touch to keep a repair from
rebuilding one of them (see below). That also kept the output port buffers
from being placed behind the 260 clamps and kept a clamp net from being
repaired for slew, and the recorded figures had come from a top built
before that change. Commit 50c6140 leaves the clamps free and makes the
top's setup repairs rebuild no logic.

Trial build of commit 50c6140, top:

.. code-block:: text

   PASS size, structure, placement, equiv, crossings, parasitics, electrical, corners, slack,
        grid, macros, gatesim, rtl, power, lvs, ir, routing, drc, exceptions, clocks,
        constrained, sdc (22 checks)
   ERROR goals: bench_lookup_mps and bench_latency_cycles, since the bench was not run here;
        die_area_um2 pass
   drop/VDD 1.478 %, drop/VDD_SW 1.5233 %, drop/VSS 1.6026 % (at most 1.9)
   figures: setup_slack_ns=0.073947 hold_slack_ns=0.006028 power_mw=297.38 cell_area_um2=3774.6

The project's checks on the trial build: ``mahseer-clamp-check`` 260
outputs clamped and no remapped cell; ``flat-timing`` PASS in 6 modes and
corners (setup +60.8 ps at SS, hold +5.2 ps at FF); ``hold-buffers`` 6,128;
``mahseer-scan-shift`` SCAN SHIFT PASS; ``fourstate-reset-final`` and
``fourstate-power-off-final`` PASS; ``chip-drop`` PASS, worst VSS
``u_slice3`` 2.509% at 1.25 times peak, with the slice's drop from the
clean run; ``mahseer-slvt`` PASS (chip 8.4%).

The project's own checks in the clean run
-----------------------------------------

Every one passed; ``make -k`` went on past the top's sign-off.

==============================  ==============================================================
Target                          Result
==============================  ==============================================================
mahseer-check                   channels 8.91 um (at most 12), every floorplan, scan and
                                supply target PASS
slice-scan-shift,               4 slice chains and 39 top chains, SCAN SHIFT PASS;
mahseer-scan-shift              check-scan-shift-bad 3 passed
flat-timing                     PASS in 6 modes and corners; check-flat-timing-bad 1 passed
mahseer-clamp-check             260 outputs of 4 switched slices clamped
slice-slvt, mahseer-slvt        PASS: slice 6.0%, top 16.5%, chip 8.1% SLVT (at most 25%)
slice-utilization               53.5% of the core, target 53% (-0.7, +1.5)
slice-ir-maps, mahseer-ir-maps  maps of every rail written
chip-drop                       PASS, worst VSS ``u_slice3`` 2.509% at 1.25 times peak
hold-buffers                    6,936 in the chip (limit 15,700); check-hold-buffers-bad 3
                                passed
check-routed-bad                clamp 2, SLVT 1, utilization 2 (55.8% for the short core),
                                drop maps 2, columns 2 and chip drop 2 bad inputs, all failed
                                as they must
check-frozen-bad                slice sized for 52% and top with 12 um gaps both stop
fourstate (RTL and netlists)    post-reset and power-off PASS on the RTL, the synthesized
                                and the final netlists
==============================  ==============================================================

``make handoff check-handoff-bad`` then wrote both packages (19 and 29
files with their manifests), read every SDC back in a plain timer, and
gave 9 passed, 0 failed, in 4 min 40 s. The whole ``make -k signoff`` took
83 min 19 s on this machine (15 cores), from 03:36 to 05:00 UTC.

Hold buffers
------------

``make hold-buffers`` counts the cells that hold repair added (instances
named ``hold<N>``) and traces each chain back through the port buffers to
where it starts. Release 1.0 is its own release run's final netlists
(2026-12-20-release, commit 94a94cd), read by the same script.

=====  ==============================================  =======  =======  =======
Level  Where the chain starts, and what it feeds       1.0      303e0e2  50c6140
=====  ==============================================  =======  =======  =======
slice  ``upd_wdata`` inputs, into registers            756      97       97
slice  descriptor inputs, into registers               600      366      366
slice  other inputs (controls, scan), into registers   56       6        6
slice  logic and registers, into SRAMs and the         816      0        0
       inverters before them
slice  registers, into registers (shift paths)         271      17       17
slice  logic, into logic, registers or ports           24       1        1
slice  total                                           2,523    487      487
top    descriptor inputs, into slices                  2,561    2,517    2,161
top    logic (clamps), into result ports               353      61       0
top    registers, into registers                       168      165      53
top    slices, into registers and logic                112      255      0
top    logic, into registers                           164      32       15
top    other                                           38       10       3
top    total                                           3,396    3,040    2,232
chip   eight slices and the top                        23,580   6,936    6,128
chip   hold cell area (um2)                            2,113    507      457
=====  ==============================================  =======  =======  =======

The limit of release 1.1 is 15,700, and both builds meet it with room. In
the slice, what remains is the
descriptor inputs, whose minimum stays 0 and whose port registers stand on
gated subtrees behind the mean, and the one delay cell that 97 of the 384
bits of ``upd_wdata`` still take behind ``u_gate_port`` (corrected after
the record was first written, which said most bits). At the top the descriptor
inputs keep one or two delay cells a bit: a check across both levels
charges the derates on the top's path to each slice pin, about 600 ps long
at SS, and hold repair keeps 5 ps in hand (design review C1). The top's
register paths, its scan chains and broadcast stages across its tree's two
main branches, were not reordered; in 50c6140 they keep 53 buffers.

Causes and fixes
----------------

SRAM clock taps. Release 1.0 hung the SRAMs on the register tree by hand,
and the taps missed the planned advance both ways (1.0, slice clock stage)::

    flow: u_ct.u_way0_bank0.u_macro clock at 150.6 ps, 64.4 ps ahead of the registers
    flow: u_ep.u_way0_bank1.u_macro clock at 270.4 ps, -55.5 ps ahead of the registers

The fakeram inputs ask 50 ps of hold, so every input of a late SRAM took one
to three buffers: about 800 a slice, counting those behind the inverters
that feed the write data. The tree builder builds a clock pin's latency as
skew, so each SRAM clock pin now gets -65 ps of latency, and all twelve
run ahead of the registers' mean by 36.5 to 44.6 ps at SS at the clock stage. No
SRAM input needs a hold buffer, and the worst keeps 26.7 ps at FF.

Slices behind the top's registers. The top's tree builder balances a slice
pin with an insertion between the earliest and latest sink of the slice's
view (1.0, top clock stage)::

    flow: u_slice3 clock pin at 351.0 ps, its registers +38.9 ps from the top's
    flow: slice registers -6.8 to +38.9 ps from the top's, with 196.4 ps of insertion in the slice

A descriptor enters at the top's mean, so a late slice needed about 2,400
buffers at the top, in front of its pins. The top's clock stage now builds
the tree with six slice pin latencies, keeps the best, and delays each
slice still ahead by one buffer (trial build of 50c6140)::

    flow: slice latency 0 ps: slices 30.1 ps apart, the latest +29.0 ps from the top's registers at FF
    flow: slice latency -5 ps: slices 3.2 ps apart, the latest -10.2 ps from the top's registers at FF
    flow: slice latency -5 ps
    flow: u_slice3 clock delayed by BUFx2_ASAP7_75t_L, 0.4 ps from the top's registers
    flow: u_slice7 registers +8.3 ps from the top's at the slow corner, -0.3 ps at the fast

Minimum budget of the inner edge. The slice budgeted its update and control
inputs with a minimum of 0, as if they came from chip pins. In 1.0 at FF
before repair::

    -> upd_wdata[258] ... input external delay 0.0 ... slack -24.9 (VIOLATED)

They come from the top's broadcast flops. In a trial top the least delay
from a launching register's clock to a slice pin was 47 ps at FF with
derates, the launching registers stood -8.5 to +0.1 ps from the top's mean,
and the flow now keeps every slice within 8 ps of the top's registers.
The minimum is 30 ps in every mode (derivation beside the maximum budgets
in the slice's port constraints). Flat timing proves it:

============================  ========  ========
Inputs of the inner edge      FF (ps)   SS (ps)
============================  ========  ========
``upd_wdata``                 +52.7     +134.8
``upd_addr``                  +46.7     +119.9
``upd_table``                 +71.2     +169.9
``upd_valid``                 +48.7     +117.7
``upd_write``                 +56.0     +138.7
``upd_slot``                  +94.6     +218.7
``lookup_en``                 +43.6     +114.9
``default_action``            +47.5     +123.1
``rst_n``                     +53.0     +128.2
============================  ========  ========

These are the worst hold slacks, in the functional mode, of paths through
each group of slice pins, queried with ``report_checks`` in a session that
``make flat-timing``'s script had set up on the trial build of 50c6140
(shift mode gives the same at FF). The query itself is not part of ``make
signoff``; flat timing's worst hold over the whole chip, which covers these
paths, is +5.2 ps at FF in every mode.

Descriptor inputs. Their minimum stays 0, so their hold buffers are
expected, and they belong in the slice, where the port registers sit on
gated subtrees behind the mean. The top adds a margin of its own at a slice
pin only through the view, and the views carry no clock uncertainty: the
FF view written with 100 ps of hold uncertainty has the same hold table for
``upd_wdata[258]`` (first entry 80.43 ps) as the one written with 8 ps. So
the top's 8 ps is the only margin applied at the top, as in flat timing.
What the top still adds on these paths (2,517 buffers, one a bit) is
the derate on the clock paths of the top's reference register and the
slice's capturing register below their common point.

Registers into registers. In the slice these were shift paths hopping
between clock gate subtrees: 1,864 such hops in the four chains, with the
derates acting on some 80 ps of unshared clock path on each side at FF. The
chains now visit one gate's flops at a time, the ungated flops last, and
the slice's register-to-register hold buffers fell from 271 (``make
hold-buffers`` on 1.0; a rougher trace had given about 490) to 17. At the
top the chains are stitched before the tree exists, and the shift and
broadcast spine paths that cross its two main branches keep their buffers
(165 buffers).

Delay cells. Hold repair now takes the kit's HB delay cells (R flavour),
which the kit's own flow bars. One gives the delay of two or three buffers.

Further fixes found on the way, each in a trial build:

* The top's repairs took the port buffers of ``bus_in_valid`` and
  ``bus_rst_n`` out (``fail port_buffers: 2 ports meet logic with no buffer
  or pad between``); global route now buffers any input left bare.
* Flat timing in shift mode at FF found the scan enable pins of the APB
  registers, which run on ``clk`` in test mode, 3.1 ps short
  (``shift ff hold -3.1 ps, 8 failing``). A delay cell now stands ahead of
  ``scan_en``'s port buffer, whose setup has ten periods to spare.
* Sign-off's shift mode found the inner edge 8.8 ps short at FF while only
  the functional mode had the new minimum; both modes now take it.
* The clamp netlist check failed on a trial top: a setup repair had rebuilt
  the clamp AND of ``u_slice7/scan_out[1]`` into ``remap16843``, and hold
  repair had put HB delay cells, which the check did not take for buffers,
  between five of slice 7's outputs and their clamps. The check now passes
  delay cells as it passes buffers. Commit 303e0e2 made the clamp cells
  dont_touch, which failed the clean run as above; 50c6140 instead keeps
  the top's setup repairs from rebuilding logic.

Before and after
----------------

Figures of sign-off's ``report.json`` and of ``make flat-timing``: release
1.0 from run 2026-12-20-release, and commit 50c6140 with its slice from the
clean run of 303e0e2 (the same slice) and its top and flat timing from the
trial build. Power is at TT on the workload; the logic's share leaves out
the SRAMs at the slice (``macro_power_mw``) and the slices at the top.

=======================================  ===========  ===========
Figure                                   1.0          50c6140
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
=======================================  ===========  ===========

No setup slack was given away: it rose by 14.9 ps in the slice, by 30.5 ps
in flat timing, and by 13.7 ps at the top. The top's longer tree costs
clock power, and the fewer hold cells save about as much in the logic.

What failed or went unchecked
-----------------------------

* Release 1.1 has no clean run yet: the clean run at 303e0e2 failed the
  top's sign-off, and the fixed commit 50c6140 was checked on a trial
  build only. That build ran sign-off's checks on the top except bench,
  coverage, mutants (the RTL and bench are those of the clean run) and
  levels, which needs the slice's run in the same build folder; the
  project's checks that read the top (clamps, flat timing, hold buffers,
  scan shift, four-state runs on the final netlists) ran on it too.
* The top's figures in ``runs/signoff.csv`` were written by the trial
  build's run. The clean run had compared with figures from a still
  earlier top and failed on one (4,676 excepted endpoints, recorded as
  4,677).
* DRC saw only sign-off's draws: on the clean run's slice the default draw
  and seeds 2 and 3 (``--only drc --seed N``, each in its own folder), 132
  of 342 windows by ``scripts/drc_windows.py``, no marker beyond the stock
  classes; on the trial top the default draw, 652 of 3,256 windows. The further draws of release 1.0 ran on 1.0's layouts
  and were not repeated.
* The inner edge's hold slacks above come from a query outside ``make
  signoff``. Design review C1 to C5 records what a review of the changed
  clocking found; C4 leaves the top's own hold analysis at slice inputs
  optimistic by about 7 ps at FF, which only flat timing sees.
* The grid pictures (``images/*_grid_small.png``) were drawn from the
  trial build of 50c6140; the drop maps of release 1.0 were not redrawn.
* Nothing in this run times the scan shift, and the SRAM views are typical
  only, so every slack at an SRAM and every power and drop figure is an
  estimate.
