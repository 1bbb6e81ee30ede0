Partition closure
=================

These runs took both partitions to GDS again after the RTL changes that the routed runs of the first pass asked for, and decided the flow settings that the top's views are built from. Figures are from each run's ``6_final`` report (extracted parasitics) unless a stage is named.

RTL changes and their reports
-----------------------------

.. list-table::
   :header-rows: 1

   * - report line
     - change
   * - slice setup -4.8 ps at SS, ``u_queue.read_index[1]`` to the bitmap bank's address (``2026-12-22-slice-5``)
     - the queue head is an AND-OR under a one-hot read select, kept beside the binary index with an assertion that they agree
   * - lookup setup -71.3 ps at SS, ``request_addr[10]`` through the way decode to ``tbl_rsp_data`` (``2026-12-22-lookup-7``)
     - the read-back select is a one-hot register loaded with ``request_addr``, with an assertion that it equals the decode of the held address
   * - global routing overflow across banks 4 and 5 (``2026-12-22-lookup-8``, ``-9``)
     - each way's read-back term and the OR of neighbouring ways are kept nets
   * - lookup setup -74.1 ps at SS, way 1's group register to ``job_data`` through a select placed beside bank 3 (``2026-12-22-lookup-11``)
     - the hitting way's group is chosen between neighbouring ways first, with the pair and half choices as kept nets

Bench, coverage and mutants passed at every level after each change.

Slice
-----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup WNS at SS
     - hold WNS at FF
     - router violations
   * - ``2026-12-22-slice-6``
     - one-hot queue head select
     - +10.0 ps
     - +2.4 ps
     - 0
   * - ``2026-12-22-slice-7``
     - no V4 cut at the SRAMs' long edges
     - +5.9 ps
     - +3.3 ps
     - 0
   * - ``2026-12-22-slice-8``
     - repair margins of 30% on slew and capacitance, 20 ps on setup, 12 ps on hold
     - +17.4 ps
     - +8.5 ps
     - 0
   * - ``2026-12-22-slice-9``
     - none in the slice; rebuilt because its synthesis reads every RTL file and the copy buffer changed
     - +17.3 ps
     - +7.9 ps
     - 0

The full sign-off runs of ``2026-12-22-slice-8`` and ``2026-12-22-slice-9`` (with ``--record``) failed on one check, the same in both::

    FAIL  clocks       slew/func/TT: 60.31 ps (at most 60), next_valid$_SDFFE_PP0P_/CLK; 5 of 2613 pins over

The leaf net ``clknet_4_11__leaf_core_clk_regs`` has registers on both sides of bank ``g_bitmap[0]``, so its wire runs round the bank's end. Obstruction-aware clustering, new in these runs, did not keep that leaf to one side. Every other check passed, and with the row in signoff/pending the verdict is SIGNOFF OPEN.

Lookup
------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - ``2026-12-22-lookup-8``
     - one-hot read-back select as one AND-OR
     - global routing overflowed across bank 4 (778 congested edges); synthesis had paired the words of distant banks, such as way 0 with way 5, and placement put the gates in the gap west of bank 4
   * - ``2026-12-22-lookup-9``
     - no rows in the gaps between banks that stand back to back
     - global routing overflowed across banks 4 and 5 (2,122 edges): the pairing, not the gap, was the cause
   * - ``2026-12-22-lookup-10``
     - read-back terms by way, pair and half as kept nets
     - global routing passed at +5.5 ps; detailed routing left one V4 cut against the new strip of no cuts, then 100 nm wide outside each SRAM edge
   * - ``2026-12-22-lookup-11``
     - strip narrowed to 60 nm outside the edge
     - routed with no violation; setup -74.1 ps (TNS -383.6 ps) at SS, hold -0.9 ps at FF, slew up to 365 ps on scan-flop outputs
   * - ``2026-12-22-lookup-12``
     - hit-group select in neighbouring pairs as kept nets, with the repair margins of ``2026-12-22-slice-8``
     - routed with no violation; setup +28.5 ps at SS, hold +4.1 ps at FF (global route +30.7 ps and +11.6 ps)

A run with the repair margins alone, on the RTL of ``2026-12-22-lookup-11``, was stopped in detailed routing once ``2026-12-22-lookup-12``, built beside it in a separate work tree from the same scripts, had finished; its database was not used.

The full sign-off run of ``2026-12-22-lookup-12`` (with ``--record``) failed on one check::

    FAIL  ir           drop/VDD: 0.51643 % (at most 0.5), 3.61 mV at g_way[4].u_way.u_bank.u_macro_clock_buffer (116.937, 42.93)

Every other check passed, among them routing, drc, lvs, slack, clocks and electrical. A rebuild with the M5 straps at half the pitch in the lookup alone (``2026-12-22-lookup-13``) ended detailed routing with two markers at the east edge of bank ``g_way[6]``, an M4 spacing and a V4 cut spacing against the strip of no cuts, and the routing ECO stage stopped on a pin with no access point (DRT-1231). It was not taken further, because a new lookup layout would also have meant a new top. The drop stays a listed miss.

The lookup was rebuilt with the copy buffer change as well and came out the same as ``2026-12-22-lookup-12`` at every stage. Its sign-off run on that database (with ``--record``) is SIGNOFF OPEN, with the drop as the only open item.

