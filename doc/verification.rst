Mahseer-GPL verification
========================

The top-level testbench ``mahseer_tb`` (``tb/mahseer_tb.sv``) drives every port
of ``mahseer`` and checks every output against a reference model
(``tb/mahseer_ref.sv``). Both were written from Mahseer-GPL interface and the
top-level parts of Mahseer-GPL design plan, without the RTL. The bench
instantiates the design once as ``dut``, overrides no parameter, reaches
nothing inside it and writes no file.

Running the bench
-----------------

The bench builds with Verilator (``--binary --timing``, timescale 1ns/1ps)
from the RTL of ``design.json``, the two bench files and the memory models.
You choose a run and its clocks with these plusargs.

=====================  =========  ============================================
Plusarg                Default    Effect
=====================  =========  ============================================
``+test=NAME``         workload   the run, one of the table in `Runs`_
``+period_ns=P``       0.833      ``clk`` period in ns
``+load_pclk_ns=P``    2.5        ``pclk`` period in ns while tables are
                                  loaded
=====================  =========  ============================================

A run passes when its last line is ``BENCH PASS``. Every
failure prints a line that begins with ``BENCH FAIL`` and gives the cycle, and
a run stops after 20 of them. A watchdog ends a run that takes more than
about twice its usual simulated time.

The clocks are ``clk`` at 0.833 ns, ``bus_clk`` at 0.952 ns and ``pclk`` at
10 ns. While a run loads its tables, ``pclk`` runs at 2.5 ns instead, because
the APB path sets the length of every run and the design simulates at about
10,000 ``clk`` cycles a second. The bridge is a request and acknowledge
handshake, so its function does not depend on the ratio of the clocks. Every
check of the register interface itself, the resets and the power sequences
runs with ``pclk`` at 10 ns.

Power is judged on the functional mode, in which ``pclk`` is timed at 10 ns,
so the power workload is the workload run with ``+load_pclk_ns=10``, which
keeps ``pclk`` at 10 ns throughout. Its loading then takes 24.4 us instead of
9.2 us, and the run 31 us of simulated time instead of 15 us (1.7 s in
Verilator). The workload run prints ``FIGURE load_end_ns`` at the time when
every stream has started, where a power window can begin. The other runs
are made with the default only.

How results are checked
-----------------------

Each slice has its own descriptor stream, with ``descN_valid`` held and a new
descriptor after every acceptance. Keys come from the keys the run has
inserted, with some that are absent, and half the descriptors are built to
hit a rule. At the accepting edge the model predicts the result, and the
result must arrive with the same fixed latency in every slice, at most 14
cycles later, with the predicted tag, groups and action.

A command that changes what a lookup sees (an insert or delete, or a copy
swap) opens a change in the model from the start of its ``CMD`` write until
``STATUS.BUSY`` is read as 0. A descriptor accepted in that time may show
either side of the change, and the bench records which one it showed. Across
all slices, no descriptor may show the old side after an earlier one showed
the new side. When the command has finished, the bench compares these
observations with the update slots it saw in each slice: a descriptor
accepted before the first update slot of the command must show the old side,
and one accepted after the last must show the new side. Keys that a command
only moves have no change, so they must be found with their value in every
cycle.

An update slot is a slot in which a serving, fed slice does not raise
``descN_ready``. The bench fails a run when:

* two update slots of a slice fall within 128 consecutive slots;
* a slice loses a slot while no command that reaches it is running;
* a slice raises ``descN_ready`` in two consecutive cycles, or in the other
  cycle of the slot than the other slices;
* a slice loses more or fewer slots than the rows a command writes (slices
  1 to 7), or other than the two reads of a find and the one access of a
  ``READ``, range write or swap (slice 0).

The model keeps the endpoint and contract tables as software sees them, with
the placement of every key while it can be derived from ``STATUS``. It checks
the code, ``FOUND``, ``REPLACED``, way, slot, bucket and move count of every
insert, delete and find, that way 0 is used first, that a refused insert had
no path of 16 moves, and the rows that ``READ`` returns. It holds both range
copies and the live copy, and the range search is computed as Mahseer-GPL
interface, section "Range search" gives it.

