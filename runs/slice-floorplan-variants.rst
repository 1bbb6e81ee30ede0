Slice floorplan variants against routing congestion
===================================================

The first routing of ``mre_slice`` (74 um tall, rewrite bank in the middle of the south edge) finished global routing with congestion (GRT-0116), 240 congestion markers in the global router's report. They clustered at x 30 to 40 um and y 0 to 15 um, on the rewrite bank's pin edge and south end. The fakeram obstructs M1 to M4, and M5 is the only layer above it in a partition, so no horizontal track crosses the bank. Every net between the west and east halves of the copy logic has to pass north of it.

Two floorplan variants were run to global routing from the same synthesized netlist (``build/slice-fp2`` and ``build/slice-fp3``, the partition flow's scripts with only ``mre_slice_macros.tcl`` changed).

.. list-table::
   :header-rows: 1

   * - run
     - arrangement
     - placed WNS
     - result
   * - ``2026-12-22-slice-fp2``
     - rewrite bank at the west end of the south half, pins east; both bitmap banks as a facing pair with an 8 um channel in the north-east corner
     - +55.1 ps
     - 60 congestion markers, all at the south end of the pair's west bank (x 40 to 50, y 40 to 45), where every net from the pair's channel to the logic passes
   * - ``2026-12-22-slice-fp3``
     - bitmap banks in the north corners as planned, rewrite bank on the south edge against the west bitmap column with the pocket between them blocked
     - not reached
     - the power grid stage stopped on PSM-0069, VDD rail pieces between the banks unconnected
   * - ``2026-12-22-slice-fp4``
     - as ``2026-12-22-slice-fp2``, with the bitmap pair 16 rows below the north edge
     - +79.6 ps
     - no overflow; +0.2 ps setup at SS and +2.7 ps hold at FF after the tree and repair

A third variant (``2026-12-22-slice-fp4``) kept the first one and lowered the bitmap pair by 16 rows, so that the job nets reach the pair's channel over the banks' north ends. Its global route had no overflow, with +0.2 ps of setup at SS and +2.7 ps of hold at FF on routing estimates and hold buffers at 5.7% of cell area. The first variant, taken to detailed routing with congestion allowed for the test alone, fell to 19 violations in its first passes, where the middle bank's database stood at 443 after 53 minutes. The flow now uses the third variant, and the detour of nets round a middle bank is switched off for the slice.

Before the third variant, neither variant replaced the planned arrangement. The flow kept the bank in the middle and leads the nets that cross it round its north end before global routing (``MACRO_DETOURS_mre_slice`` in flow/flow.mk). Detailed routing of that database was still reducing its violations (928 at the fifth pass, 443 at the eighteenth) when this record was written. The first variant is the better start for the next attempt: its congestion is local to one bank corner, which a wider channel or moving the pair's west bank 4 um south would address.