Both partitions signed off
--------------------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - ``2026-12-22-lookup-14``
     - M5 straps offset by 4.1 um in place of 0.3 um, which puts a strap within 0.6 um of the middle of each pin channel; before, the channel's rows hung on one strap 2.3 um from the channel's east edge, the other standing in the SRAM grid's halo where it drops no via
     - routed with no violation; setup +41.0 ps at SS, hold +5.0 ps at FF; static drop 0.332% on VDD and 0.297% on VSS. Sign-off (with ``--record``): SIGNOFF PASS
   * - ``2026-12-22-slice-10``
     - leaf drivers whose registers lie beyond a bank take BUFx16f (27 in the slice). Moving such buffers beyond the bank's end instead, as the detour option does, raised the worst extracted clock slew at SS from 64.9 to 79.7 ps, and was dropped
     - routed with no violation; setup +11.4 ps at SS, hold +6.4 ps at FF; clock-pin slew at TT 58.74 ps against 60. Sign-off (with ``--record``): SIGNOFF PASS

The lookup was built twice from the floorplan in this pass, before and after a change to the flow's make file, and its final database came out bit for bit the same both times. A trial of the slice change in a scratch folder, from a placement of the earlier flow, ended at +14.0 ps; the database of ``2026-12-22-slice-10`` is the one built from the floorplan.

Narrowed copy port and hold cells
---------------------------------

The slice's copy port was narrowed to the 108 header fields that the top keeps (design review DR-33), and both partitions were built again from synthesis. The slice keeps its outline of the freeze, 65.232 x 74.0 um: synthesised at 54% utilization alone, the narrowed slice came out 0.864 um narrower, and the flow now holds its core width (``MIN_CORE_WIDTH_mre_slice``). Figures are from each run's ``6_final`` report.

The first slice had hold buffers on 10.28% of its cell area, over the specification's limit under 10%. A count by the cell each buffer feeds found 1,795 of its 2,266 hold buffers on scan paths, from a flop's QN to the next flop's SI, where the stitch order by location leaves a few picoseconds to find on each. The skew between the two flops of a scan pair did not explain them: at the tree stage of ``2026-12-22-slice-12``, 626 of the 1,342 scan-path buffers sat on pairs whose clocks arrive within 2.5 ps of each other at FF. The repair takes one cell for all its buffers.

.. list-table::
   :header-rows: 1

   * - run
     - hold repair cells
     - result
   * - ``2026-12-22-slice-11``
     - buffers (BUFx2 and up)
     - setup +23.9 ps at SS, hold +5.7 ps at FF; hold buffers 2,266 cells, 165.2 um2, 10.28% of 1,607.3 um2
   * - ``2026-12-22-lookup-15``
     - buffers
     - the same database as ``2026-12-22-lookup-14``: setup +41.0 ps, hold +5.0 ps, hold buffers 5.51%
   * - ``2026-12-22-slice-12``
     - HB1xp67 to HB4xp67 freed, as at the top
     - the repair took HB4xp67 for every buffer: 1,582 cells, 161.5 um2, 10.07%; setup +22.6 ps, hold +7.5 ps
   * - ``2026-12-22-lookup-16``
     - HB1xp67 to HB4xp67
     - setup +42.9 ps, hold +3.8 ps, hold buffers 4.62%
   * - scratch, from the placement of ``2026-12-22-slice-12``
     - HB1xp67 alone
     - at global route 2,125 cells, 123.9 um2, 7.91%; setup +22.5 ps, hold +11.7 ps
   * - ``2026-12-22-slice-13``
     - HB1xp67 alone
     - setup +37.4 ps at SS, hold +2.9 ps at FF; hold buffers 2,130 cells, 124.2 um2, 7.93% of 1,566.1 um2. Sign-off (with ``--record``): SIGNOFF PASS
   * - ``2026-12-22-lookup-17``
     - HB1xp67 alone
     - setup +39.3 ps at SS, hold +2.5 ps at FF; hold buffers 1,077 cells, 62.8 um2, 4.20%. Sign-off (with ``--record``): SIGNOFF PASS

The slice was built once more from its floorplan with the same scripts (``2026-12-22-slice-14``), after a stage file had changed and been put back. Its database was not the same as ``2026-12-22-slice-13``'s: setup +31.0 ps at SS, hold +5.7 ps at FF, hold buffers 2,125 cells, 123.9 um2, 7.91%, the very figures of the scratch run above. The lookup, rebuilt the same way, came out bit for bit the same. The slice's build is therefore not always repeatable from its floorplan; the cause was not found. Sign-off of ``2026-12-22-slice-14`` (with ``--record``): SIGNOFF PASS, setup +30.966 ps, hold +5.703 ps. The top is built on this slice.

Both sign-off runs of ``2026-12-22-slice-13`` and ``2026-12-22-lookup-17`` read hold within 3 ps of zero at FF (slice +2.856 ps, lookup +2.128 ps), against +6.4 and +5.0 ps before. The flow repairs hold at global route to a 12 ps margin and not again after detailed routing; the smaller cell leaves less over the margin on each path. The top trial of HB1xp67 alone (scratch, from the placement of ``2026-12-22-top-16``) stopped at the repair's buffer limit with -83.9 ps of hold left at FF, since the top's deficits run to tens of picoseconds, so the top repairs with a ladder of the four delay cells (Top closure, section Clock tree).
