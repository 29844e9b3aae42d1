Mahseer-GPL design review
=========================

The plan was reviewed before design work by working concrete cases through it
and recomputing its budgets. Each finding below was shown with a failing
case, and the Mahseer-GPL design plan now carries its fix. R1 to R11 come
from that review, and D1 to D5 from a second reading of the fixed plan.
C1 to C5 come from a review of the plan's clocking and hold sections as
release 1.1 changed them, and E1 to E4 from a review of the plan's section
on ECO 1 (release 1.2). No finding eased a requirement.

A case is high where the design would give wrong results or lose a key,
medium where a correct design would miss a target or a check, and low where
only a constraint file would be wrong. Testbench runs are named by their
``+test`` value, and each named run passes on the RTL (runs record
2026-12-20-bench). A test or check that does not exist yet is marked
planned.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - With one rule a row (two ways of 512 one-entry buckets), the contract
       table stops taking inserts near 50% load, so only about 512 of the
       1,024 rules fit.
     - Two ways of 256 buckets with two rules each, a bucket being the same
       row of a way's two macros. Four 49-bit compares, at no added latency.
     - bench run test=relocation, which fills both tables to 870 entries and
       reports the load at the first failed insert, and the search model
       ``model/cuckoo_fill.py``
   * - R2
     - high
     - Key N goes into full bucket b0, which holds Y and W. The path moves Y
       to c1, moves Z from c1 into W's slot of b0, and moves W to d1. If b0
       is written from its image at search time, it ends as {N, W}. Z is
       lost and W is held twice, in every slice.
     - Every row write is built from the row's current contents, read fresh
       from slice 0.
     - the engine's unit bench ``tests/unit/engine_tb.sv`` (7 of 16
       inserts wrote one bucket twice, no key lost), the relocation model
       of ``make model``, and bench run test=model_cases, whose three- and
       four-move paths come back to a bucket
   * - R3
     - high
     - A reload writes only woken slices, whose lookups are off, so the
       frame rule did not apply. Each of its reads of slice 0 took a
       descriptor slot there, as did finds issued back to back, and slice 0
       fell below 595.24 M lookups/s. Reads of different tables in nearby
       slots also met on the read-back path.
     - At most one slot in 128 from any slice that serves lookups, reads of
       slice 0 included, and at most one read outstanding.
     - bench run test=reload, which measures ``lookup_mps`` on slice 0 and
       fails any frame with a second update slot
   * - R4
     - medium
     - The throughput margin is 125 ppm. Counted over a whole run with fill
       and drain, a correct design gives 595.238 M lookups/s at 40,000 slots
       and fails the goal.
     - ``lookup_mps`` counts the lowest slice's descriptors over whole
       128-slot frames in steady state.
     - the ``lookup_mps`` figure of bench run test=workload (595.9), judged by
       the goals check of a whole run
   * - R5
     - high
     - Slice 5 is serving when the VDD_SW regulator trips and recovers. The
       forced clamp and reset end as soon as ``pwr_sw_good`` is back, the
       register bits still say enabled, and slice 5 serves lookups from the
       SRAM's power-up contents.
     - An unrequested fall sets sticky clamp, reset-hold and disable bits and
       a loss flag for slices 4 to 7. Only software clears them, after a
       reload.
     - bench run test=power_loss
   * - R6
     - high
     - The east slices' ``scan_out`` pass clamps whose enables come from
       clamp registers on a top chain. Those registers carry shift data, so
       the flush through the east chains fails, and with VDD_SW off the
       clamps open onto unknown values.
     - In ``test_mode`` the east clamp enables follow the ``pwr_sw_good``
       pin.
     - the scan shift simulation (``make mahseer-scan-shift``, which also
       shows the east chains failing without ``test_mode``), the clamp
       netlist check (``make mahseer-clamp-check``) and the sdc check in
       shift mode
   * - R7
     - high
     - ``rst_n`` alone resets the live-copy bit and can fall between the copy
       and the delete of a move, while the macros and level one keep their
       contents. Lookups enabled again use the wrong range copy, or meet a
       key held twice that a later delete removes only once.
     - Tables count as invalid after ``rst_n``, and lookups stay off until
       the tables are rewritten (widened by D3). A delete clears every slot
       that holds the key.
     - bench run test=reset_clk, with ``rst_n`` in mid-relocation and after
       a swap
   * - R8
     - high
     - The top's tree balanced its own registers with the slices' clock
       pins, so each slice's insertion delay (about 230 ps at SS) fell
       inside every port path. East results needed about 490 ps against
       428 ps, and hold on about 3,200 top-to-slice inputs needed some
       16,000 buffers at FF.
     - The top's tree is balanced to the slices' registers, each slice pin
       taking the clock early by the slice's insertion delay, which is a
       slice budget of about 200 ps at SS.
     - the slack and clocks checks of the top in every mode, and flat
       timing at SS and FF (``make flat-timing``), which puts the slices'
       registers 5.9 to 30.4 ps ahead of the top's at SS
   * - R9
     - medium
     - The fakeram Liberty charges 1.345 pJ on each clock edge, and sign-off
       adds the macro power on top, which gives 67.5 mW a slice against
       28.8 mW. The 256x32 alone exceeds its 1.0 mW.
     - Power and IR runs read a copy of each macro Liberty without internal
       power, with the macro power set to the specification's figures.
     - the power check's report by instance at both levels
   * - R10
     - medium
     - VDD and VSS share each column's bump sites, so one rail's bumps are
       about 71 um apart. The top's drop is estimated at about 2.1% against
       its 1.6% share, while the slice needs only about 0.2% of its 0.8%.
     - The 2.4% at peak is split as 0.5% for the slice and 1.9% for the top,
       and the M8 and M9 mesh is sized from a top IR run before the outline
       is frozen.
     - the ir check at both levels, with the map of each rail
       (``make slice-ir-maps mahseer-ir-maps``). The first top run read
       3.7% to 5.5%, and the mesh was rebuilt from it (runs record
       2026-12-20-top-signoff)
   * - R11
     - low
     - The plan gave one setup uncertainty of 25 ps, which is 3% of ``clk``
       only. An SDC written from it fails the constraint check on
       ``bus_clk`` and ``pclk``.
     - The uncertainty is set for each clock at 3% of its period.
     - the sdc check in every mode
   * - D1
     - high
     - A woken slice that counts its slot phase from its own reset release
       can be a cycle out of step with the broadcast. An update then lands
       in the second cycle of a slot in which the slice accepted a
       descriptor, and both use the single-port macro in the same cycle.
     - The slot phase is generated once at the top and sent with the
       broadcast's latency. Slices take it only from ``upd_slot``.
     - bench runs test=power and test=model_cases, with the release on both
       slot parities, and the pipeline model of ``make model``
   * - D2
     - high
     - A relocation path that comes back to a slot already on it is
       executed as two moves through that slot. The later move finds the
       entry that the earlier one wrote there, not the one the search saw,
       so it moves the wrong key and another key is lost.
     - The search rejects any slot already on the path. The other slot of a
       bucket on the path stays allowed.
     - the relocation model run with the rule off and on, and the engine's
       unit bench ``tests/unit/engine_tb.sv`` (16 inserts whose walks came
       back to a bucket, no slot taken twice); bench runs test=relocation
       and test=model_cases check every key after the inserts
   * - D3
     - high
     - The rule of R7 (lookups only after a clear) refuses a slice that was
       woken and reloaded, since a reload is not a clear. It also admits a
       slice whose earlier clear still counts after a reset hold or a power
       loss.
     - Each slice has a tables-valid bit, set when a clear or reload
       completes on it and cleared by any reset of the slice or a power
       loss. Lookups are gated by it, and reload writes reach a slice whose
       lookup path is disabled.
     - bench runs test=reset_clk and test=power
   * - D4
     - high
     - A reload copied the tables but not the live-copy bit. A woken slice
       came up on copy A while slice 0 used copy B, and classed ports with
       the wrong copy.
     - A reload ends by writing slice 0's live copy to the targets.
     - bench run test=power, with a wake-up for each live copy
   * - D5
     - high
     - An insert of a key that is already present put a second copy in a
       free slot. Lookups take the lower way and slot, which can hold the
       old copy, so the old value stayed in force.
     - An insert reads both buckets first. If the key is present, its value
       is replaced in place by one row write for each bucket that holds it.
     - bench run test=replace

