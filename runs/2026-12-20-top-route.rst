Slice floorplan fixes and the routed top
========================================

In this run the slice's two SRAM placement fixes moved into its floorplan,
and the slice was rebuilt. The top was then placed again on the routed
slice's hand-off views and taken through clock trees, routing, fill, GDS
and its hand-off views (``make mahseer-route``). After that it went through
one whole sign-off run (``build/signoff/mahseer.full``). The picture of the
routed top is ``build/mahseer/mahseer_routed.png``.

Slice floorplan
---------------

The floorplan now moves the class SRAM 16 nm onto the M4 tracks. It also
raises each stacked SRAM to two M4 pitches above the one below, up to
288 nm into the core margin at the top of a column. Before this run the
clock tree stage did both. The grid is now built around the macros where
they stand, so the supply vias no longer have to be moved after it. The
macro checks of scan stitching and detailed placement now accept macros
inside the die rather than the core::

    flow: u_range.u_class.u_macro moved by 16 nm onto the M4 tracks
    flow: u_ct.u_way0_bank0.u_macro raised by 288 nm
    flow: 0 routing violations left

The rebuilt slice routes without markers. The figures below are the
flow's own. The earlier column is taken from the slice's routing record.

=================================  ===================  ===================
Figure                             Fixes at clock tree  Fixes in floorplan
=================================  ===================  ===================
macros moved by the clock tree     7                    0
router markers                     0                    0
hold buffers, tree and route       2,093 and 754        2,063 and 460
clk arrival after tree, SS, FF     215.3 and 140.3 ps   212.1 and 131.2 ps
insertion in the SS view           206.3 ps             196.4 ps
setup and hold slack, final        not recorded         +63.1 and +9.0 ps
=================================  ===================  ===================

``make slice-ci mahseer-early`` passed from an empty build folder in
6 min, with the equivalence check (exit 0), the layout check, the
project's own checks on their bad inputs and both early sign-offs. The
top now reads the routed slice's views, so ``mahseer-early`` now builds
the routed slice first. The slice's own sign-off was not run again.

Top clock trees
---------------

The tree builder treats each slice's clock pin as a sink with the
insertion delay of the slice's timing view (its clock tree path), so clk
reaches the slice pins ahead of the top's registers. Clock latency set on
the pins was not needed. After the tree, each slice's registers, counted
as the pin's arrival plus the slice's mean insertion of 196.4 ps in its SS
view, lie within 18 ps of the top's registers::

    flow: clk mean arrival at the top's registers 551.9 ps at the slow corner, 359.5 ps at the fast
    flow: u_slice3 clock pin at 367.7 ps, its registers +12.3 ps from the top's
    flow: slice registers -17.8 to +12.3 ps from the top's, with 196.4 ps of insertion in the slice

The slice pins lie up to 625 um from the clk port, so they are reached
after 300 to 370 ps. The top's registers then come out at about 520 ps,
which is the insertion needed to balance them with the slices' registers.
bus_clk and pclk have trees of 87 and 10 buffers, against 239 for clk.

Routing and GDS
---------------

Hold and setup were repaired at SS and FF after the tree (668 hold
buffers) and on the global routes (1,685, most of them for shift-mode hold
with ``scan_en`` freed, as in the slice). The repairs take the port
buffers of ``rst_n`` and ``scan_en`` out, so the global route stage puts
one on each port again after them. Signals use M2 to M7, the slices block M1
to M6 under their outlines, and M8 and M9 carry only the grid. Global
routing left 26 overflowed edges, which detailed routing absorbed.
Detailed routing ended with 0 markers and 0 antenna violations, and
1,031,171 um of wire. The ASAP7 kit has no antenna rules. Fill placed
225,345 cells. The GDS merge now copies the slice's own GDS into its cell
and gives the slice's vias names of their own, because their names can
match the top's vias while their shapes differ. The stages from the placed top
to the hand-off views took 4 min 31 s on 8 threads, and 5 min 9 s from
global routing on with the port buffers.

====================================  ==============  ==============  ==============
Figure                                Placed views    Routed views    Routed top
====================================  ==============  ==============  ==============
stage                                 placement       placement       final, extracted
cells (no fill)                       25,760          25,461          28,666
SLVT share                            9.6%            7.5%            12.6%
utilization                           79.7%           79.7%           79.8%
clk worst setup slack                 +13.1 ps        +29.5 ps        +15.1 ps
bus_clk worst setup slack             +88.2 ps        +134.2 ps       +30.7 ps
path delay group (rst_n)              +48.8 ps        +392.8 ps       +13.6 ps
hold, SS and FF                       not timed       not timed       +4.9 ps
router markers                        --              --              0
====================================  ==============  ==============  ==============

