Partition back end, first pass
==============================

These runs took ``mre_slice`` and ``mre_lookup`` from placement through the clock tree, setup and hold repair at SS and FF, global and detailed routing, and GDS, with the stage scripts in flow/scripts (``cts.tcl``, ``route.tcl``, ``final.tcl``). Figures before ``6_final`` use estimated parasitics. The ``6_final`` figures use extracted parasitics and equal those of the sign-off run on the same database.

Clock tree
----------

With LVT clock buffers the tree alone reached the port registers in 271 ps (slice) and 225 ps (lookup) at SS. Both are under the plan's 300 ps, so 300 ps stayed the common target, and each partition got one or two delay buffers at its clock root. The SRAM clock pins were taken off the tree before it was built and hung back on it 42 ps ahead of their drivers at FF (design review DR-9).

.. list-table::
   :header-rows: 1

   * - run
     - port-register latency at SS, mean (range)
     - SRAM advance at FF
     - hold buffers
   * - ``2026-12-22-slice-cts``
     - 300.7 ps (290.8 to 333.9)
     - 39.9 to 44.1 ps
     - 1,451, 6.1% of cell area
   * - ``2026-12-22-lookup-cts``
     - 299.0 ps (290 to 309)
     - 38.2 to 50.7 ps
     - 685, 3.7%
   * - ``2026-12-22-lookup-final``
     - 289.0 ps (278.0 to 300.7)
     - 28.1 to 47.0 ps
     - 719, 3.8%

After extraction five of the eight hash banks are under 40 ps of advance at FF, so the advance must be set on extracted figures, not estimates.

Slice routing
-------------

The slice's rewrite bank stands in the middle of its south half and blocks every horizontal track on M2 to M4 (see the record of the floorplan variants). Global routing overflowed across it until the flow led 161 data nets round its north end (``MACRO_DETOURS``). Global routing then passed with no overflow (``2026-12-22-slice-grt``), but detailed routing fell only slowly::

    violations by pass: 5060 2151 1913 1079 960 934 934 928 857 817 698 615 581 549 443

It was stopped after 53 minutes at 443. The next attempt starts from a floorplan that leaves the south half open.

Lookup
------

The lookup routed to one violation, an M4 spacing marker at the west edge of bank ``g_way[3]``, which two reroutes did not clear. Its final database then reached the full sign-off run (SIGNOFF FAIL)::

    slack: setup -104.1 ps at SS on 18 endpoints, worst key2[21] -> g_way[6].u_way.hit
    electrical: 26 pins over the 320 ps slew limit at SS

One stage-2 key register drove all eight compares across the 185 um lookup. Every way now registers its own key (commit cbfca96). The other failures of that run came from the flow and have been fixed in the scripts: clock buffers named like their nets made the written netlist unreadable (gatesim, equiv, rtl, structure, crossings, power, ir and parasitics could not run), and the GDS rule had lost the cell LEFs (drc and lvs passed on a GDS streamed again with them). Hold at FF was -2.2 ps on one scan path in both modes.

Not checked in these runs: flat timing across the hierarchy, and the slice's sign-off, since it has no routed database.

Current RTL
-----------

After the netlist fixes and the per-way key registers, the partitions were placed again from the current RTL: the slice at +37.8 ps with 8,651 cells (``2026-12-22-slice-4``), and the lookup at +1.4 ps with 8,294 cells (``2026-12-22-lookup-5``), whose clock tree then gave +11.5 ps at SS and +7.6 ps of hold at FF (``2026-12-22-lookup-6``). The lookup's routing was under way when this record was written.

Slice routed with the edge floorplan
------------------------------------

With the rewrite bank at the west end and the bitmap pair in the north-east corner, the slice routed to no violation, and its first full sign-off run (``2026-12-22-slice-5``) failed on three checks only::

    FAIL  structure    fail constant_output: 19 constant outputs not listed under [[allow]] what = "constant_output"
    FAIL  slack        fail setup/func/SS: -0.004757 ns, u_queue.read_index[1]$_SDFFE_PP0P_/QN to g_bitmap[1].u_bank.u_macro/addr_in[2]; 2 of 5345 endpoints miss
    ERROR record       runs/signoff.csv has no row for mre_slice

Every other check passed, among them gatesim, equiv, rtl, crossings, drc, lvs, clocks, electrical, ir (0.32% against the partition's 0.5%) and mutants. The 19 constant outputs are the header bits that every copy shares, now listed under ``[[allow]]`` with that reason (structure passes). The setup miss is the queue read index again, now on its way to the bitmap bank's address; it is the next ECO. The port registers sit at 265 ps mean after extraction (247.8 to 281.1), below the 300 ps built on estimates, and the SRAM advance at FF is 43.5 to 51.6 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS / TNS at SS
     - -4.8 / -9.1 ps
   * - hold WNS at SS / FF
     - +29.4 / +3.0 ps
   * - hold buffers
     - 1,341, 5.7% of cell area
   * - cell area
     - 1,706.1 um2, utilization 59.4% with taps and buffers
   * - router violations
     - 0
   * - power at the workload
     - 20.0 mW, of which 19.0 mW the three SRAMs at 3 mW each and their Liberty power
   * - static IR drop
     - 0.32% (2.27 mV)

Lookup with a key register in every way
---------------------------------------

The lookup was rebuilt with the per-way compare key registers. Its clock tree gave +11.5 ps at SS (``2026-12-22-lookup-6``), and detailed routing ended with three M4 shorts against the obstructions of banks ``g_way[1]`` and ``g_way[4]`` at their west edges, one of them with VDD. The routing ECO stage rerouted the nets named in the router's report and left two. To see every other check, the database with the markers was taken through the final stage and sign-off by copying ``6_route_drc.odb`` over ``6_route.odb`` by hand (``2026-12-22-lookup-7``); that run is a diagnosis and not a result of the flow::

    FAIL  slack        setup/func/SS: -0.07132 ns, request_addr[10]$_DFF_P_/QN to tbl_rsp_data[27]$_SDFF_PP0_/D; 33 of 4454 endpoints miss
    FAIL  routing      rules/Short/M4: 3
    FAIL  lvs          shorts: VDD to net1094 (on the GDS streamed again from the final DEF)
    FAIL  clocks       slew/func/TT: 62.053 ps (at most 60), g_way[6].u_way.compare_key[19]; 11 of 1935 pins over
    FAIL  electrical   slew/func/SS: 2 pins over, worst 0.3247 ns (at most 0.32)
    FAIL  mutants      all: 80 % (at least 85), 24 of 30 caught

The key broadcast no longer limits the lookup. The worst path is now the table read-back select, 71 ps short, which a register before the select or a two-cycle read-back would remove. gatesim, equiv, rtl, crossings, power, ir and drc passed. The first decks run read a stale GDS because the stream was asked for with the final DEF marked old; it was streamed again and checked by itself.

Slice timing ECO, first attempt
-------------------------------

A timing ECO on the routed slice (``2026-12-22-slice-eco1``) extracted the routed database, ran ``repair_timing -setup`` inside an incremental global route, and destroyed the wires of the changed cells' nets before detailed routing. repair_timing upsized 7 instances and could not buffer the read index (RSZ-0075, ``makeBufferedNet failed for driver u_queue.read_index[1]``). Detailed routing then stopped with ``checkConnectivity break`` on the touched nets and a crash (exit 139), so nothing was saved and the script was not kept. The next attempt follows the ECO round that the sign-off notes describe, starting from the sign-off run's SPEF, or takes the read index out of the critical path in the RTL with a duplicated index register for the bitmap address.
