2026-12-21-eco1: ECO 1 built and signed off on release 1.1's layout
==================================================================

This is the trial of ECO 1 (plan, section "ECO 1"): the ECO's stages and
its whole sign-off run on release 1.1's layouts, with the project's own
checks of the ECO's top. The build folder held release 1.1's slice and top
as release 1.1's release run made them (run 2026-12-21-release-1.1, commit
fec9bda: the same final DEF, netlist and SPEF sums), copied from that run's
folder together with its slice sign-off run. Only the ECO's stages ran on
them, from the commits between 1c30d37 and 970d73c, whose flow and
constraints of the slice and the released top are release 1.1's.

What ran
--------

* ``make eco-synth``: the patch applied to a copy of the sources and
  synthesized with the top's script: 14,259 cells (release 1.1's top:
  14,412), SLVT 0.7%.
* The functional patch (``scripts/eco_patch.py``): 68 registers and 260
  outputs in the scope, 32 cells to create (2 registers), the rest of the
  changed cones matched in release 1.1's netlist by name or by position,
  no dead gate.
* The patch stage placed the 32 cells with every released cell locked,
  kept the supply-good net on M6 and M7, and the repair added 18 buffers to
  the new nets alone (every cell kept its size). The route stage: 0 routing
  violations, 0 wiring faults, 0 antenna violations.
* ``signoff run signoff/mahseer_eco1.toml --record``: every check but
  ``levels``.
