2026-12-23-release-1.3: one clean make signoff of the current design with the release bars
==========================================================================================

Commit 34c9af1 was cloned afresh, ``build/`` was linked to an empty folder
under ``/var/cache``, and one ``make -k signoff THREADS=8
SIGNOFF_FLAGS=--release`` ran from 23:46:23 UTC on 2026-12-22 to 01:01:13
UTC on 2026-12-23 (1 h 14 min 50 s). It built the slice and the top from the
RTL, ran the whole sign-off of each with the release bars, and ran every
check of the project's own with its bad inputs, the mutant runner of ECO 1's
modules included. ``make handoff check-handoff-bad`` followed in the same
checkout (160 s), and packed 19 files of the slice and 29 of the top, with
manifests naming 34c9af1. ``make`` returned 0 each time. The last two
minutes of a CI rehearsal and light work ran beside it (a picture, reads of
the development build's reports and two short checks on that build). This
run makes release 1.3.

A first start of the same commit, at 23:24 UTC, was stopped after 21
minutes: its checkout stood where sign-off's ``lock`` check found no
locked files to compare, and the slice's run reported it N/A. The run
above was started again from a checkout in which ``lock`` compares.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mahseer: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s      (slice)
   PASS  record       18 of 18 items passed, 0 s      (top)

Both runs report ``release: true``, and ``signoff/pending`` held no item.
The record check compared the figures that were written with ``--record``
from the development build of e383c8d, whose layouts this run repeats: the
final DEFs have the same sums in both builds (slice ``8c24bb5b``, top
``c2d6094f``, first eight hex digits of the MD5). Commit 34c9af1 differs
from e383c8d in the scan shift's bad case, documents, the recorded figures
and ``signoff/pending``.

.. image:: images/mahseer_1.3_grid_small.png
   :width: 300

The routed top, drawn from the development build with the same final DEF.

The project's own checks
------------------------

.. code-block:: text

   flat_timing: assertion ss worst arrival 1170.7 ps at res6_tag[0], target 1500 ps at SS: PASS
   flat_timing: assertion ff worst arrival 686.8 ps at scan_out[29] (reported; the target of 1500 ps applies at SS)
   flat-timing: PASS, 6 modes and corners, func at SS and FF with the assertion path
   check_clamps: PASS, 260 outputs of 4 switched slices clamped, 1540 without load
   chip_drop: PASS, worst VSS u_slice3 2.369% at 1.25 times peak (limit 3%)
   chip: 7113 hold buffers (481.2 um2)
   slvt_share: the chip with 8 x mahseer_slice: 145867 cells, RVT 128641, LVT 8437, SLVT 8789 (6.0%)
   check_layout: PASS channels: widest channel 8.91 um, at most 12.0
   eco-mutants: 19 mutants, 15 caught, 4 equivalent, 0 survived or failed to run
   check-scan-shift-bad: 3 passed, 0 failed

The four-state runs (post-reset, power-off, supply loss, dip), their
netlist and final runs, the late-close proof, the scan shift at both
levels, the clamp, SLVT, utilization, drop, frozen-outline and hold-buffer
checks, and every bad input of these passed. The mutant runner took
1,035 s.

Figures
-------

==========================================  ===============  ===============
Figure                                      Release 1.2      Release 1.3
==========================================  ===============  ===============
slice setup at SS                           +89.2 ps         +98.8 ps
top setup at SS                             +73.7 ps         +44.8 ps
flat setup at SS, func                      +60.8 ps         +21.8 ps
slice hold at FF                            +11.3 ps         +10.0 ps
top hold at FF                              +6.0 ps          +5.6 ps
flat hold at FF                             +5.2 ps          +4.6 ps
close of the east outputs, SS               1263.2 ps        1170.7 ps
close of the east outputs, FF               665.6 ps         686.8 ps
ready and valid before the fields, SS       216.5-254.4 ps   155.3-192.4 ps
slice placed cells                          14,603           14,480
top placed cells (without slices)           29,652           30,027
hold buffers, chip                          6,128            7,113
top power at TT                             297.4 mW         297.9 mW
chip drop at 1.25 times peak, VSS           2.509%           2.369%
SLVT share of the chip                      8.4%             6.0%
==========================================  ===============  ===============

Cause and fix
-------------

The worst path of the assertion report in the build of 962ec20, at SS
(delay and arrival in ps, a few of its cells):

.. code-block:: text

    86.0  247.0 ^ u_power_sync.stages[5]$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_L)
    32.7  290.4 v u_power_sync.u_bypass.u_select/Y (AO22x1_ASAP7_75t_L)
    94.4  977.9 v u_clamp7.u_scan_gate/Y (AND3x1_ASAP7_75t_R)
    90.9 1157.4 v u_clamp7.u_scan_select.u_select/Y (AO22x1_ASAP7_75t_R)
   103.8 1708.5 v u_clamp7.gen_scan_cell[2].u_cell.u_and/Y (AND2x2_ASAP7_75t_R)
    90.5 2387.0 v load_slew18718/Y (BUFx2_ASAP7_75t_R)
     7.7 2394.7 v scan_out[30] (out)

