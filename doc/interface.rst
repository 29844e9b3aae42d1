Mahseer-GPL interface
=====================

Mahseer-GPL classifies the descriptors of one switch pipeline in eight
identical slices. You present a descriptor on a slice's port, and a fixed
number of cycles later the slice returns the tag, the source and destination
endpoint groups and a 15-bit action. You fill and change the tables through
APB registers, and an update engine copies every change into all powered
slices. This document gives every port and register, the table formats and
hash functions, and the outcome wherever two requests meet on one address or
resource.

All figures are in cycles of the clock named, and all multi-bit values are
little-endian (bit 0 is the least significant).

Clocks and resets
-----------------

=============  ==========  =====================================================
Clock          Frequency   Logic
=============  ==========  =====================================================
``clk``        1.2 GHz     slices, update engine, registers, broadcast
``bus_clk``    1.05 GHz    buffer bus pipeline
``pclk``       100 MHz     APB side of the register bridge
=============  ==========  =====================================================

The three clocks are asynchronous to each other. Each has an active-low
reset (``rst_n``, ``bus_rst_n``, ``presetn``) that is asserted
asynchronously and released through a two-stage synchronizer on its own
clock. You can assert any one of them alone, at any time.

=============  ================================================================
Reset          Effect
=============  ================================================================
``rst_n``      Resets the slices, the update engine and every register to the
               values below. Lookups are disabled, the east clamps are closed,
               the east slices are held in reset, and every slice's tables
               count as invalid (``TABLES_VALID`` = 0), because a reset can fall
               between the copy and the delete of a move or after a copy swap.
               SRAM contents and range level-one flops are not cleared. An APB
               access while the register side is in reset completes with
               ``apb_slverr`` (see `APB timing`_).
``bus_rst_n``  Clears the two valid bits of the bus pipeline at the first
               ``bus_clk`` edge after ``bus_rst_n`` falls, so a word on the
               output in that cycle is still there at that edge.
               ``bus_in_valid`` is ignored while the reset is held and for the
               two ``bus_clk`` edges of its synchronizer after release.
               Lookups and APB go on.
``presetn``    Resets only the APB side of the bridge. While it is low,
               ``apb_ready`` and ``apb_slverr`` are 0 and no access completes.
               An access that was waiting for the ``clk`` side is dropped: if
               it was a write, it is either performed once or not at all.
               Lookups, updates and the bus go on.
=============  ================================================================

Top-level ports
---------------

Slice ``N`` (0 to 7) has its own descriptor and result ports. Slices 0 to 3
have their pins on the west edge, slices 4 to 7 on the east edge.

=========================  ====  ======  ======================================
Port                       Dir   Width   Description
=========================  ====  ======  ======================================
``clk``                    in    1       lookup clock
``rst_n``                  in    1       reset of the ``clk`` domain
``descN_valid``            in    1       descriptor valid
``descN_ready``            out   1       slice accepts a descriptor this cycle
``descN_seg_id``           in    24      segment ID
``descN_src_addr``         in    128     source address
``descN_dst_addr``         in    128     destination address
``descN_proto``            in    8       IP protocol
``descN_dport``            in    16      L4 destination port
``descN_tag``              in    12      tag, returned with the result
``resN_valid``             out   1       result valid, one cycle per descriptor
``resN_tag``               out   12      tag of the descriptor
``resN_src_group``         out   16      source endpoint group (0 on a miss)
``resN_dst_group``         out   16      destination endpoint group (0 on a miss)
``resN_action``            out   15      contract action (``DEFAULT_ACTION`` on a
                                         miss)
