Mahseer-GPL protocol models
===========================

The update engine changes the tables while every slice goes on with lookups.
The ordering that makes this safe is checked with two Murphi models in
``model/``. The rumur model checker turns each model into a C program that
visits every reachable state and stops at the first error.

``relocation.m`` models the messages of an insert by cuckoo relocation: the
engine's reads of slice 0, its broadcast row writes and the lookups of two
slices. ``pipeline.m`` clocks one slice edge by edge while descriptors read
the tables and update accesses land in the same pipeline.

Running the models
------------------

You need rumur (Debian package ``rumur``) and gcc. From the top of the
repository, run:

.. code-block:: sh

   make model

The generated C code, the checkers and their logs go to ``build/model``, or
to the folder that you give as ``BUILD``. Each
checker is compiled with ``-O2 -mcx16`` and runs on four threads
(``THREADS``).

The target first checks both models as written. It then breaks each rule
under check in a copy of its model and requires the checker to stop with the
error expected for that rule. It fails when a model reports an error, when a
broken copy passes, or when a broken copy stops on another error. Each log
ends with the counterexample trace or the state count. An unreached cover
point counts as an error, so a run also shows that the cases named below were
reached.

The following results come from one run of ``make model`` on the shared
15-core machine, which took 89 s in all. Times change with the load. A
broken copy is searched by four threads in a varying order, so its state
count also changes from run to run.

===================  ==========  ======  =====================================
Run                  States      Time    Result
===================  ==========  ======  =====================================
relocation           2,098,434   16 s    no error, four cover points reached
pipeline             45,881      < 1 s   no error, four cover points reached
same_slot            1,911,908   15 s    lookup misses a present key
fresh_rows           566,250     5 s     lookup misses a present key
shared_phase         7,755       < 1 s   single-port collision
copy_edge            1,249       < 1 s   lookup sees an update of a later slot
slot_edge            1,387       < 1 s   single-port collision
===================  ==========  ======  =====================================

Relocation model
----------------

The model has two slices. Each holds an endpoint table of two ways, two
buckets a way and two slots a bucket, and five keys that each take one of two
groups. Keys 1 to 4 hash to bucket 0 in both ways. Key 5 hashes to bucket 0
of way 0 and to bucket 1 of way 1. Five keys are the fewest with which both
buckets of a key fill, and with these buckets a relocation path can visit one
bucket twice. The contract table has the same organization and is filled by
the same insert, so the one table stands for both.

The engine runs one command at a time from an empty table, an insert or a
delete of any key with any group. An insert of a present key rewrites every
copy of it. An insert that finds a free slot takes it, way 0 first. Otherwise
the engine searches a path through slice 0's table and may choose any slot of
the next bucket at each step, up to five moves. It may give up at any step,
which ends the insert with code 1 and no change. The free choice stands for
every search that the RTL may use.

A path is executed from its free end. For each move the engine reads the old
row from slice 0 and checks that the slot still holds a valid entry whose
other bucket is the next bucket of the path. It then reads the new row from
slice 0, puts the moved entry into it and broadcasts the row. The moved entry
is the one that the search found, which is the least that Mahseer-GPL
interface, section "Insert", asks of the engine. A failed check ends the
insert with code 3 (path lost).

Each slice takes accesses from a queue of two, in issue order, so one slice
can apply a write before another. Reads go only to slice 0, through the same
queue, and the engine keeps one read outstanding. A command starts only after
every slice has applied the writes of the last one.

A lookup reads both buckets of its key in one cycle. The model therefore
checks every key in every slice in every state, which covers a lookup of any
key at any pipeline time. The checks are the following.

* A key that the running command does not change is found in every slice
  with its group, and an absent key is never found.
* The key that the command changes is found with its old or its new group.
  It is missed only when it was absent before or is being deleted.
* Every entry sits in a bucket of its own key.
* The slices hold identical tables whenever no access is in flight.
* After each command every present key is held exactly once, and the slices
  are identical.
* Read data that the engine does not wait for, a read sent to a slice other
  than slice 0, and a second read outstanding are errors.
* No state is a deadlock.

