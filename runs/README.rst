Runs
====

Each run that decided something has a record in this folder. Slack is the
worst setup slack at SS (0.63 V, 100 C) with 5% derates and the setup
uncertainty of each clock, and TNS is the total negative setup slack. A dash
means that the run did not reach the stage that gives the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Worst slack (ps)
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Commit
   * - 2026-12-20-slice-size
     - slice
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 11,250 cells, 14,848 um2
     - 078595b
   * - 2026-12-20-placement
     - slice
     - detailed placement
     - clk +42.2
     - 0
     - not timed
     - 0
     - --
     - 14,341 cells, 53.4%
     - 428f63c
   * - 2026-12-20-placement
     - top
     - detailed placement
     - clk +13.1, bus_clk +88.2
     - 0
     - not timed
     - 0
     - --
     - 25,760 cells, 79.7%
     - 428f63c
   * - 2026-12-20-slice-route
     - slice
     - GDS and whole sign-off
     - clk +93.9 (extracted)
     - 0
     - +9.0 (FF)
     - 0
     - 0
     - 16,953 cells
     - f0915b5
   * - 2026-12-20-bench
     - both
     - RTL simulation, mutants
     - --
     - --
     - --
     - --
     - --
     - --
     - 48a5fdb
   * - 2026-12-20-top-route
     - top
     - GDS, whole sign-off stopped in DRC
     - clk +15.1, bus_clk +30.7 (flow, extracted); rst_n -35.3 in sign-off
     - rst_n and pwr_sw_good paths only
     - +3.4 (FF)
     - 0
     - 0 router markers; sign-off DRC unfinished
     - 28,666 cells, 79.8%
     - 2e5b66d

   * - 2026-12-20-top-signoff
     - slice
     - whole sign-off, SIGNOFF PASS
     - clk +74.3
     - 0
     - +4.4 (FF)
     - 0
     - 0
     - 16,616 cells, 54.2%
     - 3e7adbd
   * - 2026-12-20-top-signoff
     - top
     - whole sign-off, SIGNOFF PASS
     - clk +60.2 (extracted)
     - 0
     - +4.2 (FF)
     - 0
     - 0
     - 29,930 cells, 79.8%
     - 3e7adbd
   * - 2026-12-20-release
     - slice
     - clean make signoff, release bars, SIGNOFF PASS
     - clk +74.3
     - 0
     - +4.4 (FF)
     - 0
     - 0
     - 16,616 cells, 54.2%
     - 94a94cd
   * - 2026-12-20-release
     - top
     - clean make signoff, release bars, SIGNOFF PASS
     - clk +60.2 (extracted)
     - 0
     - +4.2 (FF)
     - 0
     - 0
     - 29,930 cells, 79.8%
     - 94a94cd
   * - 2026-12-21-hold-recovery
     - slice
     - clean make signoff of 303e0e2, release bars, SIGNOFF PASS
     - clk +89.2
     - 0
     - +11.3 (FF)
     - 0
     - 0
     - 14,603 cells, 53.5%
     - 303e0e2
   * - 2026-12-21-hold-recovery
     - top
     - clean make signoff of 303e0e2, release bars, SIGNOFF FAIL (port buffers, one slew, one recorded figure)
     - clk +59.8 (extracted)
     - 0
     - +6.6 (FF)
     - 0
     - 0
     - 29,769 cells, 79.8%
     - 303e0e2
   * - 2026-12-21-hold-recovery
     - top
     - trial build of 50c6140, sign-off's layout checks, every check run passes
     - clk +73.9 (extracted)
     - 0
     - +6.0 (FF)
     - 0
     - 0
     - 29,593 cells, 79.8%
     - 50c6140
   * - 2026-12-21-release-1.1
     - slice
     - clean make signoff, release bars, SIGNOFF PASS
     - clk +89.2
     - 0
     - +11.3 (FF)
     - 0
     - 0
     - 14,603 cells, 53.5%
     - fec9bda
   * - 2026-12-21-release-1.1
     - top
     - clean make signoff, release bars, SIGNOFF PASS
     - clk +73.9 (extracted)
     - 0
     - +6.0 (FF)
     - 0
     - 0
     - 29,593 cells, 79.8%
     - fec9bda
   * - 2026-12-21-eco1
     - top, ECO 1
     - trial on release 1.1's layout, every sign-off check but levels (a copied slice run) passes
     - clk +73.7 (extracted)
     - 0
     - +6.0 (FF)
     - --
     - 0
     - 29,643 cells (50 added, 0 removed)
     - 970d73c
   * - 2026-12-21-eco1-clean (section "What decided the design")
     - top, ECO 1
     - development builds of 81809b6 and 2a3293b on the released layout: the port enable in the scan gate gave an assertion path of 1654.5 ps at SS; seven synchronizer stages gave 62 added cells
     - --
     - --
     - --
     - --
     - --
     - 62 cells added (2a3293b)
     - 81809b6, 2a3293b
   * - 2026-12-21-eco1-clean
     - top, ECO 1
     - clean make signoff with the release bars; slice and released top SIGNOFF PASS, ECO every check but record
     - clk +73.7 (extracted)
     - 0
     - +6.0 (FF)
     - --
     - 0
     - 29,652 cells (59 added, 0 removed)
     - 4709bd2
   * - 2026-12-21-release-1.2
     - top, ECO 1
     - clean make signoff, release bars, SIGNOFF PASS for the ECO's top, the slice and the released top; every own check passed
     - clk +73.7 (extracted)
     - 0
     - +6.0 (FF)
     - --
     - 0
     - 29,652 cells (59 added, 0 removed)
     - 31f8683
   * - 2026-12-22-rtl-fixes
     - slice and top
     - development make signoff; slice SIGNOFF PASS, top SIGNOFF FAIL (levels, record), assertion path over 1.5 ns
     - clk +51.1 (extracted); flat +0.1
     - 0
     - +4.7 (FF)
     - --
     - 0
     - 28,324 cells
     - 5311d9f
   * - 2026-12-23-release-1.3 (development build)
     - top
     - make mahseer-route flat-timing and both sign-off runs with --record on a build of e383c8d; assertion path 1170.7 ps; top SIGNOFF FAIL only on two stale pending rows
     - clk +44.8 (extracted); flat +21.8
     - 0
     - +5.6 (FF)
     - --
     - 0
     - 30,027 cells
     - e383c8d
   * - 2026-12-23-release-1.3
     - slice and top
     - clean make signoff, release bars, SIGNOFF PASS at both levels; every own check passed; assertion path 1170.7 ps at SS
     - clk +44.8 (extracted); flat +21.8
     - 0
     - +5.6 (FF)
     - --
     - 0
     - 30,027 cells
     - 34c9af1
   * - 2026-12-23-signoff-python
     - slice and top
     - clean make signoff, release bars, with no matplotlib in the machine's python3; SIGNOFF PASS at both levels; final DEFs equal release 1.3's
     - clk +44.8 (extracted); flat +21.8
     - 0
     - +5.6 (FF)
     - --
     - 0
     - 30,027 cells
     - 04ce0db

Overflow is that of the global route estimate at the end of placement. The
top's estimate needed nine rounds to clear 577 overflowing edges, all at the
inner pin fields of the west slices.