The bus carries a word in every ``bus_clk`` cycle (in 70% of them in the
reset_bus run), and every word flips half of its 576 bits. Each word must leave two ``bus_clk`` edges later with the same data,
and ``bus_out_data`` must hold while ``bus_out_valid`` is 0. The one
exception is the edge at which ``bus_rst_n`` clears the valid bits, where a
word in flight may still load the output register.

Slices 4 to 7 must drive every output to 0 while their clamp is closed or
VDD_SW is off. A board regulator in the bench raises ``pwr_sw_good`` 200 ns
after ``pwr_sw_on`` and drops it within 20 ns, and a run can make it trip.

Runs
----

The figures ``lookup_mps`` and ``latency_cycles`` are printed by the workload
run. ``lookup_mps`` is the lowest slice's accepted descriptors per cycle over
24 whole frames (6,144 cycles) after every stream has started, times 1,200.

.. list-table::
   :header-rows: 1
   :widths: 14 60 26

   * - Run
     - What it checks
     - Covers
   * - workload
     - Every slice fed at full rate and serving, random inserts, replaces,
       deletes, finds, range writes, swaps and reads back to back, and the
       bus at half toggle. Gives ``lookup_mps``, ``latency_cycles`` and the
       activity for power.
     - throughput, latency, ordering, R3, R4
   * - reset_clk
     - ``rst_n`` between the copy and the delete of a move with lookups on,
       an APB access during the reset (slverr and data 0), a descriptor held
       through the release and not accepted, an APB read in the first
       ``pclk`` cycle after the bridge sees the release, every register at
       its reset value, lookup enable refused before a clear, every key
       still found and a delete that removes a key held twice. Then
       ``rst_n`` just after a swap, ``LIVE_COPY`` at 0, and lookups after a
       clear. First, six 1.5 ns pulses of ``rst_n`` 0.3 ns to 5.3 ns after
       an ``OPERAND0`` write has been passed to the ``clk`` side: each write
       ends with slverr, and ``OPERAND0`` reads 0 afterwards, so a request
       left high across the reset is not performed late.
     - each reset alone, R7, D3
   * - reset_bus
     - ``bus_rst_n`` with words in flight, lookups and an insert running and
       an APB read during the reset. Words of the two edges after the
       release are dropped and the word of the next edge passes.
     - each reset alone
   * - reset_apb
     - ``presetn`` during an ``OPERAND7`` write that waits for the ``clk``
       side, with an insert running, and during a ``CMD`` write of an insert.
       ``apb_ready`` and ``apb_slverr`` stay 0, the first access after the
       release completes, each write is performed once or not at all, and
       the running insert finishes.
     - each reset alone
   * - relocation
     - The review's relocation case on an empty endpoint table (N into a
       full bucket whose depth-first path visits that bucket twice), checked
       by ``READ`` of the three rows, and an insert whose buckets lie in a
       closed full pair, which must be refused and change nothing. Then
       two inserts whose only path has 16 moves, one from each way (see
       `Long paths and read-back`_), and a clear. Both
       tables are then filled to 870 entries with random keys, lookups off,
       and more inserts run with every descriptor of slices 1 to 7 using a
       present key. Reports the load at the first failed insert.
     - R1, R2, D2, path limit
   * - swap
     - Two range copies whose level-one boundaries differ by half an
       interval, with level two in use and a rule for every class, so a
       search that mixes copies gives a wrong action. Six swaps with
       lookups in flight and a write to the standby copy after each. Then
       eight class writes, each followed at once by a ``READ`` of a class
       row (see `Long paths and read-back`_).
     - ordering of a swap, range search, read-back
   * - reload
     - Finds back to back, then a reload of slices 4 to 7, while slices 0 to
       3 serve. Slice 0 must keep at least 595.24 M lookups/s over whole
       frames, and slices 1 to 3 must lose no slot.
     - R3
   * - power
     - Two power-off and power-on sequences of slices 4 to 7, with slice 0's
       tables and live copy changed while they are off. The reset hold is
       released on the other ``clk`` parity and with the other range copy
       live in the second wake-up, and the woken slices must give the same
       results as slices 0 to 3. ``LOSS`` stays 0 through both. A
       ``pwr_sw_good`` pulse shorter than a ``clk`` cycle meets the first
       power-on after its step 2 and the second during its reload, which
       must still end, with ``TABLES_VALID`` bits 7:4 at 0 and slice 0's
       rows unchanged; each sequence is then repeated. After each reload
       the descriptor offered in an east slice's first ready cycle must be
       taken and answered. Each round ends with such a pulse in mid-traffic
       (`Supply-good pulses`_).
     - D1, D3, D4, E1
   * - power_loss
     - A ``pwr_sw_good`` pulse shorter than a ``clk`` cycle in mid-traffic
       (`Supply-good pulses`_). Then steps 1 and 2 of the power-on sequence
       and the clamps opened, and ``pwr_sw_good`` falls for 200 ns with
       ``SW_ON`` set. Slices 4 to 7 drive 0 at once and stay disabled,
       held and clamped after the supply returns, ``LOSS`` is set and clears
       on a write of 1, and slices 0 to 3 keep every slot. Last,
       ``pwr_sw_good`` falls while ``rst_n`` is held, which records nothing:
       every register reads its reset value after the release.
     - R5, E1
   * - start_and_fields
     - First, reset values, every slverr case of Mahseer-GPL interface, section
       "Registers" (addresses that are not registers or not aligned, writes
       to read-only registers, unknown opcodes, ``CMD`` while busy,
       ``RELOAD`` and lookup enable with invalid tables), the fixed bits and
       widths of the fields, and operands written while a command runs.
       Then 40 paced ``CT_INSERT`` commands back to back with slices 0 to 2
       serving and slice 3 enabled three times in the stream, an endpoint
       insert into a full pair of buckets whose search reads slice 0 once a
       frame with slice 1 enabled after 20 reads, and ``RESET_HOLD`` writes
       of 0x02, 0x06, 0x36 and 0xF6 on both ``clk`` parities while all eight
       slices stream results. Every run checks that the result fields are 0
       in each cycle with ``resN_valid`` at 0, that a fed slice enabled with
       valid tables is ready within 128 slots and 16 cycles of the write,
       and that it then accepts at least 127 descriptors a frame.
     - register map, interface sections "Update slots and frames" and
       "Descriptor and result timing"
   * - replace
     - Inserts of a present key in way 1 and of a present rule with lookups
       in flight. The result moves from the old value to the new one at the
       write's slot and is never a miss.
     - D5
   * - model_cases
     - The counterexamples C1 to C5 of Mahseer-GPL protocol models, section
       "Counterexamples", on slices 0 to 3, and a lookup of both sides of
       every range boundary that the run writes. See `Model cases`_.
     - D1, D2, R2, range boundaries