``bus_clk``                in    1       buffer bus clock
``bus_rst_n``              in    1       reset of the ``bus_clk`` domain
``bus_in_valid``           in    1       bus word valid (north edge)
``bus_in_data``            in    576     bus word (north edge)
``bus_out_valid``          out   1       bus word valid (south edge)
``bus_out_data``           out   576     bus word (south edge)
``pclk``                   in    1       APB clock
``presetn``                in    1       APB reset
``apb_sel``                in    1       APB select
``apb_enable``             in    1       APB enable
``apb_write``              in    1       APB write
``apb_addr``               in    12      APB byte address
``apb_wdata``              in    32      APB write data
``apb_rdata``              out   32      APB read data
``apb_ready``              out   1       APB ready
``apb_slverr``             out   1       APB error response
``pwr_sw_on``              out   1       request to the board regulator to turn
                                         VDD_SW on
``pwr_sw_good``            in    1       VDD_SW is good (asynchronous)
``scan_en``                in    1       scan shift enable
``test_mode``              in    1       test mode
``scan_in``                in    39      scan chain inputs
``scan_out``               out   39      scan chain outputs
=========================  ====  ======  ======================================

Scan chain ``4N + K`` (K = 0 to 3) is chain K of slice N. Chains 32 to 35
hold the top's ``clk`` registers, chains 36 and 37 its ``bus_clk`` registers
and chain 38 its ``pclk`` registers. ``scan_en`` and ``test_mode`` are 0 in
functional operation. With ``test_mode`` at 1 the reset synchronizers and
the supply-good synchronizer pass their pin straight through, and the east
clamps follow the ``pwr_sw_good`` pin. ``test_mode`` is static: a change of
it can pulse the reset of the east clamp groups' port synchronizers, which
closes the east ports until they open again seven ``clk`` edges later.

Descriptor and result timing
----------------------------

A descriptor is accepted at a rising edge of ``clk`` at which both
``descN_valid`` and ``descN_ready`` are 1. You may hold ``descN_valid`` high
and change the descriptor after each acceptance.

A slice works in two-cycle slots, so ``descN_ready`` is 1 in at most one cycle
of every two. It is 1 in every slot when the slice's lookups are enabled,
except in slots taken by an update access. It is 0 while the slice is in
reset, while its lookups are disabled, and while its clamp is closed.

Every accepted descriptor gives exactly one result, with ``resN_valid`` at 1
for one cycle. Results leave in acceptance order with a fixed latency of at
most 14 cycles, counted from the accepting edge to the edge at which
``resN_valid`` is first seen at 1. All eight slices have the same latency.
The ``resN_tag``, ``resN_src_group``, ``resN_dst_group`` and ``resN_action``
outputs are 0 in every cycle in which ``resN_valid`` is 0.

When ``rst_n`` falls, every ``descN_ready`` and ``resN_valid`` falls at once.
Descriptors in flight are then dropped without a result. Results of an east
slice in flight when VDD_SW fails are lost behind its closed clamp.

The ports close asynchronously to ``clk``, so a receiver's ``clk`` edge can
fall inside the close. An east slice's ``descN_ready`` and ``resN_valid``
close first, and its result fields close later by more than a receiving
flop's setup and hold window, at the slow and the fast corner
(`Power control`_): at any edge a receiver sees a whole result or none, and
a result field that changes at that edge belongs to a result whose
``resN_valid`` is already seen at 0. The west slices' ports close on
``rst_n`` through one gate for ready, valid and fields alike, with a spread
of a few tens of picoseconds between bits: an edge inside that spread can
see ``resN_valid`` at 1 with some fields already 0. Receivers of slices 0 to
3 that are not reset by the same ``rst_n`` must drop the result of the cycle
in which ``rst_n`` falls.
``DEFAULT_ACTION`` is a static setting: a descriptor whose contract lookup
misses while the register is written may carry the old or the new value.

Each descriptor is looked up as follows.

1. The source key {``seg_id``, ``src_addr``} and the destination key
   {``seg_id``, ``dst_addr``} are searched in the endpoint table. The group of
   a matching entry is returned, or 0 on a miss.
2. ``dport`` is classed by the range search of the live copy, which the
   descriptor takes at acceptance.
