Whole sign-off of both levels, and the top's GDS and power grid
===============================================================

Both levels were rebuilt from an empty build folder on a new machine
(``make slice-route mahseer-route``, 5 min on 8 threads) and taken through
whole sign-off runs. Three faults of the top were found and fixed on the
way: the bounds of the asynchronous inputs, the GDS merge, and the M8 and M9
mesh. The final runs, ``build/signoff/slice.full`` and
``build/signoff/mahseer.full``, read one build folder made from empty at
commit 3e7adbd, and both end in SIGNOFF PASS.

Slice
-----

The rebuilt slice is the same layout as before, and its whole run now
passes::

    SIGNOFF PASS slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its VSS drop reads 0.22% (0.564% in the earlier record, which was run on
the layout before the SRAM placement moved into the floorplan). The run
was recorded with ``--record`` into ``runs/signoff.csv``.

Asynchronous inputs
-------------------

Sign-off missed setup by 35.3 ps from ``rst_n`` and 16.8 ps from
``pwr_sw_good``, and recovery by 28.1 ps. Both inputs had a zero input delay
counted from the reference register of ``at_mean_arrival``, which the
clock reaches 575 ps into the top's tree. ``set_max_delay
-ignore_clock_latency`` drops the clock latency at the launching and
capturing pins, but not that reference arrival, so only about 258 ps were
left to cross up to 650 um. The two inputs and ``pwr_sw_on`` now take their
zero delay against the clock itself, so the one-period bound applies to
the wire from the pin to each synchronizer. A trial top with the change
passed every slack item (``exp1.timing``, setup +43.2 ps, hold +5.7 ps at
FF) and its clocks check (33 of 33 items, after a 30 min audit).

GDS merge
---------

The 355,558 DRC markers over the spine of the previous record came from the
GDS merge, not from routing. Deck runs on 20 um clips of the spine, a
channel and a slice traced every M5.AUX.3, M5.W.5, M5.S.2, M6.AUX.3 and
M6.S.1 marker to a slice shape:

- The slice's LEF was named by a relative path, which the reader looked up
  beside the DEF. It found nothing, drew ``mahseer_slice`` as an empty cell
  of no size with only a warning, and so mirrored the east slices about the
  wrong axis (x = 250.56 um instead of 431.136 um). Their wires then lay
  over the spine and the inner half of the west slices.
- Copying the slice's shapes by a cell mapping created no instances, so the
  slice cell held wires and pins but no cells, fill or vias. The missing via
  pads left M5 and M2 to M3 pieces too narrow or too close.

The merge now names every LEF by its absolute path, places each cell's
instances after the copy (353,524 for the slice) and stops when the copy
differs from the block's GDS in instances or two placed blocks overlap.
With the slice's LEF left out it stops on the overlap of two slices. On the
fixed GDS the clips match the slice's own GDS on every M2 to M6 rule, and
the remaining via classes (V6.M7.AUX.2, V7.M8.AUX.2 from the grid's via
arrays) are classes that stock blocks show too.

Top drop and the M8 and M9 mesh
-------------------------------

With the workload at 10 ns ``pclk`` (``+load_pclk_ns=10``, power from
``load_end_ns`` on), the top's power is 297.9 mW, of which the eight
slices take 274.4 mW as ``macro_mw``. The first drop run failed on every
rail. The mesh had 1.6 um straps in pairs on a 25 um pitch, and each rail's
bumps are about 71 um apart, so most of the drop was in M8 and M9 at
0.4 ohm a square. The kit's deck allows M8 and M9 straps of at most 2 um,
so the fix uses more straps rather than wider ones. Two trials were built
side by side and judged by ``--only power,ir``:

- ``exp2``: pairs of 2 um straps on a 6.25 um pitch on M8 and M9. VDD_SW
  and VSS passed, but VDD stayed at 3.44% in the always-on rows at the east
  edge (port buffers and clamps of slices 4 to 7). Those rows got VDD only
  through one M8 strap a channel, across the 180 um of the east column.
- ``exp3``: as exp2 on M9, while M8 carries VDD, VSS and VDD_SW in turn
  across the whole die, with VDD_SW trimmed to the east column (77
  straps). VDD now crosses the east column over the east slices too.

=========  =================  ===============  ================
Rail       First top (exp1)   Pairs (exp2)     Three nets (exp3)
=========  =================  ===============  ================
VDD        3.73%              3.44%            1.48%
VDD_SW     5.54%              1.36%            1.53%
VSS        4.03%              1.66%            1.61%
=========  =================  ===============  ================

The worst points of exp3 lie at the slices' own nodes (u_slice3 and
u_slice7), on top of which the slice's own 0.28% comes. The flow's setup
slack after routing was +69.4 ps on clk and +50.4 ps on bus_clk with the
new mesh (+62.3 and +36.9 ps with the old), and routing ended with 0
markers. Exp3's grid is what commit 3e7adbd builds.

Whole top runs
--------------