Supply-good pulses
------------------

Release 1.2's bench is release 1.1's with the cases of ECO 1; it stands in
the ECO's patch (``eco/eco1.patch``), which make applies to a copy of the
sources, and it runs in the ECO's sign-off (``make eco-function`` for the
bench alone). The rows above marked E1 describe it. Five ``pwr_sw_good`` pulses with ``SW_ON`` set, each shorter than a ``clk``
cycle, test that any fall that closes the east clamps is recorded as a loss
(Mahseer-GPL design review, E1). Three come in mid-traffic with every slice
serving: from 300 ps to 20 ps before a rising ``clk`` edge, from 20 ps before
an edge to 300 ps after it, and from 10 ps to 400 ps after an edge. A
mid-cycle pulse meets step 2 of a power-on and one that ends 50 ps before an
edge meets a reload. After each, ``desc4_ready`` to ``desc7_ready`` and
``res4_valid`` to ``res7_valid`` must be 0 1 ps after the fall, the east
result fields and ``scan_out[31:16]`` 0 from 2 ns after it, and all of them
stay 0, judged at every change, until the clamps are opened again.
``POWER`` must read 0x301, ``CLAMP`` and ``RESET_HOLD`` 0xF0, ``UPDATE_EN``
and ``TABLES_VALID`` 0x0F and ``LOOKUP_EN`` its west bits, a lookup enable of
the east slices is refused, and each west slice that serves takes a
descriptor in every slot of the two frames around the pulse. The bench has
no delays, so the 2 ns bound of the interface and the order in which ready
and valid close before the fields are not seen here; the flat timing report
gives them.