3. The contract key {source group, destination group, ``proto``, class} is
   searched in the contract table. The action of a matching rule is returned,
   or ``DEFAULT_ACTION`` on a miss.

Update slots and frames
-----------------------

The update engine reads and writes the tables by taking descriptor slots. The
slot phase is generated once at the top and reaches every slice with the same
latency as the update accesses, so every slice has the same slot boundaries
and an update always lands in a whole slot.

A frame is any 128 consecutive slots of a slice. In every frame of a slice
whose lookups are enabled, at most one slot is taken by an update access.
Reads of slice 0 count against slice 0. A slice accepts at least 127
descriptors in every frame in which it is enabled and fed, which is
600 M x 127/128 = 595.3 M lookups/s. While no slice that an access reaches
has its lookups enabled, the engine may take every slot.

A slice's lookups start once 128 slots have passed since the last access
that reached it without pacing. From the cycle after ``LOOKUP_EN[N]`` is set
with ``TABLES_VALID[N]`` at 1, the engine paces every access that reaches
slice N. A command that is writing the slice goes on, with its further
accesses to the slice paced, and the slice's first ``descN_ready`` comes at
most 129 slots and 6 cycles after the ``LOOKUP_EN`` write completes. Accesses
that do not reach the slice, such as reads of slice 0 or writes to other
slices, never delay its start. A ``CLEAR`` or ``RELOAD`` writes a target
whose ``TABLES_VALID`` bit is 0 without pacing, so an enabled target starts
129 slots after the command's last write to it, and a target enabled later
starts within the bound above.

Tables
------

Endpoint table
~~~~~~~~~~~~~~

The endpoint table is a two-way cuckoo table of 256 buckets a way and two
192-bit entries a bucket, 1,024 entries in all. The key is 152 bits:

.. code-block:: text

   key[151:128] = seg_id
   key[127:0]   = addr

Each entry is:

==========  ========  =========================================
Bits        Field     Notes
==========  ========  =========================================
191         valid
190:167     seg_id
166:39      addr
38:23       group
22:0        zero      written as 0, ignored when read
==========  ========  =========================================

A bucket row is 384 bits: slot 0 in bits 191:0 and slot 1 in bits 383:192.
A lookup reads the bucket ``H0(key)`` of way 0 and ``H1(key)`` of way 1 and
compares all four slots. When more than one slot matches (a key while it is
moved), the first in the order way 0 slot 0, way 0 slot 1, way 1 slot 0,
way 1 slot 1 is taken. The engine keeps the values of such duplicates equal.

Contract table
~~~~~~~~~~~~~~

The contract table has the same organization with 64-bit rules: two ways of
256 buckets, two rules a bucket, 1,024 rules in all. The key is 48 bits:

.. code-block:: text

   key[47:32] = source group
   key[31:16] = destination group
   key[15:8]  = proto
   key[7:0]   = class

==========  ========  =========================================
Bits        Field     Notes
==========  ========  =========================================
63          valid
62:15       key
14:0        action
==========  ========  =========================================

A bucket row is 128 bits: slot 0 in bits 63:0 and slot 1 in bits 127:64.
Matches are taken in the same order as in the endpoint table.

Hash functions
~~~~~~~~~~~~~~

Both tables use the same two hash functions. The key is cut into bytes
``c[j] = key[8j+7:8j]``, j = 0 to 18 for an endpoint key and 0 to 5 for a
contract key. Way 0 folds the bytes, and way 1 first multiplies byte j by
``2^(j+1)`` in GF(2^8) with the polynomial x^8 + x^4 + x^3 + x + 1 (0x11B):

.. code-block:: text

   H0(key) = c[0] ^ c[1] ^ ... ^ c[n-1]
   H1(key) = c[0]*2^1 ^ c[1]*2^2 ^ ... ^ c[j]*2^(j+1) ^ ...