* ``make eco-flat-timing check-assertion-path-bad eco-check eco-clamp-check
  eco-slvt eco-scan-shift eco-hold-buffers eco-chip-drop eco-fourstate``
  and ``make handoff-mahseer check-handoff-bad``.

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL mahseer_eco1 (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record
   FAIL  levels       0 of 1 items passed, 0 s
           fail mahseer_slice: no run of its own has judged this GDS; see 'signoff help levels'

The slice's run and GDS were copied from release 1.1's run folder, where
that run judged them, so no run of this folder's own had judged the GDS.
A clean ``make signoff`` builds and judges the slice in the same folder.
The record check wrote the 16 main figures to ``runs/signoff.csv``.

What the ECO changed
--------------------

.. code-block:: text

   PASS  frozen       10 of 10 items passed
         ports, pins, pin_order, outline, placement, clock_tree: 0 changes
         layer/M8, layer/V8, layer/M9: 0 changes
         note: clock_tree: frozen.except allows 2 changes
   figures: cells_added 50, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 98

The two allowed changes of the clock tree are the new sinks
``u_power_sync.stages[0]`` and ``stages[1]``, on the leaf net of the nearest
released ``clk`` register. The 50 cells are the 32 of the patch (the
supply-good synchronizer's 2 registers, 2 tie cells, 3 inverters and its
bypass AO22; in each east group the reset gate, the scan gate, one field
enable gate, and the late-closing enable's two HB4 cells and OR) and 18
buffers on the supply-good net's tree. The handshake gate of each group
took the place of release 1.1's enable gate of ready, valid and three tag
bits, whose fields now have a new enable gate. ``scripts/eco_nets.py`` sorts the 98
rerouted nets: 50 new, 26 released nets whose pins changed (the port
synchronizers' reset nets, ``ports_open`` and the enable nets of each group,
the nets of ``pwr_sw_good``, ``rst_n`` and ``test_mode`` that feed new
cells, one ``clk`` leaf net) and 22 released nets with the same pins whose
wires the router moved to make room.

Before and after
----------------

Release 1.1 from its release run; release 1.2 from this run. Slack in ps,
worst over every path group. Flat timing is ``make flat-timing`` for 1.1
and ``make eco-flat-timing`` for the ECO, both in func, sw_off and shift at
SS and FF.

==========================================  ================  ================
Figure                                      Release 1.1       ECO 1
==========================================  ================  ================
cells added, removed, moved                 --                50, 0, 0
nets rerouted                               --                98
top setup SS (func, sw_off)                 +73.9             +73.7
top setup FF (func)                         +252.2            +246.6
top hold SS, FF (every mode)                +26.8, +6.0       +26.8, +6.0
flat setup SS, hold FF (every mode)         +60.8, +5.2       +60.8, +5.2
top power at TT                             297.38 mW         297.39 mW
top drop, worst rail                        VSS 1.603%        VSS 1.603%
chip drop at 1.25 times peak                2.509%            2.509%
hold buffers in the chip                    6,128             6,128
SLVT share of the chip                      8.4%              8.4%
time from the fall of ``pwr_sw_good`` to    four ``clk``      1258.4 ps at SS,
every east output at 0                      edges after the   691.6 ps at FF
                                            fall
==========================================  ================  ================

The largest setup fall is 5.6 ps at FF in func, within the 10 ps that the
ECO allows without a reason. The top's clock skew at its registers rose
from 30.6 to 36.5 ps in sign-off's figure, with the two new sinks.

Assertion path
--------------

``make eco-flat-timing``, func, the clear arcs enabled in that session alone:

.. code-block:: text

   flat_timing: assertion ss paths from pwr_sw_good to 260 of 260 east outputs: PASS
   flat_timing: assertion ss worst arrival 1258.4 ps at res7_src_group[1], target 1500 ps at SS: PASS
   flat_timing: assertion ss order group 4: latest handshake 579.5 ps (desc4_ready), earliest field 724.4 ps (res4_action[7]), shared spread 95.0 ps, window 23.3 ps, margin 216.6 ps: PASS
   flat_timing: assertion ss order group 7: latest handshake 892.3 ps (res7_valid), earliest field 1039.3 ps (res7_action[5]), shared spread 130.8 ps, window 23.3 ps, margin 254.5 ps: PASS
   flat_timing: assertion ff worst arrival 691.6 ps at scan_out[25] (reported; the target of 1500 ps applies at SS)
   flat_timing: assertion ff order group 4: latest handshake 308.5 ps (desc4_ready), earliest field 368.8 ps (res4_tag[11]), shared spread 49.4 ps, window 16.3 ps, margin 93.3 ps: PASS
   flat_timing: assertion ff order group 7: latest handshake 485.5 ps (res7_valid), earliest field 541.1 ps (res7_action[5]), shared spread 69.2 ps, window 16.3 ps, margin 108.5 ps: PASS
   flat_timing: assertion ss rst_n worst arrival 1320.5 ps at res7_src_group[1], 244 of 244 result outputs with a path through a reset gate (reported, not judged)

The margins of groups 5 and 6 lie between those shown: 237.8 and 237.1 ps
at SS, 105.0 and 104.2 ps at FF. Without the shared segment's spread given
back, the smallest margin would be 35.5 ps (group 6 at FF). On release
1.1's top the same report finds no path to any of the 260 outputs and fails
(``make check-assertion-path-bad``).

A first build of the ECO had let the repair resize the new cells: it
swapped a late-close delay cell of group 7 for a BUFx2, and group 7's
margin came out at -16.9 ps at SS. The patch stage now keeps every cell's
size through the repair, which adds buffers only.

Own checks of the ECO's top
---------------------------

.. code-block:: text

   check_layout: PASS channels: widest channel 8.91 um, at most 12.0
   check_layout: PASS scan_flops: 4407 scan flops, 0 flops left without scan
   check_layout: PASS
   check_supplies: PASS east_clamps: 435 cells of u_clamp4, u_clamp5, u_clamp6, u_clamp7 on VDD rails
   check_clamps: PASS, 260 outputs of 4 switched slices clamped, 1540 without load
   slvt_share: the chip with 8 x mahseer_slice: 146467 cells, RVT 123108, LVT 11053, SLVT 12306 (8.4%)
   SCAN SHIFT PASS (39 chains of the top)
   chip: 6128 hold buffers (456.9 um2)
   chip_drop: PASS, worst VSS u_slice3 2.509% at 1.25 times peak (limit 3%)
   FOURSTATE PASS: post-reset, power-off, supply loss on the patched RTL, the ECO's synthesized and final netlists
   fourstate-loss: release 1.1's RTL fails: desc4_ready is unknown in copy 0
   check-handoff-bad: 9 passed, 0 failed

The layout check leaves out the chain trace, which reads only a placed
layout: on release 1.1's final DEF it fails the same way, since the
repairs put buffers into the chains. The scan shift covers the chains.

.. image:: images/mahseer_eco1_grid_small.png
   :width: 300

The ECO's top, drawn as release 1.1's (``make pictures``). At this scale it
cannot be told from release 1.1's: the 50 cells lie beside the pin of
``pwr_sw_good``, in the east clamp groups and on the supply-good net's path
between them.