On release 1.1's RTL every check of ``POWER`` and the forced bits fails
after the pulses that span no ``clk`` edge, and after every fall with the
clamps open the east outputs are not held at 0, since the forced clamps close
four cycles after the fall or not at all. The pulse across an edge and the
200 ns fall are recorded there as loss. ``scan_out[31:16]`` stayed 0 in functional mode
throughout the runs, so its check met no other value in this bench.

ECO 1 mutants
-------------

``make eco-mutant-runs`` (``tests/mutants/eco1_mutants.py`` in the ECO's patch)
applies each of 19 hand-written mutants of the changed modules to a copy of
the patched RTL: the supply-good synchronizer and its use in the registers
and the four clamp groups, the reset, handshake, field and scan enable gates,
the late-closing enable and the enable gate cell. For each it builds the
top's bench in a two-state simulation without delays, as sign-off's bench
check builds it, and runs the bench runs listed for it (power_loss and
power, and reset_clk where ``rst_n`` is mutated). If none fails, it runs the
four-state supply-loss run, the same with ``+glitch`` and the power-off run
with ``+supply_first``, and if those pass too, a unit bench of the
supply-good synchronizer (``tests/mutants/power_sync_tb.sv``), which reads
``power_ok`` inside the top and checks that it falls at once with the pin,
rises at the sixth ``clk`` edge after it, also after a 0.25 ns pulse, and
follows the pin at once in test mode. The unmutated RTL must pass
every step first. The runner passes only when each mutant is caught or is
listed as equivalent in a simulation without delays, with its reason.

A first run of the runner, before the power-off run with ``+supply_first``
and the unit bench were added, left four mutants uncaught: the two that
leave ``CLAMP`` out of a group's ready and valid or of its fields, since the
registers turn an east slice's lookups off with its ``CLAMP`` bit and the
only remaining case, VDD_SW falling before ``pwr_sw_good`` in a requested
power-off, was in no run; the one-stage synchronizer, whose only visible
difference is an early rise of ``power_ok``, which the bench's register
reads cannot resolve; and the synchronizer without its test bypass, since
no run uses test mode. The two added steps catch them. Since design review
E5 the synchronizer has six stages and the scan gate takes ``open_next``;
the mutants with the first plan's two stages and without ``open_next``
joined the list.

Four mutants are listed so. Three are the handshake enable taken from the
late-closing enable, the late-closing OR made an AND, and the fields' clamps
taken from the handshake enable. Without delays the late-closing enable
equals the port enable at every instant, so each of them changes only the
order in which ready, valid and the fields close, which the flat timing
report measures on the layout (``make eco-flat-timing``); it is not run on
mutants. The fourth leaves ``open_next`` out of the scan gate. After a
short pulse the sixth ``clk`` edge then both closes the scan enable
register and raises ``power_ok``; without delays the gate sees both at once,
and with delays ``power_ok`` rises through the synchronizer's last stage and
its buffer tree, hundreds of picoseconds after the register's output falls.
``open_next`` closes the gate a cycle earlier, so that the design does not
rest on that order, which neither a simulation without delays nor a timing
report checks. The release run record gives the runner's table.

The constraints of ECO 1 cut the paths through the late-closing OR's
delayed input in functional modes, because a group's ``ports_open`` never
falls at a ``clk`` edge. ``make eco-late-close-proof``
(``tests/proofs/late_close_proof.sv``) proves that with SymbiYosys's
property-directed engine on the port synchronizer as a group builds it
(seven stages, ``test_mode`` at 0): after the first clear, its output falls
only while its clear input is 0. Its bad input puts the plain two-stage data
synchronizer in its place, whose output falls at a ``clk`` edge, and the
proof must fail there.

Model cases
-----------

The ``model_cases`` run brings slices 0 to 3 up with one clear. Slices 1 and
2 are first held through ``RESET_HOLD`` and released in the two cycles of a
slot, slice 1 on an even ``clk`` cycle and slice 2 on an odd one (C3). Each
relocation case is built in buckets of its own from endpoint keys with the
two buckets chosen (b = 0x20 + 16n, c = b + 1, d = b + 2 for set n), and its
last key is then inserted with lookups of the others in every slot.

=========  ==================================================================
Case       What the run does and checks
=========  ==================================================================
C1         K1, K5, K2 and K3 fill b and c, and K4 is inserted. The insert
           ends with code 0 and at least one move, every lookup finds its
           key with its group, and ``READ`` of b, c and d shows each of K1
           to K5 exactly once.
C2         K4, K5, K1 and K2 fill b and c, and K3 is inserted, with the
           checks of C1.
C3, C5     The group of a key that is the destination of every descriptor
           is replaced three times in slices 0 to 3. A descriptor accepted
           before the update slot of the write returns the old group, and
           one accepted after it the new group.
C4         Copy A puts port 5,122 in interval 2 and copy B in interval 30
           (at ``L1_FANOUT`` 32), and every search that takes a level from
           the other copy gives class 0, which no copy gives this port (the
           run checks this in its model before it starts). Four swaps run
           while every slot looks up that port.
=========  ==================================================================

C1 and C2 run once with slice 0 serving, as the models describe them, and
then in three more sets each with slices 1 to 3 serving, so that the reads
of slice 0 are not paced by frames. In the run of `Run time`_ the engine's
walk moved 1 to 4 entries (C1: 2, 4, 2 and 3 moves; C2: 1, 4, 4 and 2). A
path of three or four moves visits b twice, as the paths of the broken models
did.

After the cases, copy A is live with its level-one boundaries at
j x 2,048 + 1 or + 2 and the level-two boundaries of interval 2 at steps of
128 ports. Odd intervals have a class, even ones have none, and the steps of
interval 2 alternate between two other classes, each with its own rule. The
run looks up the port at every boundary and the port below it, so a boundary
written or compared wrongly, or a ``dport`` bit held, gives a wrong action.

Long paths and read-back
------------------------

The relocation run builds two chains of 17 full buckets, one starting in
each way. Bucket k of a chain lies in the other way from bucket k - 1, both
keys of a bucket have their other bucket in bucket k + 1, and only bucket
16 has a free slot. In buckets 0 and 9 the key in slot 1 leads instead into
a closed pair of full buckets. Bucket 9 has the number of bucket 0 in the
other way. The new key has bucket 0 in one way and the closed pair in the
other, so its only path is the whole chain, of 16 moves, the longest that
the interface allows. A search that took bucket 9 for bucket 0 would turn
away from slot 0 of bucket 9 after coming through slot 0 of bucket 0, and
refuse the insert. Each insert must end with code 0 and 16 moves, while
slices 1 to 7 look up the chains' keys. The tables are then cleared,
because the model cannot tell which slots a path took through buckets
whose two keys both lead on.

The swap run ends with eight rounds in which slices 1 to 7 serve and
slice 0 does not. Each round writes two class rows of the standby copy and
then writes ``CMD`` with a ``READ`` of the first row, again after each
refusal. The frame rule holds the second write back, so the ``READ`` is
taken within one APB access of that write's slot, and reads slice 0 a few
cycles behind it. Each round starts its ``CMD`` writes one ``pclk`` cycle
later than the round before, with ``pclk`` at 2.5 ns, so the ``READ``
follows the write at a different distance in each round. The row read must
hold the first write's value, which differs from the old value of the row
that the second write changed. STATUS of the second write is not read,
because the ``READ`` clears it as it starts. In the run of `Run time`_ the
accepted ``CMD`` write ended 10 to 27 cycles after slice 1 lost the write's
slot.

Run time
--------

Together the runs must finish within 40 s. The design simulates at about
10,000 to 20,000 ``clk`` cycles a second, so the bench has about 400,000
cycles in all, and most of them go to the register path and to the engine.
The relocation run spends about 190,000 cycles on its 1,740 fill inserts
and 21,000 on its two chains, and the power run 44,000 cycles on its two
reloads of 1,409 rows. The table gives simulated time, which does not
change from machine to machine, and the wall time in sign-off's bench check
of the top (``signoff run signoff/mahseer.toml --only
lock,design,bench,mutants``) on a shared machine. The slice's bench check of
the same bench took 31.8 s there. Before the chains and the read-back rounds
were added, the bench took 24.5 s at the top and 29.2 s at the slice on a
lightly loaded machine. Run alone, one after the other on one machine, the
relocation run now takes 0.7 to 1.6 s longer than before and the swap run
0.3 s longer. The first eleven runs alone took 33.4 s on a more heavily
loaded machine, and about 40 s when it was fully loaded.

===========  ==============  ===========
Run          Simulated (us)  Wall (s)
===========  ==============  ===========
workload     15              1.5
reset_clk    21              1.6
reset_bus    6               0.5
reset_apb    7               0.7
relocation   193             17.6
swap         15              1.6
reload       10              1.0
power        55              4.4
power_loss   7               0.5
replace      8               0.8
model_cases  30              3.0
total        363             33.0
===========  ==============  ===========

The run ``start_and_fields``, which took over ``apb_errors`` after the
measurement above, simulates 67 us and took 31.0 s alone on one thread.

The supply-good pulses of release 1.2 lengthen the power run to 78 us and
the power_loss run to 10 us of simulated time. On a heavily loaded machine,
one after the other, the twelve runs took 33.1 s with them and 30.1 s
without them in ``signoff run signoff/mahseer.toml --only bench`` on the same
RTL; the power run took 6.6 s against 4.7 s and the power_loss run 1.4 s
against 0.9 s.

Checks beyond the bench
-----------------------

These checks run outside the bench, on the RTL or on the routed netlists.
Each fails on a bad input that its make target builds at run time.

==============================  ========================================================
Check                           What it shows
==============================  ========================================================
``make fourstate-reset``        With every register unknown at the start, no control
                                output of the top is unknown after the three resets.
                                ``-netlist`` and ``-final`` run it on the netlists.
``make fourstate-power-off``    With VDD_SW off and the east slices' outputs and state
                                unknown, every output and always-on register equals
                                that of a twin whose east slices keep power, and
                                slices 0 to 3 serve at full rate.
``make fourstate-loss``         With VDD_SW collapsing at the instant
                                ``pwr_sw_good`` falls in mid-traffic, no chip output
                                is unknown, the east outputs and ``scan_out[31:16]``
                                are 0, always-on registers equal a twin's, and
                                slices 0 to 3 serve at full rate; it fails on a copy
                                of the RTL whose east clamps close only through the
                                ``CLAMP`` bit. ``fourstate-loss-netlist`` and
                                ``-final`` run it on the synthesized and final
                                netlists.
                                ``fourstate-glitch`` (and ``-netlist``, ``-final``)
                                runs the same bench with ``pwr_sw_good`` and VDD_SW
                                dropping together for 0.6 ns within one cycle and
                                returning with the east slices unknown: the east
                                outputs and ``scan_out[31:16]`` stay 0 and no chip
                                output is unknown (design review E5); it fails on
                                the same faulty copy. The RTL ties the slice's
                                ``scan_out`` to 0, so the run holds the east
                                slices' ``scan_out`` unknown after the dip in every
                                build.
                                ``fourstate-supply-first`` runs the power-off
                                bench with a requested power-off that drops VDD_SW
                                10 ns before ``pwr_sw_good``, so that ``CLAMP`` alone
                                holds the east outputs at 0 over the unknown slices;
                                the mutants that leave ``CLAMP`` out of a group's
                                enables are its bad inputs.
``make eco-mutants``            Mutants of the modules that ECO 1 changed (see
                                `ECO 1 mutants`_); its bad input
                                (``eco-mutants-bad``) is a harmless edit listed as
                                a mutant to catch.
``make late-close-proof``       The proof that the late-close false path rests on
                                (see `ECO 1 mutants`_), and its bad input
                                (``late-close-proof-bad``).
``make flat-timing``,           With the clear arcs enabled, the fall of
assertion report                ``pwr_sw_good`` reaches all 260 east outputs within
                                1.5 ns at SS, and in each east group ready and valid
                                close before the fields by more than a receiving
                                flop's setup and hold window, at SS and FF; it fails
                                on the top's parasitics at four times their
                                capacitance (``check-assertion-path-bad``).
``make slice-scan-shift``,      A pattern shifts bit for bit through every chain of
``make mahseer-scan-shift``     the final netlists, and with ``pwr_sw_good`` at 0 the
                                east chains read their clamp value. Without
                                ``test_mode`` exactly the 16 east chains fail with
                                the pin at 1 (``check-scan-shift-bad``).
``make flat-timing``            The top with each slice's netlist and parasitics meets
                                setup, hold and recovery in func, sw_off and shift at
                                SS and FF.
``make check-routed``           Every output of slices 4 to 7 is clamped in always-on
                                logic, the SLVT share is at most 25%, the slice's
                                utilization is 53% within -0.7 and +1.5 points, each
                                rail's drop is drawn, and the top's drop at each slice
                                plus the slice's own, at 1.25 times peak, is at most
                                3% on every rail (``make chip-drop``).
``make check-frozen-bad``       Each floorplan stops when its derivation would give an
                                outline other than the frozen one.
``make hold-buffers``           The chip holds at most 15,700 hold buffers (eight
                                slices and the top), each class traced to where its
                                chain starts; ``check-hold-buffers-bad`` fails on a
                                garbled netlist, an undriven hold buffer and a slice
                                over a limit.
==============================  ========================================================

DRC draws
---------

Sign-off's DRC runs the kit's deck on a draw of about a fifth of each
level's 10 um windows, and ``--seed`` draws others. The slice is placed
eight times, so a marker in a window that no draw covers would stand eight
times in the chip. Further draws were run with ``signoff run --only drc
--seed N``, each into a folder of its own, on layouts whose DEF equals that
of the release run of 1.0 (same sum). ``scripts/drc_windows.py`` counts
the windows that a set of runs covered. The work of release 1.1 changed the
layouts. On release 1.1's slice layout (the clean run of commit 303e0e2
and the release run of fec9bda, same DEF) the default draw and seeds 2 to
8 covered 189 of 342 windows, and on its top the default draw and seed 2
covered 1,062 of 3,256, with no marker beyond the stock classes in any
draw (runs record 2026-12-21-release-1.1).

