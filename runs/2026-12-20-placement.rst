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
slices 3 and 7, through six buffers on a long wire. Both went to the RTL's
and the constraints' owners, and neither shows in the present RTL.

Not done or not checked
-----------------------

The top has no scan chains yet, so its layout check fails on scan, and
VDD_SW is not yet split from VDD over the east column. Hold was not timed,
and no clock tree was built.