The cover points show a path that visits one bucket twice, a lookup while a
moved key is held twice, slices that differ between two writes, and a path
of four moves, the longest that this table allows.

Pipeline model
--------------

The pipeline model clocks one slice with the registered ports of
``mahseer_slice``. The slot phase reaches the slice on ``upd_slot``. On each
edge the slice may accept a descriptor when ``desc_ready`` is 1, and the
engine may present an access in any cycle in which ``upd_slot`` is 1. The
access is a write of the endpoint, contract, level-one, level-two or class
table, or a copy swap. Range writes may go to either copy, as a clear or a
reload does. The model thus allows an update in every slot, which includes
every case that the frame rule leaves. An update read takes the same slot and
the same macro edge as a write, so the model issues writes only.

The read edges below are those of the slice's pipeline and are set at the top
of ``pipeline.m``. They must be kept equal to the RTL. A descriptor's edges
count from the edge that accepts it. An update's edges count from the
acceptance edge of the slot that it takes.

==================  ================  ==============
Table               Descriptor reads  Update access
==================  ================  ==============
live-copy bit       1                 0
level one           1                 0
endpoint            2 and 3           2
level two           3                 3
classes             5                 5
contract            7                 7
==================  ================  ==============

Table contents are left out. One descriptor, chosen when it is accepted, is
tracked instead, and every update access is checked against it. The tracked
descriptor must see every update of an earlier slot and no update of a later
one, on each table that it reads and for the range copy that it uses. Level
one and the live-copy bit are flops, so a read and a write may fall on one
edge, and the read then sees the old value. The other checks are these.

* A descriptor accepted in an update's own slot is an error.
* Two accesses to one single-port macro on one edge are an error. The
  endpoint macros of both ways count as one, because a lookup reads both
  ways together.

The cover points show a copy swap with a descriptor in flight, a write to
the copy in use by a descriptor in flight after a swap, an endpoint write on
the edge between the reads of the descriptors in the slots around it, and
updates in back-to-back slots.

Rules decided
-------------

The models decided the following rules, which the specification should
state.

1. A relocation path never holds the same slot twice (D2). The rule is
   needed when the engine moves the entry that its search found. With it,
   the entry read at each path slot during execution is always the one found
   (the model asserts this), so path lost never occurs while commands run one
   at a time. The execution check then needs only a valid entry whose other
   bucket is the next bucket of the path, and the engine may move either the
   entry found or the entry read.
2. Every row write is built from a fresh read of that row (R2). Built from
   the search's image, a path that visits one bucket twice loses a key.
3. Within a command, a lookup stays correct even when the slices apply a
   write at different times, provided that each slice applies the accesses in
   issue order and each read of slice 0 follows the engine's earlier writes.
   Equal broadcast latency is still what keeps the tables identical at every
   cycle.
4. An update presented with ``upd_slot`` in cycle t is registered at the end
   of cycle t. It takes the descriptor slot of cycle t + 2, in which
   ``desc_ready`` is 0, and each of its accesses is timed from the end of
   cycle t + 2, as for a descriptor accepted there. A descriptor accepted in
   cycle t belongs to the slot before the update.
5. An update access must land within the edges below, counted as in the
   pipeline table. The windows were found by running the model once with
   each access moved one edge at a time. Mahseer-GPL design plan, section
   "Slot protocol", asks for the descriptor's read edge exactly. The slice
   writes level one and the live-copy bit one edge before it reads them,
   which lies inside the window.

   ==================  ====================
   Table               Edges that pass
   ==================  ====================
   live-copy bit       -1 to 2
   level one           -1 to 2
   endpoint            2 to 3
   level two           2 to 4
   classes             4 to 6
   contract            6 to 8
   ==================  ====================

6. A descriptor samples the live copy on one edge and uses that copy for
   level one, level two and the class. Reading the live-copy bit at each of
   those steps mixes copies across a swap.
7. A slice takes its slot phase only from ``upd_slot`` (D1).

Counterexamples
---------------

