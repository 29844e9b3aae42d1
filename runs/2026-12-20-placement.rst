First placements of the slice and the top
=========================================

These runs took both levels through detailed placement at the slow corner,
with ideal clocks, 5% derates, the setup uncertainty of each clock, scan
flops in the slice and the instantiated clock gates.

Hold bands at the slice's macros
--------------------------------

The first floorplan kept room for the fakeram hold buffers with a 4 um
band in front of each macro's pin edge, held to 40% cell density. Global
placement filled the compare channels, but legalization treated the bands
as closed and moved the cells out of both channels, up to 85.3 um, which
added 16% of wire length and left the setup slack at -591.7 ps. The worst
path crossed the emptied channel twice, from an update register
to a read-data register, through an inverter loading 29.9 fF.

The bands are now 1.5 um wide and closed to cells, so that global placement
already keeps out of them. A band in front of an endpoint macro covers
126 um2, room at full density for about 1,400 of the smallest buffers,
against five buffers for each of its 138 inputs that the fakeram hold time
asks for. The bands must be removed before hold repair.

=====================  ===========  ===========
Figure                 40% bands    1.5 um bands
=====================  ===========  ===========
max displacement       85.3 um      28.7 um
HPWL after legalizing  +16%         0%
clk setup slack        -591.7 ps    +31.2 ps
=====================  ===========  ===========

Both runs used the same RTL and the same constraints, apart from the
false path on ``scan_in`` that the constraints dropped later.

Slice with the present RTL
--------------------------

==========================  ==========================================
Figure                      Value
==========================  ==========================================
core                        176.3 x 168.2 um (53% of cells, taps, macros)
cells after placement       14,341 without taps, SLVT 5.3%
utilization                 53.4%
clk worst setup slack       +42.2 ps (limit -42 ps)
scan                        4,009 flops in four chains of 1,000 to 1,003
scan enable tree            251 buffers and inverters, 15 levels
==========================  ==========================================

Top with the present RTL
------------------------

The die is 439.8 x 734.1 um, with 8.9 um between slices, 8.6 um to the die
edge and a 61.3 um spine. Global routing after placement ended without
overflow. It used 18.9% of M3, 17.3% of M5 and 4.7% of M7 over the die,
and its tightest spot, at (197.2, 109.4) um, asked 117% of the tracks that
detailed routing can fill, with 0.4% of the die above 100%. Such spots lie
at the inner edges of the west slices, where the engine, the broadcast
stages and the read-back capture meet their 810 inner pins, not in the
through traffic of the bus. The spine stays at 60 um, since
a narrower one would crowd those pin fields further.

==========================  ==========================================
Figure                      Value
==========================  ==========================================
cells after placement       24,823 with 4,328 port buffers, SLVT 9.3%
utilization                 79.6% (slices counted whole)
clk worst setup slack       +61.5 ps (limit -42 ps)
bus_clk worst setup slack   +23.7 ps (limit -48 ps)
path delay group            +182.7 ps
==========================  ==========================================

Two earlier runs of the same floorplan, on earlier top RTL, missed. In one
the path delay group failed by 275.0 ps on combinational paths from
``rst_n`` through the enables of the port gates and clamps to the ready and
result outputs (728 ps against the 453 ps that the reset's 833 ps bound
leaves after the 380 ps output budget). In the other ``clk`` came to
-40.0 ps on the broadcast from ``u_bcast.half_data[1]`` to ``upd_wdata`` of
slices 3 and 7, through six buffers on a long wire. The RTL's broadcast
stages and the reset gating were reworked after these runs, and neither
path shows in the present RTL.

Top scan chains and supplies
----------------------------

The top's own flops are now swapped for SDFH scan flops after the power
grid (4,407 of them) and stitched after global placement into seven
chains, one clock and the VDD rail each. The flops of each clock are cut
into bands of equal count by height, and each chain snakes through its
band in 10 um columns. The seven chain ports are held to the south edge
under the spine, because their nets exist only after stitching and the
pin placer had first put them at the die corners, 200 um from the first
flops. The 64 flops of the reset synchronizers have an asynchronous reset
and no scan twin, so they stay off the chains, as in the slice. The first
stitch stopped on ``scan_out[0]``, because the flow's map of chains to
clocks had the name of a variable that the constraints also set, and the
constraints are read after the settings. The map is now
``scan_clock_chains``.