=======  =====================  ===============  ==================================
Level    Draws                  Windows          Result
=======  =====================  ===============  ==================================
slice    default, seeds 2 to 9  191 of 342       no marker beyond the stock classes
                                (55.8%)          in any draw
top      default, seed 2        1,067 of 3,256   no marker beyond the stock classes
                                (32.8%)
=======  =====================  ===============  ==================================

The draws overlap, so four more draws of the slice brought its coverage
from 69 to 159 windows, and four after those only to 191. The rest of each
die was not checked by the deck. The slice's fakeram macros have no
layout, so no draw sees inside them.

Mutant survivors
----------------

Sign-off's mutant check draws the same mutants in every run, and three of
them survived the bench of the RTL freeze. Slice mutant 109 holds the
``~class_write`` term of ``return_class`` in ``mahseer_update_unit`` at 1,
so that slice 0 returns a read on a class write. The engine takes that
return as the data of a ``READ`` that reaches slice 0 a few cycles after
the write, which the read-back rounds of the swap run bring about. The
slice's sign-off runs the top's bench with the slice as ``dut.u_slice0``,
so these rounds reach the slice's read port through the engine. Top mutant
17 inverts bit 4 of a constant address in the revisit check of
``mahseer_engine_path``. Its compare of path entry 8 then takes the way of
entry 24, which does not exist, with the bucket of entry 8. At the tenth
bucket of a walk the check takes bucket b of one way for bucket b of the
other, in one direction or the other depending on what the missing entry
reads as, and one of the two chains of the relocation run is refused in
either case. Both are now caught.