``H0`` selects the bucket in way 0 and ``H1`` the bucket in way 1. The
factors of different bytes differ, so two keys that differ by the same
change in two bytes never share both buckets. For example, the endpoint key
with ``seg_id`` 0x456789, ``addr`` 0xabcdeffedcba987654321055aa33cc77 has
``H0`` = 0x55 and ``H1`` = 0x1C, and the contract key 0xdeadbeef1234 has
``H0`` = 0x04 and ``H1`` = 0x57.

Range search
~~~~~~~~~~~~

The range unit maps the 16-bit ``dport`` to an 8-bit class. It holds two
copies, A (0) and B (1). One copy is live and is used by lookups; you write
the other, the standby copy, and then swap them. ``L1_FANOUT`` (F, 16 to 32)
is read from ``CONFIG``.

Each copy has:

* level one: F 16-bit boundaries ``L1[0]`` to ``L1[F-1]``, in flops;
* level two: F rows of sixteen 16-bit boundaries ``L2[i][0]`` to
  ``L2[i][15]``, boundary k in bits 16k+15:16k of a 256-bit row;
* classes: F x 16 8-bit classes, four a row, the class of interval 4r+b in
  bits 8b+7:8b of row r.

A lookup of copy C computes:

.. code-block:: text

   i = number of j in 1..F-1 with L1[j] <= dport
   k = number of m in 1..15 with L2[i][m] <= dport
   class = class byte of interval 16i + k

``L1[0]`` and ``L2[i][0]`` take no part in the search. When the boundaries of
each level are sorted, i and k are the usual interval indices.

Registers
---------

The registers sit in the ``clk`` domain behind the APB bridge. Addresses are
byte addresses of 32-bit words. Bits not listed read as 0 and are ignored on
write.

========  ====================  ======  ==========  ==============================
Offset    Name                  Access  Reset       Fields
========  ====================  ======  ==========  ==============================
0x000     ``ID``                RO      0x4D475031  design identifier
0x004     ``CONFIG``            RO      see text    [5:0] ``L1_FANOUT``
0x010     ``LOOKUP_EN``         RW      0x00        [7:0] lookup enable, a bit a
                                                    slice
0x014     ``UPDATE_EN``         RW      0x0F        [7:0] update enable, a bit a
                                                    slice; bit 0 reads 1
0x018     ``RESET_HOLD``        RW      0xF0        [7:0] hold the slice in reset;
                                                    bit 0 reads 0
0x01C     ``CLAMP``             RW      0xF0        [7:4] clamp of slice 4 to 7
                                                    closed
0x020     ``POWER``             RW      0x0         [0] ``SW_ON`` request;
                                                    [8] ``GOOD`` (RO);
                                                    [9] ``LOSS`` (write 1 to clear)
0x024     ``TABLES_VALID``      RO      0x00        [7:0] the slice's tables are
                                                    valid
0x028     ``LIVE_COPY``         RO      0x0         [0] live range copy
0x02C     ``DEFAULT_ACTION``    RW      0x0000      [14:0] action on a contract miss
0x030     ``CMD``               WO      --          [3:0] opcode; [15:8] slice
                                                    mask; [23:16] index;
                                                    [26:24] table; reads 0
0x034     ``STATUS``            RO      0x0         see below
0x040     ``OPERAND0-7``        RW      0x0         eight words of operand,
                                                    OPERAND0 at 0x040 holds
                                                    bits 31:0
0x060     ``RESULT0-11``        RO      0x0         twelve words of result,
                                                    RESULT0 at 0x060 holds
                                                    bits 31:0
========  ====================  ======  ==========  ==============================

An access completes with ``apb_slverr`` at 1, and changes nothing, when:

* the address is not a register above or is not word aligned;
* it writes a read-only register (``POWER`` bit 8 aside);
* it writes ``CMD`` while ``STATUS.BUSY`` is 1, or with an unknown opcode,
  or with ``RELOAD`` while ``TABLES_VALID[0]`` is 0;