Sign-off
--------

The whole run (``build/signoff/mahseer.full``) was stopped after 48 min,
while DRC had finished 174 of its 652 windows. At that rate it would have
needed about another hour. LVS, clocks, sdc, constrained, exceptions,
levels, goals and record had not reported by then. The checks that
reported were::

    PASS  lock, size, structure, placement, crossings, equiv, parasitics, corners,
          grid, coverage, macros, gatesim, rtl, routing (6 of 6), mutants
    N/A   rebuilt, frozen, antenna
    FAIL  design  fail macros: 1 macros of the RTL are missing from "macros": mahseer_slice
    FAIL  slack   fail setup/func/SS: -0.023402 ns (at least 0), rst_n to u_clamp7.u_rst_sync.u_bypass.u_select/A2
                  fail recovery/func/SS: -0.01946 ns (at least 0), rst_n to u_port_gate0.u_rst_sync.stages[6]$_DFF_PN0_/RESETN
    FAIL  power   fail period/pclk: the workload test=workload runs pclk at 2.5 ns, and the mode func signs it off at 10 ns
    ERROR ir      the workload's power is not known

The remaining groups were then run with ``--only`` into
``build/signoff/mahseer.rest``. There the bench passed (16 of 16), and
electrical failed on ``port_buffers`` because ``rst_n`` and ``scan_en``
met logic at their ports. The port buffers were added in the global
route stage and the top was routed again. Then slack, electrical, clocks,
parasitics, corners, equiv and placement were run into
``build/signoff/mahseer.fix1``. Electrical now passes (19 of 19)::

    FAIL  slack   fail setup/func/SS: -0.035348 ns (at least 0), rst_n to u_clamp7.u_rst_sync.u_bypass.u_select/A2; 15 of 14804 endpoints miss
                  fail recovery/func/SS: -0.028126 ns (at least 0), rst_n to u_port_gate0.u_rst_sync.stages[6]$_DFF_PN0_/RESETN; 32 of 64 endpoints miss

The clocks check of this run, and sdc, constrained and exceptions of the
previous one, were still in their timing audits after 20 and 33 min when
the runs were stopped.

Only paths from the two asynchronous inputs miss, in func and sw_off at
SS: 6 setup and 32 recovery endpoints from ``rst_n``, and 9 setup
endpoints from ``pwr_sw_good`` (-16.8 ps) in ``u_clamp7``. Every clocked
path passes in all three modes, and hold is met with at least +3.4 ps at
FF. The constraints bound both inputs by one clk period with
``-ignore_clock_latency``, but their input delay counts from the
reference register. That register sees the clock about 575 ps after the
port at SS, so these nets have only about 258 ps to cross the die from
the south edge, up to 650 um. The flow's reference arrival is about 25 ps
earlier than sign-off's, and the flow passed these paths by 13.6 ps. Two
tries were dropped. Repair against a bound 60 ps tighter for ``rst_n``
alone ended at -284 ps on global routes, and ``repair_routed_timing`` with
a 45 ps margin gained nothing. The fix belongs to these two constraints,
the places of the two pins, or a shorter top clock tree.

The ``design`` failure needs ``mahseer_slice`` in the ``macros`` list of
``design.json``, and the power failure needs a workload run that keeps
pclk at 10 ns. A window of the workload after the tables are loaded
(``from_ns``) did not change the verdict, so it was taken out again.

DRC stopped too early to be judged. All 174 finished windows lie over
the spine, and each holds markers. The most frequent categories at the
top do not occur in the slice's passing run::

    117354 M5.AUX.3     39262 M5.W.5     38712 M5.S.2     25014 V7.M8.AUX.2
      4438 V6.M7.AUX.2   2918 M6.AUX.3    1840 M6.S.1

The via enclosure markers V4.M5.AUX.2 and V5.M6.AUX.2 occur at both
levels.

Not done or not checked
-----------------------

DRC and LVS of the top did not finish, and the M5 and via markers above
are not explained. The levels check needs the slice's own whole run to
pass on its rebuilt GDS, which was not rerun, and that run still failed on
drop when it was last run. Sign-off's clocks, sdc, constrained,
exceptions, goals and record had not reported on the routed top when this
record was written, and power and drop could not be judged. The
final netlist was proved equal to the synthesized one on the rerouted top
(equiv), and to the RTL only on the first routed top (rtl). No scan shift was simulated through the chains, and the
top's timing views were not checked against flat timing. The bump feed
points come from the placed top, whose grid the later stages keep.
