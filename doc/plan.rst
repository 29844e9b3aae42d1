Mahseer-GPL design plan
=======================

Mahseer-GPL is the group-based policy lookup of one pipeline of a 25.6 Tb/s
leaf switch. Eight identical slices each classify the descriptors of one 400G
stream. A slice finds the endpoint groups of the source and destination
addresses, classes the L4 destination port by a two-level range search, and
then looks up the group pair, protocol and class in a contract table to find
a 15-bit action. The top holds the APB registers, an update engine that keeps
the tables of every powered slice identical, the clamps of the switched
slices and a 576-bit buffer bus that only passes through. Slices 4 to 7 run
from VDD_SW, which the board leaves off in the 12.8 Tb/s product built on the
same die. The design uses the ASAP7 PDK and its fakeram macros.

What you see at the ports and registers is given in the Mahseer-GPL interface
document, which this plan cites by section instead of repeating its figures.
Codes such as R3 or D1 name the cases of the Mahseer-GPL design review that
led to a rule.

Levels
------

The design is hardened in two levels. The names are fixed, because the
sign-off limits use them.

=======  =================  ==================================================
Level    Module             Placement
=======  =================  ==================================================
slice    ``mahseer_slice``  hardened once and placed eight times as
                            ``u_slice0`` to ``u_slice7``, with slices 4 to 7
                            mirrored (MY)
top      ``mahseer``        the die, holding the slices and the top units,
                            with timing also checked flat across both levels
=======  =================  ==================================================

Lookup pipeline
---------------

A slice accepts at most one descriptor in each two-cycle slot. The two
endpoint keys of the descriptor ({segment ID, address} for the source and for
the destination) are hashed and looked up in the endpoint table, while the
range unit classes the destination port. The two groups, the protocol and the
class then form the contract key. Every stage has a fixed length, so results
leave in acceptance order.

The stages are given below, counted in ``clk`` edges after the edge that
accepts the descriptor (edge 0 loads the descriptor register). Each macro
read is started by one edge and compared in the cycle after it, and the
selection is registered one edge later, so the compare and select of each
table have a cycle each. The result register loads at edge 9, so the
latency as the interface counts it is 10 cycles, against 14 allowed.

=====  ===========================  ===========================  =====================
Edge   Endpoint path                Range path                   Contract path
=====  ===========================  ===========================  =====================
0      descriptor register
1      hashes of both keys,         level-one compares of both
       both ways                    copies
2      source bucket read           level-one count, level-two
                                    row
3      destination bucket read,     level-two read
       source hits
4      destination hits             level-two compares, class
                                    address
5      groups registered            class read
6                                   class byte                   key and hashes
7                                                                bucket read
8                                                                hits and actions
9      result register
=====  ===========================  ===========================  =====================

A descriptor samples the live range copy when it is accepted and uses that
copy for level one, level two and the class, so a copy swap never mixes the
copies within one lookup. The source and destination reads use the endpoint
macros in consecutive cycles, which is why a slice accepts at most one
descriptor in every two cycles. An
endpoint miss gives group 0, and a contract miss gives the default action.

The table gives 9 cycles against the specification's limit of 14. Each
table's compares sit in the cycle in which its macro's data arrives. Where
placed timing misses, the RTL registers a macro's outputs first, which adds
one cycle to that table's path. Registering the level-two, class and contract
outputs lengthens the longest path by three cycles, to 12. The endpoint
outputs can be registered at no cost in latency, because the groups are
ready a cycle before the class. The RTL's stage count is therefore the one
that the testbench measures (figure ``latency_cycles``), and the table above
stays as the plan.

Compare path
~~~~~~~~~~~~

The slowest planned path starts at the clock of an endpoint macro and passes
four 152-bit compares and the group select into a register, all in one cycle.
At the slow corner (SS, 0.63 V, 100 C) it is estimated as follows.

=====================================================  =====
Part of the path                                       ps
=====================================================  =====
macro clock to output (218 ps typical, 10% derate)     240
compares, hit priority and group select                420
register setup and setup uncertainty                   50
total                                                  710
=====================================================  =====

The 833 ps period leaves about 120 ps, and 5% OCV on the 660 ps of macro and
gate delay takes about 33 ps of it. The macro's figure rests on a
typical-only abstract, so the whole path is an estimate until the slice is
placed. The 49-bit contract compares and the 16-bit range compares are
shorter.

Tables and memories
-------------------

Each slice holds 12 macros, so the design holds 96. All are single-port
fakeram macros with their pins on one vertical edge, on M4. Entry formats and
bucket rows are given in Mahseer-GPL interface, section "Tables".

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Table
     - Macros
     - Organization
   * - endpoint
     - 6 x fakeram_256x128
     - Two ways of 256 buckets with two 192-bit entries each. A way's bucket
       is one row across its three macros.
   * - contract
     - 4 x fakeram_256x64
     - Two ways of 256 buckets with two 64-bit rules each. A way's bucket is
       the same row of its two macros.
   * - range level two
     - 1 x fakeram7_64x256
     - Half the rows for each copy, sixteen 16-bit boundaries a row.
   * - range classes
     - 1 x fakeram7_256x32
     - Half the rows for each copy, four 8-bit classes a row.

Level one of the range unit is held in flops, ``L1_FANOUT`` 16-bit boundaries
for each of the two copies. ``L1_FANOUT`` is a parameter of ``mahseer_slice``
(default 32, accepted from 16 to 32), and the range unit holds ``L1_FANOUT``
x 16 intervals. It is the parameter that moves the slice's size most, and it
is set after the first synthesis (see `Cell count and threshold voltage`_).
Software reads it in ``CONFIG``.