Top mutant 99 holds ``first_q`` of ``mahseer_engine`` at 0, and no input
at the top's ports can make that visible. ``first_q`` is read only in
``TARGET_ACT``, which ends an insert with code 3 when ``first_q`` is 1 and
``free_q[top_slot]`` is 0. ``first_q`` is 1 there only on the first visit
of an insert, after ``DECIDE`` or ``WALK_CHOOSE`` has pushed the free end
of the path, and ``MOVE_WRITE`` clears it before any later visit. The engine
reaches the first visit from three states.

* From ``DECIDE`` with a free slot in way 0, and from ``WALK_CHOOSE``, it
  comes in the next cycle with ``lane_q`` unchanged. ``free_q`` still holds
  the value from which ``push_slot`` took a free slot, so
  ``free_q[top_slot]`` is 1.
* From ``DECIDE`` with a free slot in way 1 only, it comes through
  ``TARGET_READ``, which reads row ``home1_q`` of way 1 of slice 0 again.
  The probe of the same insert read that row first, and between the two
  reads the engine issued only the read of ``home0_q``. A row of slice 0
  changes only with a write access of the engine, and slice 0 takes its
  accesses in order, so the second read returns the same row and
  ``free_q[top_slot]`` is 1.

The condition is false whenever ``first_q`` is 1, so the mutant changes no
output. The check guards against a writer other than the engine, which the
interface does not have.

