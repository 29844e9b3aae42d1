Testbench and mutants on the first whole RTL
============================================

Sign-off's function checks were run at both levels as CI runs them
(``signoff run ... --only lock,design,bench,mutants``), first on the RTL and
bench of commit 9326bf7 and last on the finished bench of commit 48a5fdb,
from a clean clone with an empty HOME. The slice is tested where it stands, as ``dut.u_slice0`` of the
top's bench.

First runs
----------

The first bench run with all eleven tests failed one. ``test=apb_errors``
reported a ``RELOAD`` written while ``TABLES_VALID[0]`` was 0 and answered
without ``apb_slverr``:

.. code-block:: text

   fail run/test=apb_errors: BENCH FAIL: a RELOAD while TABLES_VALID[0] is 0
   completed without slverr (cycle 6717)

The rule had been added to the interface after the registers were written.
The registers now refuse the command (commit 51840db), and every run passes.

The first mutant run at the slice caught 23 of 30 mutants drawn over all
modules, under the bar of 26. Six of the seven survivors sat in the write
enables and compares of level-one boundaries that no run used (indices 4, 7,
9, 12, 15, 16, 17 and 23, and copy B), and one held ``dport`` bit 1. The
bench's range runs now fill every level-one boundary of both copies with
distinct values and look up the ports on each side of every boundary.

Results
-------

============================  ===============  ===============
Figure (commit 48a5fdb)       Slice            Top
============================  ===============  ===============
bench runs passed             11 of 11         11 of 11
lookup_mps (lowest slice)     595.9            595.9
latency_cycles                10               10
mutants, all modules          28 of 30         27 of 30
mutants, control              18 of 20         18 of 20
RTL simulation time           33.7 s           34.4 s
mutant check time             280 s            about 600 s
============================  ===============  ===============

At commit 9326bf7 the top caught 26 of 30 and lookup_mps read 595.7.

The goal for ``lookup_mps`` is 595.24 and for ``latency_cycles`` at most 14.

Survivors
---------

These survivors pass the bars but still want a better test:

* slice 11: level-one boundary 23 of copy A with bit 12 inverted in its
  compare;
* slice 14: ``dport_q[1]`` stuck at 1;
* slice 105: the write enable of level-one boundary 7 inverted;
* slice 109 and its like: the read return of the class table raised on a
  class write, which only the engine sees, and which it ignores while no
  read is outstanding;
* top 7 and 105: the APB bridge's ``armed`` flop, which holds off a request
  left high across a ``clk`` reset;
* top 17: the path check's read of entry 16 of the relocation path, reached
  only by a path of 16 moves;
* top 25: a bit of a level-two boundary of slice 1 stuck at 1;
* top 99: ``first_q`` of the engine stuck at 0.

Survivors answered after the RTL freeze
---------------------------------------

Three of the survivors were answered later with the RTL left as frozen.
The relocation run now builds two chains whose only path has 16 moves, one
from each way, the swap run ends with eight class writes each followed at
once by a ``READ``, and the engine's unit bench runs the same chains.
Sign-off drew the same mutants (``signoff run signoff/slice.toml`` and
``signoff run signoff/mahseer.toml``, each with ``--only
lock,design,bench,mutants -j 4``). The figures before are those of the
whole sign-off runs of run 2026-12-20-top-signoff. Both sets of bench times
were taken on a shared machine.

============================  ===============  ===============
Figure                        Before           After
============================  ===============  ===============
slice mutants, all modules    30 of 30         30 of 30
slice mutants, control        19 of 20         20 of 20
top mutants, all modules      29 of 30         30 of 30
top mutants, control          19 of 20         19 of 20
RTL simulation time, slice    31.6 s           31.8 s
RTL simulation time, top      34.0 s           33.7 s
============================  ===============  ===============

* Slice 109 is caught by ``test=swap``. In two of the eight rounds the
  ``READ`` was still waiting for its row when the write's return arrived,
  and it gave the old value of the row that the write changed:

  .. code-block:: text

     BENCH FAIL: READ of table 5 index 106 gave 0x...0b0b0b0b, expected
     0x...2c42cd6c (cycle 15494)

* Top 17 is caught by ``test=relocation``. The check of path entry 8 reads
  the way of entry 24, which does not exist, so the mutant acts at the
  tenth bucket of a walk and not only on a path of 16 moves. Built from a
  copy of the RTL with that way read as 0, the bench refused the chain from
  way 1, and with it read as 1, the chain from way 0. The unit bench did
  the same:

  .. code-block:: text

     BENCH FAIL: insert into the chain from way 1 ended with code 1 after 0
     moves, expected 16 moves (cycle 46176)

* Top 99 still survives. No input at the top's ports can make ``first_q``
  matter, as Mahseer-GPL verification, section "Mutant survivors", shows.
  The copy of the RTL with ``first_q`` held at 0 passed all 12 runs and the
  unit bench.

Not run here: coverage, gate-level simulation and the power workload.