Both lookup tables are two-way cuckoo tables with two-entry buckets. Such a
table fills to about 90% before an insert first fails, where one-entry
buckets fail near 50% and would have stored only about half of the 1,024
rules (R1). A lookup reads both ways in one cycle and compares all four
slots. The bucket hashes are the fixed XOR functions of Mahseer-GPL
interface, section "Hash functions", written once in ``mahseer_hash`` and
shared by the slices and the engine.

Slots and throughput
--------------------

A slot is two ``clk`` cycles, so a slice offers 600 M slots/s. An update
access, read or write, takes the place of one descriptor. The engine takes at
most one slot in any 128 consecutive slots of a slice that serves lookups,
counting reads of slice 0 as well as writes (R3). A slice therefore accepts
600 M x 127/128 = 595.3 M lookups/s. A 400G port sends at most 595.24 M
packets/s, because a 64-byte packet takes 84 bytes (672 bits) on the wire
with its preamble and gap. The margin is 125 ppm.

A margin that small is easily lost in the measurement. Over a run of 40,000
slots (80,000 cycles), 125 ppm is 10 cycles, less than the pipeline takes to
fill. The testbench therefore measures ``lookup_mps`` as the lowest slice's
accepted descriptors per cycle over whole 128-slot frames in steady state,
with fill and drain left out, times 1,200 (R4). A frame in which the engine
takes its slot holds 127 descriptors in 256 cycles, which is exactly the rate
above.

Slice ports
-----------

The slice ``mahseer_slice`` is hardened once and placed eight times. Every
port is registered inside the slice, apart from ``clk`` and the scan ports.

=====================  ====  =====  ============================================
Port                   Dir   Width  Description
=====================  ====  =====  ============================================
``clk``                in    1      lookup clock
``rst_n``              in    1      synchronous reset, active low
``lookup_en``          in    1      accept descriptors
``default_action``     in    15     action on a contract miss (static)
``desc_valid``         in    1      as ``descN_valid`` at the top
``desc_ready``         out   1      as ``descN_ready``
``desc_seg_id``        in    24
``desc_src_addr``      in    128
``desc_dst_addr``      in    128
``desc_proto``         in    8
``desc_dport``         in    16
``desc_tag``           in    12
``res_valid``          out   1      as ``resN_valid``
``res_tag``            out   12
``res_src_group``      out   16
``res_dst_group``      out   16
``res_action``         out   15
``upd_slot``           in    1      1 in the first cycle of every slot,
                                    so 1 in every other cycle
``upd_valid``          in    1      update access in this slot; only with
                                    ``upd_slot``, and a read only after the
                                    previous read's ``upd_rvalid``
``upd_write``          in    1      1 write, 0 read
``upd_table``          in    3      table code (see below)
``upd_addr``           in    8      row address
``upd_wdata``          in    384    write data
``upd_rvalid``         out   1      one cycle: ``upd_rdata`` holds new read
                                    data
``upd_rdata``          out   384    read data, held until the next read
``scan_en``            in    1      scan shift enable, also the clock gates'
                                    test enable
``scan_in``            in    4      scan chain inputs
``scan_out``           out   4      scan chain outputs
=====================  ====  =====  ============================================

Table codes on ``upd_table``:

====  ===================  ==================  ==================================
Code  Table                Address             Data
====  ===================  ==================  ==================================
0     endpoint way 0       bucket [7:0]        [383:0] bucket row
1     endpoint way 1       bucket [7:0]        [383:0] bucket row
2     contract way 0       bucket [7:0]        [127:0] bucket row
3     contract way 1       bucket [7:0]        [127:0] bucket row
4     range level two      {copy, row} [5:0]   [255:0] sixteen boundaries
5     range classes        {copy, row} [7:0]   [31:0] four classes
6     range level one      {copy, j} [5:0]     [15:0] boundary
7     live copy            ignored             [0] live copy
====  ===================  ==================  ==================================

A read returns the row in the low bits of ``upd_rdata``, the rest 0. At most
one read is outstanding, because the read latency differs by table and two
reads in flight can return in one ``upd_rvalid`` cycle with their rows ORed.
A write uses only the low bits of ``upd_wdata`` that the table's row holds,
and the rest may hold anything.

Slot protocol
~~~~~~~~~~~~~

The top toggles ``upd_slot`` in every cycle after reset and sends it to all
slices through the same register stages as the update accesses, so all slices
share slot boundaries. ``upd_valid`` is 1 only in a cycle in which
``upd_slot`` is 1, and the access takes that slot: the slice keeps
``desc_ready`` at 0 in the slot and makes the access to its table at the same
pipeline offset as a descriptor's read of that table. A descriptor accepted in
the slot before therefore sees the table before the write, and one accepted in
the slot after sees it after the write. The live-copy bit and level one are
written at the edge at which a descriptor of that slot would have been
accepted, since a descriptor samples both there.

At the slice's pins, ``desc_ready`` can be 1 only in a cycle two cycles after
one in which ``upd_slot`` is 1. An access presented with ``upd_slot`` in cycle
t removes the ready cycle t+2 and acts as a descriptor accepted at the end of
cycle t+2. The slice registers ``rst_n``, so it can keep ``desc_ready`` at 1
for up to two cycles after its ``rst_n`` pin falls. The top therefore gates
each ``descN_ready`` and ``resN_valid`` with its own reset synchronizer, which
asserts at once.

Top units
---------

====================  ========  ===================================================
Module                Clock     Contents
====================  ========  ===================================================
``mahseer``           all       the top: slices ``u_slice0`` to ``u_slice7`` and
                                the units below