* it writes ``LOOKUP_EN`` with a bit at 1 whose slice has
  ``TABLES_VALID`` at 0 (no bit is changed then);
* the ``clk`` side is in reset.

Slice enables
~~~~~~~~~~~~~

A slice serves lookups only when its ``LOOKUP_EN`` and ``TABLES_VALID``
bits are 1, its ``RESET_HOLD`` bit is 0, and, for slices 4 to 7, its clamp
is open and VDD_SW is good. A slice receives update writes only when its
``UPDATE_EN`` bit is 1 and it is not held in reset. ``TABLES_VALID[N]`` is
set when a ``CLEAR`` or a ``RELOAD`` that reached slice N with every one of
its writes completes. A slice that missed one of them, because it was held
in reset or had its ``UPDATE_EN`` bit at 0, keeps its bit at 0.
``TABLES_VALID[N]`` is cleared when slice N is reset, whether by ``rst_n``,
by ``RESET_HOLD``, or by VDD_SW falling, and clearing it clears
``LOOKUP_EN[N]``.

A slice put in reset hold drops its descriptors in flight without a result,
so clear its ``LOOKUP_EN`` bit and wait 14 cycles before you set its
``RESET_HOLD`` bit.

``RESET_HOLD`` bits 7:4 and ``CLAMP`` bits 7:4 read 1, and cannot be cleared,
while ``POWER.GOOD`` is 0.

Close the clamp of a slice (set its ``CLAMP`` bit) only after its lookups
are disabled and its last result has left (14 cycles). Otherwise a
descriptor accepted in the cycles in which the clamp closes is lost.

Status
~~~~~~

All status fields are cleared when a command starts and are filled in as it
runs, so read them once ``BUSY`` is 0.

=======  ==========  ========================================================
Bits     Field       Meaning
=======  ==========  ========================================================
0        BUSY        a command is running
7:4      CODE        result of the last command: 0 done, 1 table full,
                     2 key not found, 3 path lost
8        FOUND       the key was found (find, delete, insert)
9        REPLACED    an insert found the key and replaced its value
12       WAY         way of the entry found or written
13       SLOT        slot of the entry found or written
23:16    BUCKET      bucket of the entry found or written
31:24    MOVES       entries moved by the last insert
=======  ==========  ========================================================

Commands
--------

You start a command by writing ``CMD``. ``STATUS.BUSY`` is 1 from the cycle
after the write until the command has finished, and a second write to
``CMD`` in that time is refused with ``apb_slverr``, so commands run one at a
time in the order written. Operands are read when the command starts.

======  =====================  ================================================
Code    Command                Operands and result
======  =====================  ================================================
1       ``EP_INSERT``          OPERAND0-3 = addr, OPERAND4[23:0] = seg_id,
                               OPERAND5[15:0] = group
2       ``EP_DELETE``          OPERAND0-4 as for insert
3       ``EP_FIND``            OPERAND0-4 as for insert; RESULT0[15:0] =
                               group
4       ``CT_INSERT``          OPERAND1[15:0]:OPERAND0 = key (48 bits),
                               OPERAND2[14:0] = action
5       ``CT_DELETE``          key as for insert
6       ``CT_FIND``            key as for insert; RESULT0[14:0] = action
7       ``RANGE_L1_WRITE``     CMD.index[4:0] = j, OPERAND0[15:0] =
                               boundary; writes ``L1[j]`` of the standby copy
8       ``RANGE_L2_WRITE``     CMD.index[4:0] = row, OPERAND0-7 = row; standby
                               copy
9       ``RANGE_CLASS_WRITE``  CMD.index[6:0] = row, OPERAND0 = four classes;
                               standby copy
10      ``RANGE_SWAP``         makes the standby copy live
11      ``CLEAR``              writes every row of every table, both range
                               copies and level one, to 0 and the live copy to
                               A, in every slice that receives updates