Each broken rule gave one counterexample, written below as a directed
testbench case. The relocation cases use endpoint keys K1 to K5 chosen for
their buckets. K1 to K4 have bucket b in way 0 and bucket c in way 1, and K5
has bucket b in way 0 and bucket d in way 1. Every other bucket is empty, and
each key has a group of its own. Insert the keys with lookups enabled in
slice 0 and in one other slice.

A shortest path never visits one bucket twice, so only a search that walks
reaches the paths below. The engine's search is a random walk, so repeat each
insert 32 times, with a delete of the new key between, to give the walk many
chances to take the path described.

C1, path that holds one slot twice (``same_slot``)
   Insert K1, K5, K2 and K3 into the empty table, which leaves b holding K1
   and K5 and c holding K2 and K3. Then insert K4, and look up K1, K2, K3
   and K5 in every slot of both slices until the insert ends. The broken
   engine took the path c slot 0 (K2), b slot 0 (K1), c slot 0 again, b
   slot 1 (K5), d. It moved K5 to d, K2 to b slot 1 and K1 to c slot 0,
   then wrote K2, the entry that its search had found, over K1 in b slot 0,
   and finally wrote K4 over K1 in c slot 0. K1 was lost and K2 held twice.
   The expected outcome is code 0 with no path lost, every lookup finding
   its key with its group, and each key held exactly once afterwards.

C2, row built from the search's image (``fresh_rows``)
   Insert K4, K5, K1 and K2 into the empty table, which leaves b holding K4
   and K5 and c holding K1 and K2. Then insert K3 with lookups as in C1. The
   broken engine took the path b slot 0 (K4), c slot 0 (K1), b slot 1 (K5),
   d, which visits b twice. Its last write rebuilt b from the search's image
   and put K5 back over K1, so K1 was lost and K5 held twice. After a correct
   insert with this path (``MOVES`` = 3), b holds K3 and K1, c holds K4 and
   K2, and d holds K5, and every lookup during the insert finds its key.

C3, slot phase not shared (``shared_phase``)
   A slice that kept its own slot phase was released from reset one cycle
   out of step with ``upd_slot``. It accepted a descriptor in the cycle
   after an endpoint write was presented, and the write met that
   descriptor's destination read on the endpoint macros. To test, release
   a slice from ``RESET_HOLD`` in each of the two cycles of a slot and
   reload it. Then send descriptors in every slot whose destination key is
   K1, and replace K1's group. Every descriptor accepted before the write's
   slot must return the old group, every one after it the new group, and no
   result may be unknown.

C4, live copy read at each step (``copy_edge``)
   A descriptor was accepted in the cycle in which a swap was presented, so
   it belongs to the slot before the swap. Reading the live-copy bit again
   at level two, it used the new copy there and the old one at level one.
   To test, fill the two copies so that any mix of level one, level two and
   classes from different copies gives a class that neither copy gives
   alone. Send descriptors in every slot with one ``dport`` and run
   ``RANGE_SWAP``. Every descriptor accepted before the swap's slot must get
   the class of the old copy, every one after it the class of the new copy,
   and none the mixed class.

C5, update timed one edge early (``slot_edge``)
   An update timed from one edge after its port register, instead of two,
   wrote the endpoint macros on the destination read of the descriptor
   accepted in the cycle in which the update was presented. To test, send
   descriptors in every slot whose destination key is K1 and replace K1's
   group while they run. The expected outcome is that of C3.

What the models leave out
-------------------------

* The relocation table has two buckets a way and five keys, so paths are at
  most four moves long and the hash functions are not modelled. Paths of up
  to 16 moves in 256 buckets are covered only by the argument that each move
  repeats the same read, check and write.
* Clear, reload, find, range commands and the contract's own insert are not
  in the relocation model. The range writes and the swap are in the
  pipeline model without their data.
* A reset of any domain, power control and the clamps are left out, and so
  is a command that stops part way for any reason other than path lost.
* The relocation model starts a command only when every slice has applied
  the last one, which equal broadcast latency gives.
* The pipeline model has one slice and leaves out table data, the frame
  rule and update reads, as described above. Its read edges are those of
  the slice at the time of the run.
* The APB side and the register bridge are not modelled.