``mahseer_apb``       pclk,     APB slave and four-phase handshake into ``clk``
                      clk
``mahseer_regs``      clk       registers, slice enables, power control and sticky
                                bits
``mahseer_engine``    clk       update engine
``mahseer_bcast``     clk       slot phase, broadcast stages to every slice with
                                equal latency, read-back capture from slice 0
``mahseer_clamp``     none      AND clamps on the outputs of one east slice
``mahseer_bus``       bus_clk   two-stage 576-bit bus pipeline
``mahseer_rst_sync``  each      reset synchronizer with test bypass
``mahseer_sync``      each      two-stage level synchronizer
====================  ========  ===================================================

Engine to registers and broadcast
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  ====  =====  ============================================
Engine port            Dir   Width  Description
=====================  ====  =====  ============================================
``clk``, ``rst_n``     in    1      synchronized ``clk`` reset
``cmd_valid``          in    1      one cycle: start the command below
``cmd_opcode``         in    4
``cmd_mask``           in    8      ``RELOAD`` targets
``cmd_index``          in    8
``cmd_table``          in    3
``operand``            in    256    OPERAND0-7
``update_en``          in    8      slices that receive writes now
``paced_slices``       in    8      slices whose accesses are paced (frame rule)
``busy``               out   1
``status_code``        out   4
``status_found``       out   1
``status_replaced``    out   1
``status_way``         out   1
``status_slot``        out   1
``status_bucket``      out   8
``status_moves``       out   8
``result``             out   384    RESULT0-11
``tables_valid_set``   out   8      one cycle: a clear or reload completed on
                                    these slices
``live_copy``          out   1      live range copy as the engine last wrote it
``slot_start``         in    1      an access may be issued in this cycle
``acc_valid``          out   1      access, one cycle, only with ``slot_start``
``acc_slices``         out   8      slices that take the access (reads: slice 0)
``acc_write``          out   1
``acc_table``          out   3
``acc_addr``           out   8
``acc_wdata``          out   384
``rd_valid``           in    1      read data from slice 0
``rd_data``            in    384
=====================  ====  =====  ============================================

The engine applies the frame rule itself: an access whose slices (slice 0
for a read) include one in ``paced_slices`` is issued at least 128 slots
after the previous such access. The registers set a slice's bit in
``paced_slices`` one cycle after its lookups are enabled, with valid tables,
and let its lookups start only once each slice's own count of slots since
the last unpaced access that reached it has passed 128.

Update protocol
---------------

The engine runs one command at a time and reaches the tables only through
update slots. The outcome of each command is given in Mahseer-GPL interface,
sections "Commands" and "Ordering". The rules below make those outcomes hold
while lookups go on in every slice.

Slot phase
   The slot phase is generated once, in ``mahseer_bcast``, and reaches every
   slice through the same register stages as the accesses. A slice never
   derives a phase of its own, so a slice released from reset in either cycle
   of a slot still takes every update in a whole slot (D1).

Insert
   An insert first reads both buckets of the key from slice 0. If the key is
   present, its value is replaced in place by one row write for each bucket
   that holds it (D5). Otherwise the key takes a free slot, or the engine
   searches a relocation path by reading slice 0. The search rejects any slot
   that is already on the path, but it may use the other slot of a bucket on
   the path (D2).

Copy then delete
   A path is executed from its free end. Each moved entry is written into its
   new bucket before it is removed from its old one, and every write goes to
   all slices that receive updates. A key present before and after the insert
   is therefore found in every slice at every cycle. A lookup that meets it
   twice takes the lower way and slot, which holds the same value.

Fresh rows
   The macros have no write mask, so every write carries a whole bucket row.
   The engine builds each row from a fresh read of that row from slice 0, not
   from what the search saw, because a path can visit one bucket twice (R2).
   Before each move it checks that the entry it reads is the one that the
   search found. If it is not, the insert stops with every key still present.

Delete
   A delete clears every slot that holds the key, with one row write for each
   bucket, so a key left twice by an interrupted move is removed whole (R7).

Frame rule
   An access that reaches a slice whose lookups are enabled (slice 0, for a
   read) is issued at least 128 slots after the previous such access, and the
   engine keeps at most one read outstanding. Writes that reach only slices
   whose lookups are disabled may take every slot.

Range copies
   Range writes go to the standby copy, which no lookup reads. A swap writes
   the new live-copy bit to every slice that receives updates, in one slot
   and at the offset at which a descriptor samples it.

Clear and reload
   At ``L1_FANOUT`` = 32 a slice holds 1,409 rows: 512 endpoint and 512
   contract buckets, 64 level-two rows, 256 class rows, 64 level-one
   boundaries and the live-copy bit. A clear writes each of them once in
   every slice that receives updates. A reload reads each row from slice 0
   and writes it to the target slices, and it ends with slice 0's live-copy
   bit (D4). While slice 0 serves lookups each read takes a frame, so a
   reload lasts 1,409 frames of 256 cycles, about 0.30 ms. Both commands set
   the tables-valid bits of the slices they reached when they complete (D3).
   Inserts and deletes are commands of their own, so slice 0 does not change
   while it is copied.

Access windows
   Two Murphi models check these rules (Mahseer-GPL protocol models). The
   pipeline model moved each table's update access one edge at a time
   against a descriptor in flight and against the single port of each macro.
   Counted from the edge at which the update's slot would have accepted a
   descriptor, the access passes in the windows below. The RTL uses the
   first edge of each window for the live-copy bit and level one and the
   descriptor's own read edge for the macros.

   ==============  ===========  ========
   Table           Passing      RTL
   ==============  ===========  ========
   live copy       -1 to 2      0
   level one       -1 to 2      0
   endpoint        2 to 3       2
   level two       2 to 4       3
   classes         4 to 6       5
   contract        6 to 8       7
   ==============  ===========  ========

   The relocation model showed that writes may reach the slices at different
   times without a missed key, as long as each slice applies them in order.