The first whole run of the top (``mahseer.exp1``, the old mesh, 48 min of
DRC on 652 of 3,256 windows) passed 27 checks, DRC (0 markers beyond the
stock classes) and LVS among them::

    OPEN  ir      drop/VDD 3.734 %, drop/VDD_SW 5.5373 %, drop/VSS 4.0257 % (at most 1.9)
    FAIL  levels  mahseer_slice: no run of its own has judged this GDS
    SIGNOFF FAIL mahseer (not signed off): 27 passed; failed: levels; open: ir, record

The levels check failed because that top read a slice GDS written in
another build folder. A GDS carries its date, so the slice's run and the
top's must read the same file. ``make signoff`` runs both in one folder.

The second whole run (``mahseer.run2``) read the top rebuilt on the new
mesh, with the slice's own whole run (``slice.full``, SIGNOFF PASS with 28
checks, its figures compared with ``runs/signoff.csv``) in the same build
folder. It passed every check but one and wrote its figures with
``--record``::

    PASS  slack        63 of 63 items passed
    PASS  clocks       33 of 33 items passed, 3066 s
    PASS  ir           3 of 3 items passed (VDD 1.4821 %, VDD_SW 1.5277 %, VSS 1.6074 %)
    PASS  drc          3 of 3 items passed, 3158 s (652 of 3256 windows)
    PASS  lvs          7 of 7 items passed
    FAIL  levels       fail mahseer_slice: no run of its own has judged this GDS
    SIGNOFF FAIL mahseer (not signed off): 28 passed; failed: levels

The top's macro entry gave the slice's hand-off GDS, a byte-for-byte copy of
the GDS that the slice's run judged, and the check found no run for it. The
entry now names that run's report, and a run of levels alone passed
(``mahseer.levels``). The third whole run (``mahseer.full``, commit
fe2e6b6, 47 min) then passed every check and matched the recorded
figures::

    PASS  levels       1 of 1 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS mahseer: 30 passed; not applicable: frozen, antenna, rebuilt, faults

==========================  =================  =================
Figure                      Old mesh (exp1)    New mesh (run2)
==========================  =================  =================
setup slack, SS             +43.2 ps           +60.2 ps
hold slack, FF              +5.7 ps            +4.2 ps
drop VDD, VDD_SW, VSS       3.73, 5.54, 4.03%  1.48, 1.53, 1.61%
clk latency at SS           538.9 ps           493.3 ps
clock skew, port skew       43.6, 36.0 ps      34.2, 25.6 ps
power at TT                 297.9 mW           298.3 mW
placed cells                28,652             29,930
wire length                 1,031,128 um       1,032,555 um
DRC beyond stock classes    0                  0
==========================  =================  =================

Own checks
----------

Each was run on the routed layouts of commit 3e7adbd, the four-state runs
on the RTL and netlists of commit 72bdd44, and each was seen to fail on a
bad input made at run time:

=====================  ===============================================  ===================================
Check                  Result                                           Bad input
=====================  ===============================================  ===================================
scan shift             slice 4 chains (1,003 and 1,000 flops), top 39   one SI pin moved (trace and shift
                       chains, all flush. With ``pwr_sw_good`` at 0     fail on chain 1 only), the top
                       the east chains read their clamp value.          without ``test_mode`` (chains 16
                                                                        to 31 fail)
flat timing            func and sw_off: setup +30.3 ps at SS, hold      slice SPEF with four times the
                       +3.2 ps at FF. Shift passes. Slice registers     capacitance (setup -1,043 ps)
                       5.9 to 30.4 ps ahead of the top's (exp1).
clamps                 260 outputs of slices 4 to 7 clamped, enables    a clamp bypassed, an enable taken
                       from always-on registers and pins                from slice 5
SLVT share             slice 2.6%, top 12.6%, chip 4.4%                 slices of SLVT cells only
slice utilization      54.2% of the core (53% planned)                  half the rows
post-reset             no control output unknown (RTL, synthesized      a bus valid bit without reset
                       and final netlists)
power-off              no unknown in always-on logic, slices 0 to 3 at  an open clamp, slice 4's read data
                       599.1 to 599.7 M lookups/s                       in place of slice 0's
drop maps              one picture a rail from sign-off's output        a rail's file missing, a cut line
=====================  ===============================================  ===================================

The four-state runs were repeated on the final build folder (RTL,
synthesized and final netlists). The power-off run on the synthesized
netlist stopped at its 30 min limit while two whole sign-off runs loaded
the machine, and passed in 6 min 16 s when run alone. The make targets of
these checks are listed in the verification document.
The top's VDD and VSS maps are ``runs/images/mahseer_drop_vdd_1.0_small.png``
and ``mahseer_drop_vss_1.0_small.png``.

Not done or not checked
-----------------------

The SRAMs are empty cells in both GDS files, their timing views are typical
only, and the slices count at the top with the power of their own run, so
power and drop are estimates. The slice's drop is judged at the slice, and
the top's with each slice as one node. The VDD_SW map shows only those
four nodes. The four-state power-off run forces
only the east slices' outputs and SRAMs unknown on the netlists, not their
flops, and runs without timing. The scan shift runs without timing and with
SRAM stubs. The trial
mesh runs judged power and drop alone. The flat timing's clock figures
(slice registers ahead of the top's) were read on the old mesh's layout.