What is not covered
-------------------

* The model document asks for 32 inserts of each relocation case. The run
  makes four of each, because the inserts with slice 0 serving take about
  3,000 cycles each, so a walk of the kind that the broken models took is
  offered to the engine only four times.
* C3 releases the slices before the run's clear rather than before a
  reload. A reload after a release on either parity is run in the power
  run.
* Verilator has two states, so "no unknown result" in C3 is checked only as
  a result equal to the model's.
* The engine's walk is random, and in the relocation case it took the
  one-move path rather than the one that visits a bucket twice. The bench
  checks the rows for either outcome.
* The engine's check that the free end of a path is still free cannot be
  reached from the ports (see `Mutant survivors`_).
* A reload with slice 0 serving is run only for its first 12 frames, since
  the whole reload takes 1,409 frames. Its completion is checked in the
  power run, with slice 0's lookups disabled.
* The fill of the relocation run and the table loads of every run use
  ``pclk`` at 2.5 ns, as described above, unless ``+load_pclk_ns`` is given.
* ``DEFAULT_ACTION`` is written only while lookups are disabled, because
  the specification gives no slot at which a new value takes effect.
* A slice that serves with ``UPDATE_EN`` cleared, and a reload of a target
  whose lookups are enabled, are not exercised. The model keeps one copy of
  the tables for every powered slice.
* A result of a descriptor accepted just before ``rst_n`` or an unrequested
  loss of VDD_SW may be lost, and the bench accepts either outcome.
* Code 3 (path lost) cannot arise while the engine is the only writer, so
  the bench treats it as a failure.
* Scan, ``test_mode`` and four-state behaviour are left to the project's own
  scripts.
