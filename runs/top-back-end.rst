Top back end, first pass
========================

These runs took ``mre_top`` from placement through the H-tree, its own clock tree, global and detailed routing and the merged GDS. They used the partition views written from the placed partitions, which have ideal clocks, because the routed slice did not exist. Their timing figures are therefore not those of the design, and hold was not repaired.

H-tree
------

``flow/scripts/top_htree.tcl`` finds ``core_clk`` and the five partition clock pins by query. It places a root of four BUFx16f drivers beside the clock port, two pair splits over the channels between the slice pairs, a lookup split and a top split whose offsets are tuned so their taps arrive with the slices, and six taps. The global router here ignores a clock layer range, and its first routes put branches on M2 to M5 with 71 ps of skew. The route stage therefore routes the H-tree nets again on their own, on M6 and M7 only. After routing, its buffers are swapped between RVT and LVT, which share footprint and pins, to even the taps without new wiring.

.. list-table::
   :header-rows: 1

   * - stage
     - tap skew at SS, nominal
     - derated
   * - after the tree, placement estimate
     - 1.6 ps
     - 40 ps
   * - first routed run, extracted, before the trim
     - 46.4 ps
     - 86.0 ps
   * - first routed run, after the trim (``2026-12-22-top-final``)
     - 28.1 ps
     - 68.6 ps
   * - second routed run, the trim stage's own figure
     - 4.0 ps
     - 47.3 ps
   * - second routed run, final extraction
     - 137.9 ps
     - 173.5 ps

The last row is not explained: the lookup tap arrives at 148 ps against 285 ps for the others in the final extraction, while the trim stage measured them within 4 ps. The root-to-tap delay is 236 to 286 ps against the plan's 210 ps budget, driven by the 208 fF (slice) and 357 fF (lookup) of unbuffered clock net that the placed views put on each partition clock pin. Both must be judged again on the routed partitions' views.

Timing and routing
------------------

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup WNS / TNS (ps)
     - SS hold WNS (ps)
     - FF hold WNS (ps)
   * - ``2026-12-22-top-cts``
     - -82 / -361
     - -265
     - -205
   * - ``2026-12-22-top-grt``
     - -190 / -2,331
     - -308
     - -232
   * - ``2026-12-22-top-final``
     - -153 / -547
     - -264
     - -202

The hold misses come from the ideal views: the partitions' registers appear at their tap while the top's own sit about 300 ps later, so hold repair against them would take more than 30% of the cells, and it was not run. Global routing had no overflow, and detailed routing ended with no violation in 14 and 22 minutes. A partial sign-off run (layout and timing groups) passed placement, grid, routing, parasitics, electrical, sdc, constrained and exceptions, and failed slack (as above, and -12 ps output hold on ``scan_out``), clocks (64 ps clock slew at TT on ``u_station_west/job_valid[0]`` against 60 ps) and macros (the lookup LEF had been rewritten by then).

Second pass, against the routed partitions
------------------------------------------

These runs built the top against views written from the routed partitions of ``2026-12-22-slice-9`` and ``2026-12-22-lookup-12``, one corner a session.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result at the tree stage (placement estimate)
   * - ``2026-12-22-top-4``
     - routed partitions' views
     - setup -9.5 ps at SS; hold -53.4 ps at SS and -77.4 ps at FF after 5,022 hold buffers, where repair stopped at its limit (RSZ-0060); tap skew 14.5 ps nominal, 44.7 ps derated
   * - ``2026-12-22-top-5``
     - delay cells HB1xp67 to HB4xp67 allowed for hold repair alone
     - hold +19.5 ps at SS and +9.7 ps at FF with 3,933 cells; setup -17.2 ps at SS from ``copy1_ready`` to the copy buffers' entry gates
   * - ``2026-12-22-top-6``
     - copy buffer entries written on every slice copy (RTL)
     - hold +15.1 ps at SS and +8.0 ps at FF with 3,921 cells; setup -16.5 ps at SS from ``copy0_ready`` to a write pointer, through an HB4xp67 (129.5 ps) that hold repair put on the path; global routing then overflowed on 48 edges (52 tracks), mostly horizontal in the south band at x 100 to 150 um, under ``u_slice1``, and in the north band above it

The top's own tree is mostly wire, and ASAP7 has one set of RC rules, so it speeds up less than the partitions' trees from SS to FF. With the top's registers 17 ps after the partitions' port registers at SS, they came about 80 ps after them at FF, which is what the hold repair of ``2026-12-22-top-4`` could not close with buffers. The next run keeps a setup margin in hold repair, so that no delay cell lands on a port path with little setup slack, and spreads the hold cells of the south band before global routing. No routed top, GDS or sign-off run of the top came out of this pass.
