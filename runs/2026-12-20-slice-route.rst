Slice from placement to GDS and its first sign-off
==================================================

The placed slice of the placement record was taken through the clock tree,
global and detailed routing, fill and the final database
(``make slice-route``), and then through one whole sign-off run
(``make slice-signoff``, into ``build/signoff/slice.full``). The stages from
the placed database to the hand-off views take about two minutes on 8
threads. The layout picture of the routed slice is
``build/slice/slice_routed.png``.

Clock tree
----------

The tree is built with SLVT buffers and the clock wire estimated on M5. The
first tree, of LVT buffers behind the instantiated ICGx1 gates, reached the
registers 335 to 347 ps after the clock port at SS. SLVT buffers brought
that to 221 to 237 ps, and gates of four times the drive (85 of them,
swapped to ICGx4 SLVT) took a buffer level off most gated subtrees, for 205
to 219 ps and 161 tree buffers. The SRAMs are taken off the clock before the
tree and hung on it afterwards, each through one buffer at a sink of the
ungated tree and one at its clock pin. They were meant to be clocked 50 ps
ahead of the registers, so that their 50 ps input hold costs little. The
sinks near the endpoint columns arrive late, so the endpoint SRAMs came 11
to 39 ps after the registers' mean and the others 2 to 71 ps before it.

The slice's insertion delay, the registers' mean clock arrival at SS, is
213.6 ps in sign-off (``clock_arrival_clk_func_SS_ns``, 211.7 ps in the
first whole run), against the budget of about 200 ps. The SS timing view,
written without a driver on ``clk``, gives 206.3 ps, which is the figure
that the top balances against. Skew is 28.1 ps, clock slew 35 ps at TT and
port skew 18.5 ps::

    flow: clk mean arrival at the registers 215.3 ps at the slow corner, 140.3 ps at the fast
    flow: ss view: clk mean arrival at the registers 206.3 ps

Hold repair at SS and FF added 2,093 buffers after the tree and 754 after
global routing. Most go to the 680 descriptor and update inputs, whose hold
budget counts from the mean arrival with no delay, so that each input needs
about 16 ps for the 8 ps uncertainty and the flop's hold time.

Routing
-------

Global routing ended without overflow, using about 21% of M2 to M6, and
the tightest spot asks 134% of what detailed routing can fill, over the
pin edge of the contract column. Timing was -71.5 ps before the repair on
routed estimates and +74.5 ps after it. The first detailed routes failed at the
SRAMs, on two faults of the floorplan:

- The class SRAM stands 32 nm off the M4 track grid (its y of 50.96 um is
  no multiple of the 48 nm pitch), so the router found no way into any of
  its 75 pins.
- The stacked SRAMs abut. The lowest pin of each upper macro lies 48 nm
  above the macro below, and M4 must keep 72 nm from wide metal, which left
  14 markers on six nets. A gap of one pitch still left six markers
  between the macros' own obstructions.

Since the stages through detailed placement stay as they are, the clock
tree stage now moves the class SRAM 16 nm onto the tracks and raises each
stacked SRAM to two pitches above the one below (up to 288 nm into the core
margin), with the vias from its supply bars to the M5 straps. Detailed
routing then ended with no marker. Both moves should go into the floorplan,
after which the stage finds nothing to move.

Filling with plain fillers after routing placed 413,085 cells. Decaps and
fillers placed ahead of detailed routing need 53,689, and the router keeps
clear of their first metal.

Sign-off
--------

The whole run took 12 min 16 s and ended SIGNOFF FAIL, with 20 checks
passed. DRC (0 markers beyond the stock rules), LVS, routing, placement,
grid, clocks, sdc, equiv and rtl passed. The failures were::

    FAIL  electrical   fail slew/func/SS: 35 pins over; worst u_update.upd_rdata[242]$_DFF_P_/SE 0.371 ns (at most 0.32)
                       fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
    FAIL  slack        fail hold/shift/SS: -0.022707 ns (at least 0), scan_en to u_update.port_wdata[7]$_DFF_P_/SE
    FAIL  ir           fail drop/VSS: 0.543 % (at most 0.5), 3.8 mV at clkbuf_leaf_1_clk (48.546, 64.8)
    FAIL  bench        fail run/test=apb_errors: BENCH FAIL: a RELOAD while TABLES_VALID[0] is 0 completed without slverr (cycle 6717)
    FAIL  gatesim      fail synth/test=workload: BENCH FAIL: slice 0 gave a result (tag 0x113) for no accepted descriptor (cycle 0)
    ERROR coverage, mutants (the same apb_errors run), record (runs/signoff.csv has no row for slice)

The scan enable caused the first two. Functional mode holds ``scan_en`` at
0, so placement gave it no port buffer, and the repairs saw neither the
slews of its tree nor the hold of its paths into the scan flops, which
shift mode times. The clock tree stage now buffers the port, and the
repair on global routes frees the enable for the slew and hold repairs.
A first fix repaired only the enable's port net, and the slews of the
constant tree behind it stayed unseen (12, then 27 pins over). Slews are
now held 20% under their limits, because the enable's long nets came out
about 10% slower extracted than estimated.

The groups that the layout changes were run again with ``--only
timing,layout,decks,logic`` into ``build/signoff/slice.fix4`` (10 min
18 s). Of these, only the drop still fails::

    FAIL  ir           fail drop/VSS: 0.56371 % (at most 0.5), 3.95 mV at clkbuf_leaf_1_clk (48.546, 64.8)
    SIGNOFF FAIL slice (not signed off): 20 passed; failed: ir; not applicable: frozen, antenna

==============================  ==================  ====================
Figure                          First whole run     After the fixes
==============================  ==================  ====================
setup slack (SS)                +68.0 ps            +93.9 ps
hold slack, worst mode          -22.7 ps (shift)    +9.0 ps (func, FF)
pins over their slew            35                  0
scan_en port buffer             none                BUFx4
hold buffers, tree and route    2,094 and 601       2,093 and 754
IR drop VDD, VSS                0.48%, 0.543%       0.47%, 0.564%
clock latency at SS             211.7 ps            213.6 ps
DRC and router markers          0 and 0             0 and 0
wire length                     442,694 um          446,448 um
power at TT                     34.3 mW             34.3 mW
placed cells                    16,938              16,953
==============================  ==================  ====================

Not done or not checked
-----------------------

The static drop on VSS misses the slice's share of 0.5%, at a clock
buffer in the first compare channel, 2.7 um from the nearest M5 strap. The
grid belongs to the power grid stage, which was not changed. The bench,
coverage and mutant checks fail on the ``apb_errors`` run, and every gate
simulation, of the synthesized netlist too, sees a result before any
descriptor, so neither rests on the layout. No row was recorded in ``runs/signoff.csv``. The SRAMs have no
layout and stand in the GDS as empty cells, their timing views are typical
only, and power and drop rest on ``macro_mw`` with each fakeram's Liberty
leakage of 0.13 mW on top, so these figures are estimates. The three SPEF
files are the same extraction, since the kit has one set of rules. The top
was not placed again on the routed slice's views.
