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

Not run here: coverage, gate-level simulation and the power workload.