==============  ========  =====  ======================================
Chain           Clock     Flops  Manhattan wire, flops and return (um)
==============  ========  =====  ======================================
32              clk       793    2,791 and 78
33              clk       793    2,836 and 297
34              clk       793    2,719 and 133
35              clk       792    3,651 and 447
36              bus_clk   577    2,397 and 257
37              bus_clk   577    2,140 and 503
38              pclk      82     269 and 9
==============  ========  =====  ======================================

The long returns come from chains that end far from the south edge: 33
and 35 on the nine ``clamp_open`` flops beside each east slice, 180 um
east of the spine, and 37 in the upper bus stage. The scan enable reaches 4,407 flops, two clock gates and the eight slices
through 234 buffers and inverters in 26 levels, with at most 47 loads on
a net.

The east slices' supply pins now join VDD_SW and every other cell VDD.
The power grid keeps the top's rails and M5 to M7 straps on VDD and VSS.
Over each east slice a grid of its own lays M7 and M8 straps of VDD_SW and
VSS, and the M9 straps over the east column are VDD_SW and VSS, with VDD
and VSS over the west column and the spine. A pair of M8 straps, VDD and
VSS, 1 um wide, runs along each channel between slice rows and along both
margins across the whole die. It brings VDD to the always-on rows of the
east column and joins VSS of both columns in metal. In the first channel
east of the spine, the VDD strap has 18 vias down to M7 and the VSS strap
nine vias up to the M9 straps::

    flow: 4 slices on VDD, 4 on VDD_SW east of 250.56 um
    flow: bumps on a 50 um pitch: 35 VDD, 28 VDD_SW, 63 VSS
    [INFO PSM-0040] All shapes on net VDD_SW are connected.

Three faults of the first grid were mended. The north margin's VDD strap
came within the east slices' 1 um halo, lost its east half and was
replaced by a 0.15 um repair strap, so the margin straps are now centred
between the halos. The east M9 straps, trimmed at their last via, began at
32.3 um, which left a VDD_SW bump of the bottom row (pad from 17 to 33 um)
with a pin 0.7 um long. The grid is now built untrimmed, and every bump
pin covers its whole 16 um pad. The M8 and M9 pairs were centred 0.8 um west of the bump
columns and now sit on them. The grid's channel repair still adds a narrow
VDD and VSS strap on M9 along the east margin, over always-on rows.

The bump sites are written as five feed points a bump, on the strap under
each pad, into ``build/mahseer/bump_sources.toml`` by
``scripts/bump_sources.tcl``, in the form of the power analysis's sources.
``scripts/check_supplies.tcl`` holds the placed top to the supply plan,
and fails on the bad input that ``tests/cases/bad_layouts.tcl`` writes::

    check_supplies: PASS slice_supplies: 8 slices on their nets, every strap reached
    check_supplies: PASS east_clamps: 412 cells of u_clamp4, u_clamp5, u_clamp6, u_clamp7 on VDD rails
    check_supplies: PASS bumps: 35 VDD, 28 VDD_SW, 63 VSS

The worst ``clk`` path is still an engine hash path, now from
``u_engine.lane_q[323]`` to ``u_engine.high_q[12]``, and its scan flops
take 114 ps from clock to output and 34 ps of setup. The worst path of the
path delay group is now ``rst_n`` into the reset bypass of ``u_clamp4``,
48.8 ps inside its one-period bound. The figures below compare the top
before and after this run.

==========================  ======================  ======================
Figure                      One supply, no chains   Chains and VDD_SW
==========================  ======================  ======================
cells after placement       24,823, SLVT 9.3%       25,760, SLVT 9.6%
utilization                 79.6%                   79.7%
clk worst setup slack       +61.5 ps                +13.1 ps
bus_clk worst setup slack   +23.7 ps                +88.2 ps
path delay group            +182.7 ps               +48.8 ps
tightest routing spot       117%, 0.4% over 100%    116%, 0.4% over 100%
global route wire length    1,043,520 um            1,086,845 um
bumps (VDD, VDD_SW, VSS)    63, 0, 63               35, 28, 63
==========================  ======================  ======================

The limits are -42 ps on ``clk`` and -48 ps on ``bus_clk``. The flow from
the top's floorplan through its checks took 80 s on 8 threads.

Not done or not checked
-----------------------

Hold was not timed, no clock tree was built, and shift mode was not
timed. The grid's static drop was not analysed, and no scan shift was
simulated through the top's chains. The top's last netlist was not
checked for equivalence with the RTL.