Release 1.1 clocking and hold
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - medium
     - The plan said that the top adds nothing on the descriptor inputs.
       A slice pads them against its own tree's derates only, while a check
       across both levels also charges 5% on the top's path to the slice
       pin, about 440 ps at SS in 1.1. A model with a 24 ps port buffer
       lost 17 ps of hold slack at SS and ended at -1.9 ps at FF.
     - The plan now says that the top pads these inputs by about a tenth of
       the clock latency at the slice pin, and the run record counts those
       buffers (2,161 at the top in the build of commit 50c6140 and in
       release 1.1, whose layouts are the same).
     - ``make flat-timing`` (slice inputs at least +17.4 ps of hold at FF in
       the build of commit 50c6140) and ``make hold-buffers``
   * - C2
     - medium
     - The 30 ps minimum of the slice's inner edge is derived from nominal
       offsets. With the launching registers 9 ps ahead, a slice at the
       8 ps limit judged at the clock stage (routed flat put slices 3 to
       6 ps later) and the derates on the top's branch, a model gave about
       20 ps.
     - The plan gives the derate term and the measured margin. No change of
       the budget: in the build of commit 50c6140 flat timing gives these
       paths at least +43.6 ps of hold at FF, and the budget is proven there, not at
       its bounds.
     - ``make flat-timing``, which fails if these paths lose it
   * - C3
     - low
     - The clock stage bounds the slices' offset at FF only. A slice that
       ends level with the top's registers at FF lags them by about 10 ps
       at SS, more than the 8 ps margin in the derivation of the slice's
       result output budget.
     - None: the result outputs keep about 170 ps of setup at SS. The plan
       states the SS lag of the build of commit 50c6140.
     - sign-off's slack check at SS, ``make flat-timing``
   * - C4
     - medium
     - The slice's views carry neither clock uncertainty nor derates, and
       the top's derate reaches their delay arcs but not their check arcs,
       so the top's own hold analysis and repair at a slice input are
       optimistic by about 5% of the slice's internal clock and data delay
       (about 7 ps at FF).
     - None in the flow: flat timing, which sees both levels, is the check
       that counts for these paths.
     - ``make flat-timing`` (hold +5.2 ps at FF worst over the chip, slice
       inputs at least +17.4 ps)
   * - C5
     - low
     - The floorplan gave the utilization check's bad case as 56.5%, the
       figure of release 1.0. At 53.5% the copy with the core's top 4% of
       rows removed reads about 55.7%.
     - The plan gives the figure of the clean run at commit 303e0e2, whose
       slice equals that of 50c6140.
     - ``make check-utilization-bad``