Resets
------

Each clock has its own active-low reset, asserted asynchronously and released
through a two-stage synchronizer (``mahseer_rst_sync``) on its own clock.
Every other flop uses a synchronous reset or none, because no ASAP7 scan flop
has an asynchronous reset, and table and datapath flops are not reset. You
can assert any of the three resets alone, at any time, and no port accepts a
transfer while the logic behind it is in reset. The outcome at the ports is
given in Mahseer-GPL interface, section "Clocks and resets".

``rst_n``
   The synchronized reset returns the registers to their reset values and
   resets the engine and the broadcast's valid and slot bits. It reaches
   each slice's own ``rst_n`` through registers that also take the slice's
   reset-hold bit, and a slice in reset keeps ``desc_ready`` at 0. The macros and the level-one flops keep their
   contents. A reset can fall between the copy and the delete of a move or
   just after a swap, so every tables-valid bit is cleared and lookups stay
   off until a clear or reload has completed (R7, D3). The APB side of the
   bridge sees the reset from the pin, without waiting for the ``clk``
   domain, and answers every access with an error until the release has
   passed its own synchronizer. After its reset the ``clk`` side ignores a
   request that is still high from before, until it has seen it fall, so an
   access already answered with an error is never performed late.

``bus_rst_n``
   The synchronized reset clears the two valid bits of the bus pipeline and
   holds ``bus_in_valid`` off. The data registers are not reset, because
   they load only with a valid word. Lookups and APB accesses go on.

``presetn``
   Only the APB side of the bridge is reset. The ``clk`` side finishes the
   handshake of an access it has already taken, so a write is performed once
   or not at all. Lookups, updates and the bus go on.

The testbench asserts each reset alone in mid-traffic and makes an access in
the first cycle after it ends.

Power control
-------------

VDD_SW is switched by a board regulator. The top requests it with
``pwr_sw_on`` and learns that it is good from ``pwr_sw_good``, which passes a
two-stage synchronizer (``mahseer_sync``). While the synchronized signal is
low, the clamps and reset holds of slices 4 to 7 are forced on whatever the
register bits say, and their tables-valid bits are cleared. The register
steps of both sequences below are given in Mahseer-GPL interface, section
"Power control".

To turn the east slices off, you disable their lookups and wait for their
last results, close their clamps, stop their updates, hold them in reset and
then drop the request. A closed clamp drives every output of its slice to 0,
so the slice's ``descN_ready`` and ``resN_valid`` stay at 0.

To turn them on, you raise the request and wait for the power to be good,
then release the reset hold and enable updates. A reload copies slice 0 into
the woken slices while their lookups are still disabled, because a slice
whose lookups are off still takes update writes (D3). The reload ends with
slice 0's live range copy (D4) and sets the slices' tables-valid bits. Only
then are the clamps opened and lookups enabled. Because the slot phase comes
from the top, the release can fall in either cycle of a slot (D1).

If ``pwr_sw_good`` falls while the request is still set, the loss was not
requested. The registers then set sticky bits for slices 4 to 7 (clamp
closed, reset held, lookup and update enables off) and a loss flag, and only
software clears them, after a reload (R5). Without them, a slice whose supply
recovered by itself would leave reset as soon as the rise had passed the
synchronizer and serve lookups from the SRAM's power-up contents. Slices 0 to
3 are not affected and keep their full rate.

Power intent and test
---------------------

The UPF describes two power domains that share VSS in metal, with their
supplies, their on and off states, and the clamps below as the isolation of
the switched domain.

==========  ============  ===================================================
Domain      Supply        Contents
==========  ============  ===================================================
always on   VDD, VSS      the top units and slices 0 to 3, and in the east
                          column the port buffers, clamps and channel cells
switched    VDD_SW, VSS   ``u_slice4`` to ``u_slice7``
==========  ============  ===================================================