12      ``RELOAD``             CMD.mask = target slices (1 to 7): copies every
                               table, both range copies, level one and the
                               live copy from slice 0. With no target it still
                               reads every row of slice 0 and changes no
                               table.
13      ``READ``               CMD.table, CMD.index: reads one row of slice 0
                               into RESULT0-11
======  =====================  ================================================

``RESULT0-11`` holds the row after a ``READ`` and the group or action after a
``FIND`` that found the key, with the other bits 0. It reads 0 after a
``FIND`` that missed, after every other command and after reset, and is not
defined while ``BUSY`` is 1.

Replace, find and delete report in ``WAY``, ``SLOT`` and ``BUCKET`` the first
copy of the key in lookup order, and an insert the slot where the key was
written. An insert that ends with code 1 reports 0 in ``MOVES``, ``WAY``,
``SLOT`` and ``BUCKET``, and one that ends with code 3 reports the moves
already made.

``READ`` table codes: 0 endpoint way 0, 1 endpoint way 1, 2 contract way 0,
3 contract way 1, 4 range level two (index = {copy, row}), 5 range classes
(index = {copy, row}), 6 range level one (index = {copy, j}), 7 live copy.
Endpoint and contract indices are bucket numbers.

Insert
~~~~~~

An insert first reads both buckets of the key. If the key is present, its
group or action is replaced in place (``REPLACED`` = 1) by one row write for
each bucket that holds it. Otherwise the key goes to a free slot of
either bucket, way 0 first. If both buckets are full, the engine searches a
relocation path of at most 16 moves by reading slice 0. A path never holds
the same slot twice, although it may hold both slots of one bucket. If no
path is found, the insert ends with code 1 (table full) and nothing is
changed. The search is a random walk of at most 16 moves, tried up to 128
times. With random keys, a model of this search placed every key up to 870
entries (85% load) in each of 300 fills, and the first failure came at 86%
to 92% load. An insert that ends full makes about 2,200 reads, which take
0.47 ms while slice 0 serves lookups.

A path is executed from its free end. Each moved entry is first written to
its new bucket, then removed from its old one, by the row write that puts
the next entry in its place. Every row write is built from a fresh read of
that row from slice 0, so a path that visits one bucket twice writes each
row from its current contents. A key that is present before and after an
insert is found by every lookup, in every slice, at every cycle of the
insert. If an entry read during execution is not the one found by the
search, the insert stops with code 3 (path lost), and every key is still
present.

Within a bucket, slot 0 is taken before slot 1. Level-one indices at or
above ``L1_FANOUT`` are not stored: a write to them is ignored and a
``READ`` of them returns 0. Level-two rows at or above ``L1_FANOUT`` and
class rows at or above 4 x ``L1_FANOUT`` are stored and read back by
``READ``, but no lookup reads them. While ``TABLES_VALID[0]`` is 0, every
command but ``RELOAD`` is accepted and acts on the tables as they are.

Delete and find
~~~~~~~~~~~~~~~

A delete reads both buckets and writes every slot that holds the key to 0,
one row write per bucket. ``FOUND`` is 0 and ``CODE`` is 2 when the key was
not present. A find reads both buckets and gives the value of the first
match, in the lookup order, with its way, slot and bucket.

Range writes and swap
~~~~~~~~~~~~~~~~~~~~~

Range writes go to the standby copy, which no lookup reads. ``RANGE_SWAP``
makes it live in all slices in one slot: a descriptor accepted before that
slot uses the old copy for level one, level two and the class, and a
descriptor accepted after it uses the new copy for all three. The standby
copy then holds the old contents.

Clear and reload
~~~~~~~~~~~~~~~~

``CLEAR`` writes zeros to every row in every slice that receives updates
and sets their ``TABLES_VALID`` bits when it completes. It takes about 1,400
writes and follows the frame rule, so run it with lookups disabled.