The scan gate stood at (248.8, 293.5) um, the test select at (248.9, 136.4)
um and the clamps at y = 585.6 um beside slice 7's scan pins, with the port
at the south edge. Ten small buffers and two inverters lay between the
synchronizer and the scan gate, five buffers between the select and the
clamps, and seven between the clamp and the port.

Functional mode cuts ``scan_out``, so no constraint steered the repairs on
the close of ``scan_out[31:16]`` when ``pwr_sw_good`` falls. With the scan
clamps beside the east slices' scan pins, that path ran from the
supply-good synchronizer at the south edge to a scan gate placed mid-die,
a test select placed near the south pins, the clamps and back to the
ports through chains of small buffers: 2,384.9 ps to ``scan_out[30]`` at
SS in a build of 962ec20. The detailed placement stage now moves each
group's scan gate and test select beside its clamps, and the placement,
tree and global route stages bound the path after the synchronizer's last
stage to 1,000 ps (``flow/mahseer/scan_close.tcl``), which sign-off does
not read. The scan outputs now close within 861.1 to 998.8 ps at SS, and
the latest east output is a result field of group 6.

The top's clock tree came out differently with the new placement: the
clock stage balances the slices at FF, where they end within 7.4 ps of
the top's registers, and at SS their registers are 5.5 to 26.2 ps behind
them (4.8 to 13.1 ps in 1.1). Hold repair added 2,648 delay cells on the
descriptor inputs (2,161 in 1.1), and the top's setup slack fell to
+44.8 ps. Every figure stays within its limit.

``check-scan-shift-bad`` had required 32 failing chain results in the
top's shift without ``test_mode``. Since the supply-good close is in the
design's RTL, ``power_ok`` closes the east scan clamps while
``pwr_sw_good`` is 0, so the east chains read clamped in the second pass,
and the check failed on a good layout in a build of e383c8d. It now
requires the 16 failures in the pass with the pin at 1.

Noted and not checked
---------------------

* The top's south pins stand at other places along the south edge than in
  release 1.1 (``clk`` at x 289.8 um, 84.9 um in 1.1), since the floorplan
  places them by the netlist. Every pin keeps its edge and layer, and the
  hand-off LEF gives the positions. The pins of the other edges were not
  compared with 1.1's.
* DRC ran on one draw of windows at each level: 69 of the slice's 342 and
  652 of the top's 3,256.
* No power-aware tool on this machine read ``constraints/mahseer.upf``.
* ``flow/mahseer/scan_close.tcl`` and ``check-scan-shift-bad`` name the
  east chains as 16 to 31 rather than deriving them from the switched
  slices, and the clock stage applies the bound once more before its
  first tree than it needs. They were left as built, since the release
  was made from them.
* ``check-scan-shift-bad`` no longer requires the east chains to fail with
  ``pwr_sw_good`` at 0, because the design now clamps them there; that
  pass is judged only by ``mahseer-scan-shift``, which requires them to
  read clamped.