There are no switch cells, because the board switches VDD_SW, and no level
shifters, because both supplies have the same voltage. The clamps are
ordinary AND gates (``mahseer_clamp_cell``, around the kit's AND2 cell)
instantiated in the RTL on every used output of slices 4 to 7 and placed in
always-on rows. They are not isolation cells inserted from the UPF. In
functional operation a slice's clamps are open while its ``CLAMP`` bit is 0
and the synchronized power-good is 1, and a closed clamp drives 0. The
read-back outputs of slices 1 to 7 are not read by the top and stay
unconnected, so they need no clamp, and neither do the inputs of a switched
slice.

Two checks of the project's own cover the clamps. A netlist check finds a
clamp on every connected output of a switched slice, and a four-state run
with VDD_SW off shows no unknown in always-on logic while slices 0 to 3 keep
their full rate.

Scan uses SDFH flops, swapped in after the floorplan and stitched by location
after global placement. A chain holds one clock and one rail. Each slice has
four chains of its own, brought to top ports, and the top has chains for each
of its clocks (Mahseer-GPL interface, section "Top-level ports"). Clock gates
are ICG cells behind a wrapper, with their test enable on ``scan_en``.

``test_mode`` changes two things. The reset synchronizers pass their reset
pin straight through, and the clamp enables of slices 4 to 7 follow the
``pwr_sw_good`` pin instead of the clamp registers. The clamp registers sit
on a top chain and carry shift data during shift. Without the bypass, the
clamps on the east chains' ``scan_out`` would follow that data, and with
VDD_SW off they would open onto unknown values (R6).

Floorplan
---------

Slice
~~~~~

The slice is near square and sized for 53% utilization, counting cells, taps
and macros over the core. The macros take most of that area.

=================  =============  ==========  =====  ===========
Macro              Size (um)      Area (um²)  Count  Total (um²)
=================  =============  ==========  =====  ===========
fakeram_256x128    16.72 x 84.0   1,404.5     6      8,426.9
fakeram_256x64     16.72 x 42.0   702.2       4      2,809.0
fakeram7_64x256    33.25 x 46.8   1,556.1     1      1,556.1
fakeram7_256x32    8.36 x 42.0    351.1       1      351.1
total                                         12     13,143.1
=================  =============  ==========  =====  ===========

At the planned 24,000 cells and a mean cell area of about 0.17 um² (about
30% scan flops of 0.36 um², the rest about 0.09 um²), the cells take about
4,080 um², and the taps less than 100 um². The core is then
(13,143 + 4,080 + 100) / 0.53 = 32,690 um², or 181 um a side, which the plan
rounds to 180 um. The side is not sensitive to the cell count, since every
1,000 cells move it by less than 1 um, and the floorplan script sets it from
the synthesized area.

Since the RTL freeze the outline is fixed at 180.576 x 172.530 um. The
floorplan still derives it from the synthesized area and stops when the
derivation gives another outline.

The routed slice is held to 53% within -0.7 and +1.5 points. The lower
margin comes from the sizing itself. The core is sized with an estimate of
16 taps a row, where about 9 are placed, and its width snaps up to 0.432 um,
so the scan netlist with its taps and macros fills about 52.5% at the
floorplan. The upper margin is for the cells that the flow adds. In the
slice's routing run at commit 3e7adbd these were hold buffers at the
macros' 1,442 inputs (227 um², 0.8 points), port buffers on 1,186 pins
(88 um², 0.3 points) and the clock tree (31 um², 0.1 points), which took the
share to 54.2%. Release 1.1 clocks the SRAMs ahead and repairs hold with
delay cells, so its hold cells take 40 um² (0.1 point) and the routed
slice fills 53.5%. The band is kept, since a later change of the tree or
the port budgets can bring the hold buffers back. A core sized for 51%
would give about 52.2% and fail. The
check is run on a copy of the routed slice with the core's top 4% of rows
removed, as in a core sized for about 56%, and fails it (55.8% in the clean run at commit 303e0e2).

Macros stand in R0 or MY only, so their pin edges stay vertical, and every
pin edge faces a logic channel. In R0 (slice 0) the slice is arranged from
west to east as follows:

1. the descriptor register, the hashes, range level one and the result
   logic, on the outer edge
2. the endpoint macros in three columns of two, way 0 above way 1, facing
   two compare channels
3. the contract macros in one column of four
4. the level-two macro with the class macro below it, on the inner edge
   beside the update port

A column of endpoint or contract macros is 168 um tall, which leaves about
6 um at each end of the core for the macro halo, and the range column is
88.8 um tall. The macro columns take about 100 um of the width and leave
about 80 um for the outer logic strip and the channels. The cells need only
about a fifth of the area outside the macros, which leaves room for the
384-bit write and read buses. Write data crosses the macros on M5 and M6.

The descriptor and result pins are on the outer edge, facing the top's own
pins, and the other pins are on the inner edge, facing the spine. Both edges
are vertical, so the pins use the horizontal layers M4 and M6.

============  =====  ================================================  ==========
Edge (R0)     Pins   Ports                                             Mean pitch
============  =====  ================================================  ==========
outer (west)  378    ``desc_*`` (318) and ``res_*`` (60)               0.48 um
inner (east)  810    ``upd_*`` (783), ``lookup_en``,                   0.22 um
                     ``default_action``, ``clk``, ``rst_n`` and
                     ``scan_*``
============  =====  ================================================  ==========

Top
~~~

The slices stand in two columns of four, slice 0 at the south of the west
column and slice 4 at the south of the east column. The east column is
mirrored (MY), so every slice's inner edge faces the spine between the
columns. At most 12 um separate two slices, or a slice and the die edge. The
spine is not capped. It holds the engine and the APB bridge at its south end
beside slice 0, the broadcast stages, and the two bus stages at about a third
and two thirds of its height.

The spine is sized by the wires that run along it. The bus takes 577 wires,
and the broadcast about 440 more up to the north rows (the access fields, and
the valid, reset and enable bits of each slice with the default action). A
spine 60 um wide holds 1,250 vertical tracks on M5 and 937 on M7, so these
wires use less than half of them and leave room for the spine's cells and
power straps.
Global routing confirms the width before the outline is frozen. With slices
of 180 um the die is 12 + 180 + 60 + 180 + 12 = 444 um wide and
4 x 180 + 5 x 12 = 780 um tall.

The bus stages cut the 780 um run into three pieces of about 260 um. The
first piece has 952 - 450 - 29 = 473 ps left after the input budget and the
setup uncertainty, the last has 503 ps before the output budget, and the
middle one has a whole cycle. No broadcast stage drives a wire longer than
about 300 um. The north rows are about 600 um from the engine, so the
broadcast has stages along the spine, and the accesses to every slice pass
the same number of them, so that every slice sees the same latency.

==============  =====  =====================================================
Top edge        Pins   Ports
==============  =====  =====================================================
west            1,512  ``descN_*`` and ``resN_*`` of slices 0 to 3,
                       opposite each slice's outer edge
east            1,512  the same for slices 4 to 7
north           579    ``bus_in_*``, ``bus_clk`` and ``bus_rst_n``, over
                       the spine
south           744    ``bus_out_*`` over the spine, and beside it the APB,
                       power control, ``clk``, ``rst_n`` and test ports
==============  =====  =====================================================

=========  ===============================================================
Layers     Use
=========  ===============================================================
M1 to M6   slice signals and power grid, slice supply pins on M6
M7         top signals, and straps joining the slices' M6 supply pins
M8, M9     power only, with the bumps on M9
=========  ===============================================================

Bumps stand on a 50 um pitch, each supply's bumps over its own column, in 16
rows on the 780 um height. VDD and VSS alternate in a checkerboard over the
west column and the spine (five bump columns, up to 252 um from the west
edge), 80 bumps with 40 of each. VDD_SW and VSS alternate over the east
column (four bump columns), 64 bumps with 32 of each. In a checkerboard the
bumps of one rail are about 71 um apart. The always-on rows in the east
column (port buffers, clamps and channel cells of slices 4 to 7) take VDD
through straps of their own across the east column.

Clocking
--------

The three clocks (Mahseer-GPL interface, section "Clocks and resets") are
asynchronous, and every crossing between them passes a synchronizer or the
APB handshake. Setup uncertainty is 3% of each period, which is 25, 29 and
300 ps on ``clk``, ``bus_clk`` and ``pclk`` (R11), and hold uncertainty is
8 ps.

The clock roots sit in the spine. The ``bus_clk`` tree serves only the bus
stages, and the ``pclk`` tree only the APB side of the bridge. The ``clk``
tree reaches the eight slices, the engine, the registers and the broadcast
stages. It is balanced to the slices' registers, not to their clock pins.
Each slice pin gets the clock early by the slice's own insertion delay, taken
from the slice's timing view, so that the port budgets and the paths between
slice and top count from one mean arrival.

The port budgets are the reason. A result leaves a slice register and must
reach the top pin within 833 - 380 - 25 = 428 ps. If the tree were balanced
to the slice pins, the slice's insertion delay would fall inside that path
and leave too little for the clamp, the port buffer and the wire (R8). The
slice's insertion delay is a slice budget of about 200 ps at SS, measured at
slice level. The top's tree must be deep enough to deliver each slice pin's
clock that much early.

The tree builder takes a slice pin's insertion between the earliest and
the latest sink of the slice's view, and the slice's SRAMs, clocked ahead
of its registers, pull that below the registers' mean. Left to it, the
slices' registers came out up to 40 ps behind the top's. The top's clock
stage therefore builds the tree with each of a few latencies on the slice
pins, which the builder builds as skew, keeps the one that leaves the
slices closest together and none behind the top's registers at FF, and
gives each slice still ahead of them one delay buffer in front of its
clock pin. The stage stops when a slice's registers end more than 8 ps
from the top's at FF. In release 1.1 (release run 2026-12-21-release-1.1,
whose layouts equal those of the build of commit 50c6140) the clock stage
leaves the slices within 1.3 ps of the top's registers at FF and 4.8 to
13.1 ps behind them at SS (C3). The cost is a longer tree: the top's
registers see ``clk`` 627 ps after the pin at SS, against 481 ps in
release 1.0.

