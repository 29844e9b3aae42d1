Slice size against level-one fan-out
====================================

The slice was synthesized at the slow corner with every register kept, as
the flow does, once at the RTL's own ``L1_FANOUT`` and then at five values
of the parameter, each passed to ``mahseer_slice`` as an override in a build
folder of its own (``make slice-size L1_FANOUT=N``). The area includes the
twelve macros (13,143 um2).

The first synthesis, of the first complete slice RTL, gave 10,670 cells
(3,645 registers) at ``L1_FANOUT`` 32. The RTL then gained registers, and
the counts below are those of the RTL that was placed.

===========  ======  =========  =========  =====
L1_FANOUT    Cells   Registers  Area um2   SLVT
===========  ======  =========  =========  =====
16           9,837   3,465      14,568.6
20           10,236  3,601      14,639.6
24           10,551  3,737      14,708.8
28           10,895  3,873      14,778.1
32           11,250  4,009      14,847.8   0.9%
===========  ======  =========  =========  =====

Each step of the fan-out adds about 88 cells (34 registers of the two
level-one copies and their compare), so the whole range moves the slice by
1,400 cells only. Every value leaves the slice under half of the 24,000
cells that the plan estimates, and 32, the largest allowed and the RTL's
default, is the nearest. The proposal is to keep ``L1_FANOUT`` at 32.

The gap to the estimate lies in the logic, not in the parameter. With 32
the slice's own logic takes about 1,700 um2 against 13,143 um2 of macros,
so the core of a 53% floorplan is set almost wholly by the macros
(176 x 168 um), and the channels between the macro columns are sparsely
filled.

Not checked here: the counts are those of synthesis alone, before scan
flops, port buffers and placement repair. Placement added about 1,200
port and repair buffers at ``L1_FANOUT`` 32.
