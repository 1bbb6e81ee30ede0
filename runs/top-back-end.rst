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