Inside a slice the tree is balanced to the registers, and each SRAM's clock
pin gets a latency of -65 ps, which the builder builds as an advance of 36
to 45 ps at SS. The fakeram inputs ask 50 ps of hold at every corner, so an
SRAM clocked with the registers needs about 50 ps of delay on every input,
which cost about 800 hold buffers a slice in release 1.0. With the advance no
SRAM input needs one, and the worst SRAM input keeps 26.7 ps of hold at FF.
The advance is short of the 50 ps first planned, and needs to be no longer.
It is taken from the registered SRAM inputs and given to the read paths:
at SS the worst register-to-SRAM path keeps 116.0 ps of setup (93.3 ps in
1.0) and the worst read path 136.0 ps (71.0 ps), since setup repair now
aims 40 ps beyond the slack it must meet.

Scan chains in the slice walk one clock gate's flops at a time, and the
ungated flops last. A shift path between two gate subtrees sees the
derates on both branches below their common point, some 80 ps each at FF,
and those paths took most of the hold buffers between registers.

Hold buffers
~~~~~~~~~~~~

A port's minimum budget says when its data may change, and each level pads
its own paths to it with hold repair, which uses the kit's HB delay cells.

* The descriptor inputs come from chip pins whose minimum is 0, so the
  slice pads them against the registers' mean. The slice's timing views
  carry no clock uncertainty (a view written with 100 ps of hold
  uncertainty has the same hold tables), so the top's 8 ps is the only
  margin that the top applies at a slice pin, as flat timing applies it
  once on the whole path. The top still pads these inputs by about a tenth
  of the clock latency at the slice pin, because a check across both
  levels charges the derates on the top's path to the pin too (C1).
* The slice's inner-edge inputs (``upd_*``, ``lookup_en``,
  ``default_action`` and ``rst_n``) come from the top's broadcast and
  register flops and take a minimum of 30 ps in every mode. In the routed
  top the least delay from a launching register's clock to a slice pin is
  47 ps at FF with derates (SDFHx1 clock to QN, the polarity inverter and
  the wire). The launching registers stand up to 9 ps ahead of the top's
  mean and a slice's registers at most 8 ps behind it, which leaves 30 ps.
  The derates on the top's branch to a slice can take about 5 ps more, and
  the 8 ps is judged at the clock stage, before routing (C2). Flat timing
  proves the budget in every mode at SS and FF, and in the build of
  commit 50c6140, whose layouts equal release 1.1's, these paths keep at
  least 43.6 ps of hold at FF.
