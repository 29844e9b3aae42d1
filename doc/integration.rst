Mahseer-GPL integration notes
=============================

Mahseer-GPL is the policy lookup of one switch pipeline, delivered as the
hardened block ``mahseer``. It holds eight slices (``mahseer_slice``, each
hardened once and placed as ``u_slice0`` to ``u_slice7``), the APB
registers, the update engine, the clamps of the switched slices and a
576-bit bus that only passes through. Slices 4 to 7 run from the switched
supply VDD_SW, and everything else from VDD. This guide tells you, as the
chip's integrator, how to place the block, clock it, reset it, power it and
test it, and which files you receive. What the ports and registers do is
specified in Mahseer-GPL interface.

Every figure below names the run it comes from. This guide describes
release 1.3 (tag ``v1.3``, built and signed off at commit 34c9af1), and
its runs are these (runs record 2026-12-23-release-1.3). The figures of
earlier releases stand in their own guides at their tags.

============  ===============================================================
Run           What it is
============  ===============================================================
sign-off      the whole sign-off run of each level with the release bars,
              SIGNOFF PASS, from one clean ``make signoff`` of commit
              34c9af1 (``build/signoff/*.full``)
build         the build of that run (``build/slice``, ``build/mahseer``
              with their ``logs``)
flat timing   ``make flat-timing`` in that run
============  ===============================================================

Release 1.3 keeps the outlines, the slice positions and the pin edges and
layers of release 1.1. Its RTL now holds the change that closes the east
clamps at once when ``pwr_sw_good`` falls, which release 1.2 made as an ECO
on the layout of release 1.1. The change consists of the supply-good
synchronizer ``u_power_sync`` and, in each east clamp group, the
late-closing enables of the result fields and the scan gate. A slice reset
now clears the result fields together with ``resN_valid``, and a newly
enabled slice starts its lookups by a new rule. The top's repairs are kept
off the switched slices' output nets, which the clamp netlist check now
requires, and the handed-off UPF holds the whole power intent. Both levels
were laid out again, and their clock, power and drop figures differ slightly
from those of release 1.1.

Outline and layers
------------------

Both outlines were frozen with the RTL. The slices stand in two columns of
four, slice 0 at the south of the west column and slice 4 at the south of
the east column, with the east column mirrored so that every slice's inner
edge faces the spine between the columns.

=======  =====================  =====================
Level    Die (um)               Core (um)
=======  =====================  =====================
slice    180.576 x 172.530      176.256 x 168.210
top      439.776 x 734.130      435.456 x 729.810
=======  =====================  =====================

The outlines are those of sign-off. In the build the west slices stand in
R0 at x 8.64 um and the east slices in MY at x 250.56 um, in rows at y 8.64,
190.08, 371.52 and 552.96 um. The channels between slices are 8.91 um,
8.64 um separate the slices from the die edge, and the spine is 61.34 um
wide (``6_final.def``, ``2_1_floorplan.log``).

The top's pins are on all four edges (build, ``mahseer.lef``).

======  =====  =====  ========================================================
Edge    Layer  Pins   Ports
======  =====  =====  ========================================================
west    M6     1,512  ``descN_*`` and ``resN_*`` of slices 0 to 3, each beside
                      its slice
east    M6     1,512  the same for slices 4 to 7
north   M7     579    ``bus_in_*``, ``bus_clk``, ``bus_rst_n`` over the spine
south   M7     744    ``bus_out_*`` over the spine, APB, ``pclk``, ``presetn``,
                      ``pwr_sw_on``, ``pwr_sw_good``, ``clk``, ``rst_n``,
                      ``scan_*`` and ``test_mode``
======  =====  =====  ========================================================

On the south edge ``clk`` stands at x 289.8 um, under the east column, and
``pwr_sw_good`` and ``test_mode`` at x 422.7 and 425.0 um, near the
south-east corner. The slice has 378 pins on its outer edge (``desc_*``,
``res_*``) and 810 on its inner edge, on M4 and M6, and its supply pins are
M6 straps (build, ``mahseer_slice.lef``).

==========  ===========================================================
Layers      Use
==========  ===========================================================
M1 to M6    slice signals and grid, slice supply pins on M6, top cells
            and signals between the slices
M7          top signals, and straps joining the slices' M6 supply pins
M8, M9      the top's supply mesh, with the bump pins on M9
==========  ===========================================================

The slice's abstract blocks M1 to M6 over its outline, which leaves M7 to
M9 above it to the top. The top's abstract blocks M1 to M9 over its whole
outline, so no layer is left free above it, and no route or strap of yours
may cross it. You reach the block only through its edge pins and its bumps.

Clocks
------

The three clocks are asynchronous to each other. Setup uncertainty is 3% of
each period and hold uncertainty 8 ps. In scan shift every clock runs at
10 ns with 300 ps of setup uncertainty.

=============  ========  ==========  ===========  ===============================
Clock          Edge      Period      Setup unc.   Logic
=============  ========  ==========  ===========  ===============================
``clk``        south     833 ps      25 ps        slices, engine, registers,
                                                  broadcast
``bus_clk``    north     952 ps      29 ps        bus pipeline
``pclk``       south     10 ns       300 ps       APB side of the bridge
=============  ========  ==========  ===========  ===============================

The insertion delay is the mean clock arrival at a level's own registers,
measured from its clock pin. SRAMs and clock gates are not counted.

============================  ========  ========  ========  ===================
Level and clock               SS (ps)   TT (ps)   FF (ps)   Run
============================  ========  ========  ========  ===================
slice ``clk``                 221.2     169.7     141.9     build, views logs
slice ``clk``                 228.7     174.9     145.6     sign-off
top ``clk``                   626.8     485.0     407.5     build, views logs
top ``clk``                   641.7     499.6     421.6     sign-off
top ``bus_clk``               340.1     263.4     221.1     sign-off
top ``pclk``                  90.5      69.6      58.1      sign-off
============================  ========  ========  ========  ===================

The views logs (``7_views_ss.log`` and so on, "mean arrival") belong to the
Liberty views of the same corner. Those views give each clock pin's range
as its minimum and maximum clock tree paths. At the top, rising with an
ideal input slew, ``clk`` spans 554.4 to 679.9 ps at SS, 427.5 to 521.4 ps
at TT and 358.7 to 435.6 ps at FF (build).

The top's ``clk`` tree is balanced to the slices' registers, not to their
clock pins. Each slice pin receives the clock early by the slice's
insertion delay (221.2 ps at SS in its view), so that the slices' and the
top's registers share one mean arrival. The clock stage builds the tree
with a latency on the slice pins and delays each slice that ends ahead of
the top's registers, and it leaves every slice's registers within 7.4 ps
of the top's at FF and 5.5 to 26.2 ps behind them at SS
(``4_1_cts.log``, build). The top's registers see ``clk`` 653.0 ps after
the pin at SS after the tree and 626.8 ps once routed. Flat timing puts
the slices' means within 25.4 ps of each other and the port registers of
``clk`` within -39.7 to +30.3 ps of the mean at SS.

Balance your tree in the same way. Treat each clock pin of ``mahseer`` as a
sink whose registers lie one insertion delay behind it, and give your
registers that exchange data with the block the same arrival as the
block's registers, which the port budgets below assume. The ``clk`` pin
then receives its clock earlier than your registers beside it by 626.8 ps
at SS, 485.0 ps at TT and 407.5 ps at FF (build, views logs), and
``bus_clk`` and ``pclk`` by their own figures above.

Port budgets
------------

Each budget counts from the mean clock arrival at the block's registers of
the port's clock (``at_mean_arrival`` of the sign-off procedures). An input
budget is the time that your side may take after that edge to present the
data at the pin. An output budget is the time left on your side, from the
pin to your capturing register. Every minimum is 0, so your data must not
change before that edge, and the block's outputs may change from it on. The
descriptor, result, bus and APB budgets are the specification's, as the
locked limits and the constraints give them, and the test pins take the APB
budgets. The constraints assume a BUFx2_ASAP7_75t_R driving every input
and a 5 fF load on every output.

========================================  ===========  ========  =========
Ports                                     Clock        In (ps)   Out (ps)
========================================  ===========  ========  =========
``descN_valid`` and descriptor fields     ``clk``      300
``descN_ready``, ``resN_*``               ``clk``                380
``bus_in_valid``, ``bus_in_data``         ``bus_clk``  450
``bus_out_valid``, ``bus_out_data``       ``bus_clk``            420
``apb_*``                                 ``pclk``     4,000     4,500
``scan_en``, ``test_mode``                ``clk``      4,000
``scan_in``, ``scan_out`` (shift only)    the chain's  4,000     4,500
========================================  ===========  ========  =========

In the shift mode every port takes 4,000 ps in and 4,500 ps out against its
own clock at 10 ns. In the functional modes ``scan_in`` is bounded only by
10 ns and ``scan_out`` is not timed.

The slice's own package, for use inside this block only, budgets its
update and control inputs (``upd_*``, ``lookup_en``, ``default_action``,
``rst_n``) with a minimum of 30 ps in every mode, since the top's broadcast
and register flops drive them, and its descriptor and scan inputs with a
minimum of 0. Its maximum budgets are 350 ps for the descriptor inputs,
500 ps for the results and 250 ps on the inner edge.

The asynchronous pins carry a bound instead of a budget, with no hold check.
``rst_n`` and ``pwr_sw_good`` are bounded to one ``clk`` period from the pin
to their synchronizers, counted from the clock's source, and ``pwr_sw_on``
to one ``clk`` period from its register to the pin. ``bus_rst_n`` takes one
``bus_clk`` period and ``presetn`` one ``pclk`` period. Your side drives
these pins at any time, and the regulator samples ``pwr_sw_on`` as a level.

Resets
------

Each clock has an active-low reset, asserted asynchronously and released
through a two-stage synchronizer on its own clock. Every other register
resets synchronously, so keep each clock running while its reset is applied
and released. No order is required, and you can assert any reset alone, at
any time. The four-state post-reset check applies all three together with the
clocks running and releases ``rst_n`` at 43.2 ns, ``bus_rst_n`` 4.6 ns later
and ``presetn`` 3.2 ns after that, and no control output is unknown
afterwards (build, on the final netlists of both levels).

==============  ==============================================================
Reset           What a reset of this domain alone shows at the ports
==============  ==============================================================
``rst_n``       Every ``descN_ready`` and ``resN_valid`` falls at once, the
                result fields read 0, and descriptors in flight are dropped.
                The ports open again seven ``clk`` edges after the release.
                Every register takes its reset value, so lookups are disabled,
                slices 4 to 7 are held in reset and clamped, ``pwr_sw_on``
                falls and every ``TABLES_VALID`` bit is 0. APB accesses
                complete with ``apb_slverr`` and ``apb_rdata`` 0 from the fall
                until two ``pclk`` edges after the rise. The bus goes on.
``bus_rst_n``   ``bus_out_valid`` falls at the first ``bus_clk`` edge after
                ``bus_rst_n`` falls, so a word on the output in that cycle is
                still there at that edge. ``bus_in_valid`` is ignored while
                the reset is held and for two ``bus_clk`` edges after its
                release. A word in flight may still load ``bus_out_data``.
                Lookups and APB go on.
``presetn``     ``apb_ready`` and ``apb_slverr`` stay 0 and no access
                completes. A write that was waiting for the ``clk`` side is
                performed once or not at all. Lookups, updates and the bus go
                on.
==============  ==============================================================

``RESET_HOLD`` holds one slice in reset (bits 1 to 7, reset value 0xF0). A
held slice keeps ``descN_ready`` at 0, receives no updates, and loses its
``TABLES_VALID`` and ``LOOKUP_EN`` bits. Its result fields are 0 in every
cycle in which its ``resN_valid`` is 0, from the first cycle of the hold. It
drops its descriptors in flight without a result, so clear its
``LOOKUP_EN`` bit and wait 14 cycles before you set its ``RESET_HOLD`` bit.
Bits 7:4 read 1 and cannot be cleared while ``POWER.GOOD`` is 0.

After the resets you bring the west slices up through the registers. Run
``CLEAR``, which reaches slices 0 to 3 and sets their ``TABLES_VALID`` bits,
load the tables with the insert and range commands, and then set
``LOOKUP_EN`` bits 3:0. A slice's lookups start within a fixed bound after
its bit is set, even while a command is still writing it. The east slices
follow the power-on sequence below. Mahseer-GPL interface, sections "Clocks
and resets", "Slice enables" and "Update slots and frames", gives the full
rules and that bound.

Power
-----

========  ==================================  =====  ==========  ============  =====
Rail      Feeds                               Bumps  Top drop    Slice drop    Sum
========  ==================================  =====  ==========  ============  =====
VDD       the top's units, slices 0 to 3,     35     1.48%       0.34%         1.81%
          and the port buffers, clamps and           (10.3 mV)   (2.35 mV)
          channel cells of the east column
VDD_SW    ``u_slice4`` to ``u_slice7``        28     1.52%       0.34%         1.86%
                                                     (10.7 mV)   (2.35 mV)
VSS       everything, shared in metal         63     1.60%       0.29%         1.90%
                                                     (11.2 mV)   (2.05 mV)
========  ==================================  =====  ==========  ============  =====

The drops are static, at the workload's peak, and all are estimates
(sign-off). The top's drops are as in release 1.1. A slice's drop adds
to the top's on the rail of its own pins. Sign-off holds the top to 1.9%
and the slice to 0.5%, and ``make chip-drop`` adds the two at each slice
and scales the sum to 1.25 times peak power against the specification's
3%: VDD 2.27%, VDD_SW 2.32% and VSS 2.37% (``u_slice3``, ``u_slice7`` and
``u_slice3``). The top's power is 297.9 mW at TT, of which the slices take
8 x 34.2 mW (sign-off, estimates).

Bumps stand on a 50 um grid with 16 um pads, centred at x = 25 + 50i and
y = 25 + 50j um from the die's origin, 9 columns by 14 rows. Supply and
ground alternate in a checkerboard, starting with a supply bump at
(25, 25). The five columns up to x 225 are VDD and VSS, over the west
column and the spine, and the four from x 275 are VDD_SW and VSS, over the
east column. Each bump is a pin of its net on M9 (``bump_VDD_0`` and so
on), made of the two 2 um M9 straps under its pad. Your supply joins the
block only at these 126 pins (build, ``2_2_pdn.log`` and ``mahseer.lef``).

Under the bumps the mesh has 2 um straps on M8 and M9. M9 runs north to
south in pairs of supply and VSS, 1.125 um apart on a 6.25 um pitch, VDD
west of x 250.56 um and VDD_SW east of it. M8 runs east to west and carries
VDD, VSS and VDD_SW in turn, each rail every 9.375 um, with VDD_SW trimmed
to the east column. M8 thereby brings VDD across the east column to its
always-on rows. M7 straps join the slices' M6 supply pins (build,
``6_final.def``).

The UPF (``constraints/mahseer.upf``, handed off as ``mahseer.upf``) gives
the block's power intent in IEEE 1801 (UPF 2.1). It creates the supply ports
and nets VDD, VDD_SW and VSS, a supply set for each domain, and the power
states below.

===============  ===========  ===================================  =======================
Domain           Supply set   Elements                             States
===============  ===========  ===================================  =======================
``PD_TOP``       VDD, VSS     the top, its clamps and slices 0     always on, ``ALL_ON``
                              to 3                                 and ``EAST_OFF``
``PD_SWITCHED``  VDD_SW, VSS  ``u_slice4`` to ``u_slice7``         ``ON``, ``OFF``
                                                                   (outputs corrupt)
===============  ===========  ===================================  =======================

A board regulator switches VDD_SW on ``pwr_sw_on`` and reports it on
``pwr_sw_good``, so the file has no power switch. VSS is shared and both
supplies have the same voltage, so it has no level shifters. The clamps are
AND gates of the RTL in ``PD_TOP``, and the file's isolation strategies
describe them. Every connected output of ``u_slice4`` to ``u_slice7`` is
clamped to 0 in the parent domain, on VDD, while its clamp's enable is low.
Each strategy names the enable of its group of clamps in the RTL. For
slice 4 these are ``u_clamp4/handshake_enable`` for ``desc4_ready`` and
``res4_valid``, ``u_clamp4/enable[0]`` to ``enable[7]`` for the ``res4``
fields and ``u_clamp4/scan_enable`` for ``scan_out`` bits 16 to 19. In the
flat final netlist that enable is the net on the clamp cell's B pin. The
unconnected read-back outputs have no isolation.

Each used output of a switched slice runs straight from the slice pin to
the data pin of its clamp. A buffer or delay cell on that net would be
always-on logic fed from VDD_SW, so the top's repairs are kept off these
nets, and the clamp netlist check fails on any other load. On the release
run's top netlist the check found 260 outputs of the four switched slices
clamped and 1,540 outputs without load.

At chip level, load the file into the scope of the block's instance
(``load_upf mahseer.upf -scope`` and the instance name), connect its supply
ports VDD, VDD_SW and VSS to your supply nets, and drive VDD_SW's ``ON`` and
``OFF`` states from your regulator's control. A low-power check or a
power-aware simulation then treats slices 4 to 7 as off in ``EAST_OFF`` and
finds every output of those slices clamped by the block's own cells, so
you add no isolation cells there. No low-power check or power-aware
simulation has read the file in the project's runs. The router reads only
the two domains, from ``constraints/mahseer_router.upf``, which
``scripts/router_upf.py`` writes from the UPF.

To turn VDD_SW off:

1. Clear ``LOOKUP_EN`` bits 7:4 and wait 14 cycles for the last results.
2. Write ``CLAMP`` = 0xF0, clear ``UPDATE_EN`` bits 7:4 and set
   ``RESET_HOLD`` bits 7:4.
3. Clear ``POWER.SW_ON``. ``pwr_sw_on`` falls, the regulator turns VDD_SW
   off and lowers ``pwr_sw_good``, and ``POWER.GOOD`` follows.

To turn it on:

1. Set ``POWER.SW_ON``, so that ``pwr_sw_on`` rises, and wait for
   ``POWER.GOOD``.
2. Clear ``RESET_HOLD`` bits 7:4 and set ``UPDATE_EN`` bits 7:4.
3. Write ``CMD`` with ``RELOAD`` and mask 0xF0 and wait for ``STATUS.BUSY``
   to fall. With slice 0 serving lookups this takes about 0.3 ms.
4. Open the clamps (``CLAMP`` = 0), then set ``LOOKUP_EN`` bits 7:4.

The east clamps close at once when ``pwr_sw_good`` falls, through the
supply-good synchronizer ``u_power_sync``. All 260 east outputs are at 0
within 1.5 ns of the fall at the slow corner (1,170.7 ps in the release
run's flat timing). In each group ready and valid close first, and the
result fields follow with a margin of at least 155.3 ps at SS and 65.4 ps at
FF beyond the spread of the closing edges and a receiving flop's setup and
hold window (flat timing). The regulator must hold VDD_SW for at least 2 ns
after it lowers ``pwr_sw_good``, and keep ``pwr_sw_good`` low for at least
0.2 ns. A receiver of an east result that samples while the ports close sees
a whole result or none. A receiver of a west result at the ``clk`` edge
where ``rst_n`` falls must drop that cycle's result (interface, section
"Descriptor and result timing"). A fall of ``pwr_sw_good`` while
``POWER.SW_ON`` is 1 is an unrequested loss. It sets ``POWER.LOSS``, sets
``CLAMP`` and ``RESET_HOLD`` bits 7:4 and clears ``LOOKUP_EN``,
``UPDATE_EN`` and ``TABLES_VALID`` bits 7:4. These bits stay until software
runs the power-on sequence and clears ``LOSS`` by writing 1. The east
slices' results in flight are lost, and slices 0 to 3 keep their full rate.
Mahseer-GPL interface, section "Power control", is the reference.

Test
----

Scan uses SDFH flops in chains that each hold one clock and one rail. All
39 chain ports are on the south edge.

==========  ===========  ==========  ========  =========================
Chains      Clock        Flops       Inverted  Notes
==========  ===========  ==========  ========  =========================
4N to 4N+2  ``clk``      1,003 each  yes       chains 0 to 2 of slice N
4N+3        ``clk``      1,000       no        chain 3 of slice N
16 to 31    ``clk``      as above    as above  east slices, ``scan_out``
                                               clamped to 0 while
                                               ``pwr_sw_good`` is 0
32, 33, 34  ``clk``      809 each    yes       top
35          ``clk``      808         no        top
36, 37      ``bus_clk``  577 each    yes       top, bus stages
38          ``pclk``     82          no        top, APB side
==========  ===========  ==========  ========  =========================

The lengths are those of the scan shift run, which flushed every chain bit
for bit. An inverted chain gives at ``scan_out`` the complement of what
entered at ``scan_in``. The top's reset synchronizers and its supply-good
synchronizer have no scan twin and stay off the chains.

For shift and capture hold ``test_mode`` at 1, and change it only while the
east ports are idle, since a change can close them for seven ``clk`` edges.
It passes each reset pin and ``pwr_sw_good`` straight around their
synchronizers, and makes the east clamp enables follow the ``pwr_sw_good``
pin instead of the clamp registers, which carry shift data. Raise
``scan_en`` for shift. It is also the test enable of every clock gate. Shift
all three clocks at 100 MHz. The scan shift run pulsed them together every
10 ns, with the resets inactive, and a pass of the longest chain took 1,131
cycles. In functional operation ``scan_en`` and ``test_mode`` are 0.

Estimates and what to run again
-------------------------------

The SRAMs are fakeram macros, which makes several results estimates.

* Their timing views are typical only. Sign-off uses the same view at SS and
  FF, derated by 10% each way, so every path and hold margin at an SRAM, and
  the slice's insertion delay and views, are estimates.
* Their power is the specification's figure for each macro, 3.0, 1.8, 2.6
  and 1.0 mW for the 256x128, 256x64, 64x256 and 256x32, read from a copy of
  their Liberty without internal power. The slice's 34.2 mW and the top's
  297.9 mW are estimates (sign-off).
* The top's drop is judged with each slice as one node of 34.2 mW, so the
  VDD_SW map shows only four nodes, and the slice's own drop is added to it
  rail by rail (see `Power`_). Both levels take their supply pins as ideal
  sources, so the drop of your package, bumps and grid comes on top.
* The SRAMs are empty cells in both GDS files, so DRC and LVS saw no
  memory layout. DRC ran on the windows that sign-off's draws chose, 69
  of the slice's 342 windows and 652 of the top's 3,256 (sign-off, and
  Mahseer-GPL verification, section "DRC draws").
* The scan shift ran without timing and with SRAM stubs, and the
  four-state power-off and supply-loss runs on the netlists forced only the
  east slices' outputs and SRAMs unknown, not their flops.

With real memory views you must run again the slice's timing at SS and FF
and its hold repair, its timing views and insertion delay, and then the
top's clock tree, which balances to that delay, and its views. Your own
tree's balance then moves with them. Power and drop must be run again at
both levels, with the top's drop on each slice's own grid. The GDS merge
with the memory layouts, DRC and LVS, flat timing with its assertion path
report, the scan shift and the four-state runs follow.

Hand-off files
--------------

``make handoff`` builds ``build/handoff/slice`` and ``build/handoff/mahseer``.
The SDC files have every number resolved, so that you can read them without
the project's constraint files.

==================================  ===================================  ===============================
In ``slice/``                       In ``mahseer/``                      Content
==================================  ===================================  ===============================
``mahseer_slice.gds``               ``mahseer.gds``                      layout, SRAMs as empty cells,
                                                                         the top's with the slice merged
``mahseer_slice.lef``               ``mahseer.lef``                      abstract with outline and pins,
                                                                         the top's with its bump pins
``mahseer_slice.v``                 ``mahseer.v``                        final netlist with scan chains
``mahseer_slice_<c>.lib``           ``mahseer_<c>.lib``                  timing views with clock tree
                                                                         paths
``mahseer_slice_<c>.spef``          ``mahseer_<c>.spef``                 parasitics
``sdc/mahseer_slice_func.sdc``      ``sdc/mahseer_func.sdc``             functional mode
none                                ``sdc/mahseer_sw_off.sdc``           VDD_SW off, clamp enables at 0
``sdc/mahseer_slice_shift.sdc``     ``sdc/mahseer_shift.sdc``            scan shift mode
none                                ``mahseer.upf``                      power intent with supplies,
                                                                         domains, power states and
                                                                         the clamps as isolation
``drop/<rail>.png``,                ``drop/<rail>.png``,                 drop map of each rail, each
``.voltage.csv``, ``.ir.log``       ``.voltage.csv``, ``.ir.log``        pin's voltage and the analysis
                                                                         log
none                                ``drop/chip_drop.txt``, ``.csv``     drop of each rail at each slice,
                                                                         top and slice added
``reports/sdc_<mode>_read_back``    ``reports/sdc_<mode>_read_back``     each SDC read back in a plain
                                                                         timer
none                                ``reports/power_off.log``            four-state power-off run on the
                                                                         final netlists
none                                ``reports/clamp_check.log``          clamp netlist check
``MANIFEST.csv``                    ``MANIFEST.csv``                     every file with its size, sum,
                                                                         commit and the run that made it
==================================  ===================================  ===============================

Here ``<c>`` is ``ss``, ``tt`` or ``ff``. The three SPEF files of a level
come from one extraction, because the kit has one set of rules.