ECO 1: east clamps close at once on a supply loss (release 1.2)
----------------------------------------------------------------

E1 to E4 come from a review of the plan's section on ECO 1 before the
ECO was built, against the requirements, the plan and release 1.1's
interface, integration notes, RTL of the clamps, synchronizers and
registers, and constraints. E5 was found after the ECO's trial build, by
following a short pulse through the patched RTL, and was then seen in the
four-state glitch run on the trial's synthesized netlist. The figures below come from the ECO's trial
build on release 1.1's layout (runs record 2026-12-21-eco1).

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - high
     - The registers took their supply-good straight from the new
       asynchronously cleared ``power_ok``. A fall a few tens of
       picoseconds before a ``clk`` edge loads ``good_before`` with 0 while
       the longer paths of ``LOSS`` and ``UPDATE_EN[7:4]`` miss setup; one
       edge later ``good_before`` is already 0, so no loss is recorded and
       ``UPDATE_EN`` keeps 0xFF after a real loss. Sign-off's timer drops
       clear arcs, the crossing check sees a register output, and the
       bench is two-state, so no check would see it.
     - The registers keep their two-stage ``mahseer_sync``, fed from
       ``power_ok``, which stays low over at least one clean ``clk`` edge,
       so any fall that closes the clamps is recorded.
     - bench run test=power_loss: ``pwr_sw_good`` low pulses shorter than a
       ``clk`` cycle at several phases in mid-traffic with ``SW_ON`` at 1
       (``LOSS``, the forced bits, ``UPDATE_EN[7:4]`` at 0, slices 0 to 3
       at full rate)
   * - E2
     - medium
     - The east groups' ``scan_out`` clamps were enabled by the clamp
       register copy alone. With VDD_SW collapsing 2 ns after
       ``pwr_sw_good`` falls, the 16 east ``scan_out`` bits follow unpowered
       flops for about 1.4 ns until the forced bit arrives four edges after
       the fall.
     - ``power_ok`` also closes the ``scan_out`` clamps in functional mode
       (``u_scan_gate``); test mode is unchanged.
     - the four-state loss run (``make eco-fourstate``, run supply_loss_tb,
       on the patched RTL, the synthesized and the final netlist, and
       failing on release 1.1's RTL); the assertion path report to all 260
       east outputs (``make eco-flat-timing``); the scan shift run on the
       ECO's netlist (``make eco-scan-shift``)
   * - E3
     - medium
     - Sign-off's timer leaves preset and clear arcs off, so no sign-off
       run times ``pwr_sw_good`` to the east ports in func or sw_off, and in
       shift it finds only the test bypass. Enabling the arcs in the SDC
       would also expose release 1.1's ``rst_n`` paths through every port
       gate.
     - The flat timing script reports the assertion path to all 260 east
       outputs with those arcs enabled there alone, at SS with OCV and at
       FF; at most 1.5 ns at SS is an ECO target, so that the interface's
       2 ns has margin.
     - ``make eco-flat-timing`` (trial: 1258.4 ps at SS, 691.6 ps at FF,
       260 of 260 outputs), and its bad input ``make
       check-assertion-path-bad``, which fails on release 1.1's top with no
       path to any of the 260 outputs
   * - E4
     - medium
     - The port enable now falls asynchronously to ``clk`` and reaches a
       group's eight enable gates tens of picoseconds apart. A receiver
       edge inside that spread samples ``res4_valid`` at 1 with some fields
       already 0: a wrong action is applied while slices 0 to 3 keep
       running. In 1.1 the loss closed the clamps from registers on one
       edge.
     - ``desc_ready`` and ``res_valid`` close from the port enable through
       one gate, and the fields through the late-closing enable (two HB4
       delay cells and an OR), later by more than the spread plus a
       receiving flop's setup and hold window at every corner; ``rst_n``
       closes in the same order.
     - ``make eco-flat-timing``: each group's latest ready or valid close
       against its earliest field close (trial: margins 216.6 to 254.5 ps
       at SS and 93.3 to 108.5 ps at FF over a window of 23.3 and 16.3 ps)
   * - E5
     - medium
     - The fix of E2 took ``power_ok`` into the ``scan_out`` clamps, and
       the two-stage synchronizer let ``power_ok`` rise two edges after the
       pin. After a ``pwr_sw_good`` low pulse within one ``clk`` cycle that
       came before the forced ``CLAMP`` bit reached the group's enable
       register, six edges after the fall, so the 16 east ``scan_out`` bits
       reopened for up to four cycles and showed the chains' last flops,
       unknown after a supply dip, while the interface has the clamps
       closed. The ready, valid and field clamps stay closed, since the
       port synchronizer holds them seven edges more.
     - The supply-good synchronizer has six stages, so ``power_ok`` rises
       six edges after the pin, and the scan gate also takes ``open_next``,
       the input of the group's scan enable register, which carries the
       forced bit five edges after the fall: the scan outputs close a cycle
       before ``power_ok`` can rise. Seven stages alone would have given
       the same order with ``power_ok``, but 62 added cells. A first fix
       took the group's port enable
       (``ports_open``) into ``u_scan_gate`` instead; it kept the scan
       outputs closed, but the port synchronizers stand at the east edge
       and the scan clamps in the spine, and the assertion path to
       ``scan_out[30]`` came out at 1654.5 ps at SS, beyond the ECO's
       1.5 ns.
     - the four-state glitch run (``make eco-fourstate``, run
       supply_loss_tb +glitch: ``pwr_sw_good`` and VDD_SW drop together
       for 0.6 ns within one cycle and return): it failed on the trial
       build's synthesized netlist with ``scan_out[31:16]`` at values other
       than 0 in both copies, and fails on release 1.1's RTL. In the RTL
       the slice's ``scan_out`` is tied to 0, so only the netlist runs see
       this case; the run holds the east slices' ``scan_out`` unknown after
       the dip, so that the RTL runs see it too. The synchronizer's unit
       bench checks the rise at the sixth edge, and the mutants with two
       stages and without ``open_next`` must be caught (``make
       eco-mutant-runs``).

The review also found to hold: the assertion path's estimate (about 1 ns at
SS); recovery and removal of the port synchronizers from ``power_ok``;
short pulses and the release edge; ``rst_n`` alone or with
``pwr_sw_good``; requested power-off and power-on, a fall during power-on
or a ``RELOAD``; the 12.8 Tb/s product with VDD_SW never on; test mode; the
cell budget (about 30 to 40 cells); and the frozen clock tree and placement
with listed exceptions. A note beyond the ECO, that the west slices' port
gates close asynchronously at ``rst_n`` with the same spread, is answered in
Mahseer-GPL interface, section "Descriptor and result timing".

Design choices
--------------

The first review left two points as design choices rather than faults.

.. list-table::
   :header-rows: 1
   :widths: 45 33 22

   * - Point
     - Outcome
     - Covered by
   * - A slice released from reset hold a cycle out of step with the engine
       applies each update in its own next slot.
     - Superseded by D1, because the slot phase now comes from the top and
       no slice can be out of step.
     - as D1
   * - The compare path after an endpoint read is estimated at about 420 ps
       of compare and select, 710 ps in all at SS, and still closes in the
       macro's output cycle.
     - No change. If placed timing misses, the macro outputs are registered
       at one cycle of latency each, within the latency limit.
     - the slice's placed timing and the slack check, and the
       ``latency_cycles`` figure of bench run test=workload (10)