``RELOAD`` copies slice 0's tables row by row into the slices named in the
mask. Mask bit 0 is ignored, and a target that does not receive updates is
left out and keeps its ``TABLES_VALID`` bit at 0. Disable the targets'
lookups first: a target that serves lookups is paced by the frame rule and
may serve old rows while it is copied. A ``RELOAD`` while
``TABLES_VALID[0]`` is 0 is refused with ``apb_slverr``. Each read of slice 0
follows the frame rule while slice 0 serves lookups, so a reload then takes
about 1,400 frames (0.3 ms). It ends by writing slice 0's live
copy to the targets, then sets their ``TABLES_VALID`` bits. Inserts and
deletes are commands of their own and cannot run during a reload, so slice 0
does not change while it is copied.

Ordering
--------

=========================================  ====================================
Requests that meet                         Outcome
=========================================  ====================================
A lookup and an update write on one        A descriptor accepted before the
bucket, rule, row or boundary              update's slot sees every table as
                                           before the write; one accepted after
                                           it sees every table after the write.
A key moved by an insert, with lookups     Found in every cycle, with its
in flight                                  value; while it is held twice, the
                                           lower way and slot is taken.
A key inserted or deleted                  Found by descriptors accepted after
                                           the slot of the write that places
                                           it; missed by those accepted after
                                           the slot that removes its last copy.
A copy swap with lookups in flight         Each descriptor uses one copy for
                                           the whole range search, the one live
                                           at its acceptance.
Two commands back to back                  The second ``CMD`` write is refused
                                           with ``apb_slverr`` while the first
                                           is busy.
``CMD`` and operand writes                 Operands written while a command is
                                           busy are used by the next command.
A lookup and an update in one slot         Cannot happen: the update takes the
                                           slot and ``descN_ready`` is 0 in it.
An APB access during ``rst_n``             Completes with ``apb_slverr``.
An APB access during ``presetn``           Does not complete.
An APB access during ``bus_rst_n``         Completes normally.
A descriptor during a slice reset          Not accepted: ``descN_ready`` is 0.
A bus word during ``bus_rst_n``            Dropped.
=========================================  ====================================

Power control
-------------

Slices 4 to 7 run from VDD_SW. Every used output of those slices passes a
clamp in always-on logic, which drives it to 0 while the clamp is closed.
The read-back outputs of slices 1 to 7 are not used, because the engine
reads only slice 0, and are left unconnected.

To turn the east slices off:

1. Clear ``LOOKUP_EN`` bits 7:4 and wait 14 cycles for the last results.
2. Write ``CLAMP`` = 0xF0, ``UPDATE_EN`` bits 7:4 to 0 and ``RESET_HOLD``
   bits 7:4 to 1.
3. Clear ``POWER.SW_ON``. ``POWER.GOOD`` falls when the regulator is off.

To turn them on:

1. Set ``POWER.SW_ON`` and wait for ``POWER.GOOD``.
2. Clear ``RESET_HOLD`` bits 7:4 and set ``UPDATE_EN`` bits 7:4.
3. Write ``CMD`` with ``RELOAD`` and mask 0xF0, and wait for ``BUSY`` to fall.
4. Open the clamps (``CLAMP`` = 0), then set ``LOOKUP_EN`` bits 7:4.

If ``pwr_sw_good`` falls while ``POWER.SW_ON`` is 1, the registers record an
unrequested power loss: ``POWER.LOSS`` is set, ``CLAMP`` and ``RESET_HOLD``
bits 7:4 are set, and ``LOOKUP_EN``, ``UPDATE_EN`` and ``TABLES_VALID`` bits
7:4 are cleared. These bits stay as set until software writes them, after
the power-on sequence above. Slices 0 to 3 are not affected.

The east clamps close at once when ``pwr_sw_good`` falls:

* A supply-good synchronizer beside the pin drives ``power_ok``, which falls
  asynchronously with ``pwr_sw_good`` and rises six ``clk`` edges after
  it, after the forced ``CLAMP`` bits of a loss have closed the east
  ``scan_out`` clamps. ``power_ok`` resets each east clamp group's port synchronizer
  together with ``rst_n``, and closes the group's ``scan_out`` clamps too in
  functional mode. All 260 east outputs (``desc4_ready`` to
  ``desc7_ready``, the ``res4`` to ``res7`` ports and ``scan_out`` 16 to 31)
  are at 0 within 1.5 ns of the fall at the slow corner. In each group
  ``descN_ready`` and ``resN_valid`` close first and the fields later (see
  `Descriptor and result timing`_).
* The regulator must hold VDD_SW for at least 2 ns after it lowers
  ``pwr_sw_good``, and must keep ``pwr_sw_good`` low for at least 0.2 ns.
  A shorter low pulse may be ignored, or may close the clamps and be
  recorded as a loss.
* Any low pulse of ``pwr_sw_good`` of that width, shorter than a ``clk``
  cycle and at any phase, closes the clamps and is recorded as a loss when
  ``POWER.SW_ON`` is 1, with the outcome above: the registers see
  ``power_ok``, which stays low over at least one ``clk`` edge.
* After ``power_ok`` rises, an east group's port enable opens seven ``clk``
  edges after both ``rst_n`` and ``power_ok`` are high, but the forced
  ``CLAMP`` bits keep the clamps closed until software opens them after the
  power-on sequence and the ``RELOAD``.

=========================================  ====================================
``pwr_sw_good`` falls                      Outcome
=========================================  ====================================
During ``rst_n``                           Nothing is recorded: ``SW_ON`` and
                                           ``LOSS`` are 0 after the reset, and
                                           the registers take their reset
                                           values.
During the power-on sequence, once         A loss: ``LOSS`` and the forced
``POWER.GOOD`` has been seen at 1          bits as above; the sequence starts
                                           again from step 1.
During a ``RELOAD`` of the east slices     A loss; the ``RELOAD`` still
                                           completes and ``BUSY`` falls, but
                                           ``TABLES_VALID`` bits 7:4 stay 0.
                                           Slice 0's tables and
                                           ``TABLES_VALID[0]`` do not change.
                                           Repeat the power-on sequence and
                                           the ``RELOAD``.
While ``POWER.SW_ON`` is 0                 Not a loss: ``LOSS`` stays 0. The
                                           clamps close at once as above.
=========================================  ====================================

After the power-on sequence and the ``RELOAD``, set the east slices'
``LOOKUP_EN`` bits again. Their lookups start as section "Update slots and
frames" gives.

APB timing
----------

The bridge passes each access to the ``clk`` domain by a four-phase request
and acknowledge handshake. An access completes five ``pclk`` edges after
``apb_enable`` rises. An access whose setup phase is in the first ``pclk``
cycle after ``presetn`` rises can take six edges. A write takes effect in
the ``clk`` domain before the access completes, so its effect (a lookup
enable, say) can be seen at the ports up to three ``pclk`` cycles before
``apb_ready``. The bridge sees the ``clk`` domain in reset from the fall of
``rst_n`` until two ``pclk`` edges after its rise, and completes every
access in that time with ``apb_slverr`` and ``apb_rdata`` 0.

Buffer bus
----------

The 576-bit bus passes through two register stages on ``bus_clk``, so a word
presented with ``bus_in_valid`` leaves on ``bus_out_data`` with
``bus_out_valid`` two cycles later. The data registers load only when their
valid input is 1, and ``bus_out_data`` holds its last value while
``bus_out_valid`` is 0. The one exception is the edge at which ``bus_rst_n``
clears the valid bits: a word in flight may still load the output data
register there, with ``bus_out_valid`` at 0.