* The scan pins keep a minimum of 0, since the tester drives them.

Power and IR drop
-----------------

The specification gives the power of each macro at full rate, so a slice's
macros draw 6 x 3.0 + 4 x 1.8 + 2.6 + 1.0 = 28.8 mW, and the die's 96 macros
230.4 mW, half of it on VDD_SW. The fakeram Liberty already charges 1.345 pJ
on each clock edge, 3.2 mW a macro at 1.2 GHz, and sign-off adds the
specified macro power on top of it, which would give 67.5 mW a slice (R9).
Power and IR runs therefore read a run-time copy of each macro's Liberty
without internal power, with sign-off's macro power set to the
specification's figures. These figures rest on an abstract model and are
estimates.

Static IR drop is limited to 3% at 1.25 times peak power. The drop scales
with current, so it is 2.4% at the workload's peak, with every slice at full
rate, updates at their maximum rate and the bus at half toggle. The drops of
the two levels add, so the 2.4% is shared between them on each of VDD,
VDD_SW and VSS. The slice's own grid needs only about 0.2%. The top's drop,
with each rail's bumps about 71 um apart, is estimated at about 2.1% at this
design's density. The slice is therefore given 0.5% and the top 1.9%, and
the M8 and M9 mesh is sized from a top IR run, with each bump fed as points
under its pad, to bring the top within its share before the outline is
frozen (R10).

Cell count and threshold voltage
--------------------------------

The specification plans 24,000 cells a slice and 13,000 at the top, and the
locked ceilings are twice those. A count by unit, made before synthesis at
``L1_FANOUT`` = 32, gives the estimates below.

======================================================  =====  ===========
Slice unit                                              Flops  Other cells
======================================================  =====  ===========
port registers (descriptor, result, update, read-back)  1,180  100
key, tag and update pipelines to the table offsets      2,200  200
endpoint hashes, compares and group select              40     2,500
range level one, both copies                            1,030  2,100
range level two and class select                        40     800
contract key, hashes, compares and action select        120    500
macro control and read-back select                             1,200
buffers, hold repair and clock tree (40% of the above)         4,800
macro output registers, if placement asks for them      1,200
total                                                   5,810  12,200
======================================================  =====  ===========

The count comes to about 18,000 cells, below the planned 24,000. The
difference lies within the error of a count made before synthesis, and the
first synthesis replaces it. ``L1_FANOUT`` already stands at its largest
value, and no logic is added to reach a size, so a smaller slice simply
shrinks (see `Slice`_). Each level-one boundary costs about 100 cells in its
two copies, so the accepted range of ``L1_FANOUT`` spans about 1,600 cells.

======================================================  =====  ===========
Top unit                                                Flops  Other cells
======================================================  =====  ===========
port buffers (every top port but the clocks)                   4,340
bus pipeline and its repeaters                          1,154  1,200
broadcast stages, fan-out and read-back capture         1,300  800
registers and APB bridge                                900    500
update engine with its hashes and compares              1,200  2,300
clamps, synchronizers and power control                 20     280
clock tree and hold repair                                     600
total                                                   4,574  10,020
======================================================  =====  ===========

The top comes to about 14,600 cells, near the planned 13,000. More than a
third of it is port buffers and repeaters, which the layout adds after
synthesis. The engine is the least certain item.

At most 25% of the cells of each level may be SLVT. Synthesis maps to RVT
cells and uses SLVT only on paths that miss. In the slice these are the
compares that follow a macro read and the level-one compares, about 4,400
cells in the count above. Even if every one of them were SLVT, the share
would stay just under a quarter of the estimated count and near 18% of the
planned one. The top is mostly flops and buffers on relaxed paths. The
project's own script counts the share at each level.

ECO 1: east clamps close at once on a supply loss (release 1.2)
----------------------------------------------------------------

Release 1.1 closed the east clamps four ``clk`` cycles after an
unrequested fall of ``pwr_sw_good``, through the registers' synchronizer,
the broadcast stage and each group's enable register, and asked the
regulator to hold VDD_SW for 20 ns after the fall. The change below closes
them at once. Release 1.2 made it as an ECO on release 1.1's routed top,
with no port, pin, outline, macro, supply strap or slice changed. From
release 1.3 it is part of the design's own RTL, constraints and checks, and
make builds it with the rest.

The change
~~~~~~~~~~

1. A supply-good synchronizer ``u_power_sync`` in PD_TOP beside the
   ``pwr_sw_good`` pin: a ``mahseer_rst_sync`` of six stages
   (asynchronous assertion, synchronous release, bypassed by
   ``test_mode``). Its output ``power_ok`` falls at once with the pin and
   rises six ``clk`` edges after it. A loss reaches the clamp groups as the
   forced ``CLAMP`` bit on ``open_next`` five edges after the fall (the
   registers' synchronizer, the registers and the spine's two broadcast
   stages), so after a low pulse shorter than a cycle ``power_ok`` stays
   low until that bit has closed the ``scan_out`` clamps (review E5). Two
   stages, as first planned, let it rise before.
2. The registers keep their two-stage ``mahseer_sync``, fed from
   ``power_ok`` instead of the pin, so that every fall that closes the
   clamps is seen as a clean low cycle and recorded as a loss when
   ``POWER.SW_ON`` is 1 (review E1).
3. Each east clamp group's port synchronizer is cleared by ``rst_n`` AND
   ``power_ok`` (``u_reset_gate``).
4. The group's ``scan_out`` clamps take ``power_ok`` too in functional mode,
   and ``open_next``, the input of their enable register, so that the
   forced bit closes them a cycle before the register does
   (``u_scan_gate``, a three-input AND); test mode is unchanged (review E2
   and E5).
5. ``desc_ready`` and ``res_valid`` close from the port enable through one
   gate (``u_handshake_gate``), and the fields through the late-closing
   enable ``u_late_close``: ``ports_open`` OR ``ports_open`` delayed by two
   HB4 delay cells, so that the fields close later than ready and valid by
   more than the enables' spread plus a receiving flop's setup and hold
   window, at the slow and the fast corner, and rise with ready and valid
   (review E4). ``rst_n`` closes the east ports in the same order. Every
   gate of the clamp enables is a kit cell (``mahseer_enable_gate``), so
   that synthesis keeps the order and the ECO copies known cells.

Timing
~~~~~~

Sign-off's timer does not follow clear-to-output arcs, so the assertion
path, from the ``pwr_sw_good`` pin through both synchronizers' clears, the
enable gates and the clamp cells to each of the 260 east outputs, is
reported by the project's flat timing script with preset and clear arcs
enabled there alone, at SS with OCV and at FF (review E3). Its target is at
most 1.5 ns at SS, so that the interface's 2 ns hold of VDD_SW after the
fall has margin. The same report gives each group's valid-before-fields
margin. The release edge of ``power_ok`` is timed as recovery and removal in
``clk`` at the port synchronizers, like the other synchronizers. The paths
through the delayed input of the late-closing OR carry no ``clk``-launched
transition and are cut in ``constraints/mahseer/late_close.sdc``, with the
reason written there. That reason, that a group's ``ports_open`` falls only
while its synchronizer is cleared, is proved on the synchronizer as the
group builds it (``make late-close-proof``).

The close of ``scan_out[31:16]`` runs from the synchronizer beside the south
pins up to each east slice's scan pins, where its clamps stand, and back
down to the ports, about 1.3 mm for slice 7. Functional mode cuts
``scan_out``, so the top's layout stages bound that path after the
synchronizer's last stage to 1,000 ps at SS (``flow/mahseer/scan_close.tcl``)
and place each group's scan gate and test select beside its clamps, so that
repairs buffer and size it. Sign-off and the handed-off constraints do not
read the bound.

Structure
~~~~~~~~~

Release 1.2 was built this way. Its files stay in ``eco/``, outside the
build and CI, and run from commit 41b85f0 (``eco/README.rst``). The RTL and
test change was a patch that make applied to a copy of the sources, and
``make eco-synth`` synthesized the patched RTL with the top's script and
settings. The functional patch (``eco/scripts/eco_patch.py``) compared that
netlist with release 1.1's final netlist over the changed scope
(``u_power_sync``, the registers' synchronizer and the four east clamp
groups) and wrote the edits that copied the changed cones in. Cells that
both named alike were kept, synthesis's own gates were matched by position
and function, the rest was created next to the logic it served, and gates
left without a load were removed. The stage scripts in ``eco/flow/eco`` then
applied the edits to release 1.1's final top, placed the new cells with
every released cell locked, routed the supply-good net on M6 and M7,
repaired only the new nets, and routed, filled and extracted. The ECO had
its own sign-off configuration (``eco/signoff/mahseer_eco1.toml``) with the
top's locked limits, a ``[frozen]`` table against release 1.1's final top
and its own targets of at most 60 cells added, at most 10 removed, none
moved.

Verification
------------

The specification and a SystemVerilog reference model come before the RTL.
The update protocol's ordering (relocation against lookups in flight, copy
swap and reload) is model-checked in Murphi before the engine's RTL, in two
small models run by ``make model``. One models the relocation messages and
the other the slice pipeline cycle by cycle. Each counterexample they find
becomes a directed test.

The self-checking testbench is written from this plan and the interface
document by someone other than the RTL's author. It has at most twelve runs,
under 40 s together, each chosen by ``+test=NAME``. The runs planned are the
following.

================  ==============================================================
Run               What it checks
================  ==============================================================
workload          every slice at full rate, updates at their maximum rate and
                  the bus at half toggle, giving ``lookup_mps``,
                  ``latency_cycles`` and the activity for power
reset_clk         ``rst_n`` alone in mid-relocation and after a swap, lookups
                  refused before a clear, and an access in the first cycle after
reset_bus         ``bus_rst_n`` alone with bus words in flight
reset_apb         ``presetn`` alone during an access
relocation        both tables filled to the interface's load with lookups of
                  present keys during the moves, the path that visits one
                  bucket twice, and a path that would revisit a slot
swap              a copy swap with lookups in flight
reload            a reload and a stream of finds while slice 0 runs at full
                  rate
power             power-off and power-on with reload, the release on both slot
                  parities, and a wake-up with each range copy live
power_loss        an unrequested fall of ``pwr_sw_good`` in mid-traffic
replace           an insert of a key that is already present
model_cases       the counterexamples of the Murphi models
start_and_fields  every error response of the registers, then lookup starts
                  under paced inserts and under a long search of slice 0, and
                  slices put in reset hold while their results stream
================  ==============================================================

The project's own scripts cover what the sign-off command does not measure:
the scan shift simulation through every chain, the four-state check that no
control output is unknown after reset, flat timing across both levels, the
clamp netlist check, the four-state power-off run, the floorplan and scan
targets, and the SLVT share. The Mahseer-GPL design review lists the faults
found in this plan and the run or check that covers each.
