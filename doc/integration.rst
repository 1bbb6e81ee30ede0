Matelica-MRE integration notes
==============================

Matelica-MRE is delivered as one hard block, ``mre_top``: a strip that sits between the ingress pipeline (north) and the traffic manager (south). It holds, west to east, ``u_slice0``, ``u_slice1``, ``u_lookup``, ``u_slice2`` and ``u_slice3``, all unrotated, with the top's own logic in a north band (AHB hub, broadcast stations, H-tree) and a south band (the four copy-bus retiming buffers). Every level of commit d0bf5c6, which is release 1.2.1 with the hub's core-reset crossing mended, is SIGNOFF PASS, also under the release bars (run ``2026-12-24-hub-2``), and the open items are listed at the end of these notes. What is seen at every port, the reset behaviour and the address map are given in the Matelica-MRE interface note. These notes cover only what the chip needs to place, clock, power and time the block.

Figures
-------

The figures of the routed block are kept in this table alone, apart from the port budgets and the open items, which have tables of their own. They come from the release runs ``2026-12-23-release-1`` (commit c64bcf2), ``2026-12-23-release-2`` (commit 1482e29), ``2026-12-23-release-3`` (commit 731b706), ``2026-12-24-release-4`` (commit 67e7623, release 1.2.1) and ``2026-12-24-hub-2`` (the hub's mended core-reset crossing, signed off at commit d0bf5c6), each a clean build.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - figure
     - release 1.0
     - release 1.1
     - release 1.2
     - release 1.2.1
     - d0bf5c6, mended core reset
   * - ``mre_top`` outline
     - 468.72 x 96.93 um (4.84:1); the lookup stands 2.16 um lower than the slices
     - the same
     - the same
     - the same
     - the same
   * - ``mre_slice`` and ``mre_lookup`` outlines
     - 65.232 x 74.0 um and 188.784 x 74.0 um
     - the same
     - the same
     - the same
     - the same
   * - ``mre_top`` signal pins, north and south edges
     - 262 on M5 at x 175.9 to 277.8 um (north); 932 on M5 at x 2.5 to 466.1 um, each ``copy<N>_`` bus under ``u_slice<N>`` (south)
     - placed by the same floorplan script; not measured again
     - placed by the same floorplan script; not measured again
     - placed by the same floorplan script; not measured again
     - placed by the same floorplan script; not measured again
   * - ``core_clk`` pin
     - north edge on M5, x 234.35 um
     - the same
     - the same
     - the same
     - the same
   * - supply pins
     - bump pads, 16 um squares on a 40 um checkerboard in three rows of twelve: 18 for VDD and 18 for VSS
     - the same
     - the same
     - the same
     - the same
   * - mean ``core_clk`` latency at the top's port registers, SS (sign-off)
     - 482.1 ps (438.8 ps earliest)
     - 444.8 ps (474.6 ps latest)
     - 440.9 ps (467.0 ps latest)
     - 446.2 ps (469.7 ps latest in the own clock-targets check)
     - 432.3 ps (459.1 ps latest in the own clock-targets check)
   * - ``core_clk`` latency at the partitions' port registers, SS (own check)
     - 452 to 472 ps mean by partition (east slices earliest)
     - 447.0 to 457.3 ps mean by partition, 430.8 to 470.1 ps in all
     - 438.2 to 446.9 ps mean by partition, 418.1 to 465.2 ps in all
     - 439.3 to 443.2 ps mean by partition, 418.3 to 459.4 ps in all
     - 435.4 to 444.2 ps mean by partition, 414.4 to 456.5 ps in all
   * - latest ``core_clk`` arrival at any clock pin, SS
     - 559.4 ps nominal, 587.4 ps derated (limit 595 ps derated)
     - 495.1 ps nominal, 519.9 ps derated
     - 515.8 ps nominal, 541.6 ps derated
     - 511.0 ps nominal, 536.6 ps derated
     - 505.5 ps nominal, 530.8 ps derated
   * - H-tree tap skew, SS nominal
     - 13.0 ps (limit 20 ps)
     - 6.2 ps
     - 13.4 ps
     - 3.6 ps
     - 6.5 ps
   * - power, all levels together (sign-off, SRAMs estimated)
     - 134.9 mW
     - 135.2 mW
     - 135.2 mW
     - 135.2 mW
     - 135.2 mW
   * - current per rail at 0.7 V
     - 193 mA
     - 193 mA
     - 193 mA
     - 193 mA
     - 193 mA
   * - static drop, top / summed over the levels, VDD
     - 1.218% / 1.550%
     - 1.218% / 1.550%
     - 1.219% / 1.543%
     - 1.219% / 1.543%
     - 1.219% / 1.543%
   * - static drop, top / summed over the levels, VSS
     - 0.984% / 1.330%
     - 0.985% / 1.330%
     - 0.984% / 1.324%
     - 0.984% / 1.324%
     - 0.984% / 1.324%
   * - static drop, slice / lookup, VDD
     - 0.325% / 0.332%
     - 0.325% / 0.332%
     - 0.325% / 0.317%
     - 0.325% / 0.317%
     - 0.325% / 0.317%
   * - sign-off setup / hold WNS of the top
     - -8.3 ps at SS / +8.6 ps at FF
     - +26.9 ps at SS / +10.6 ps at FF
     - +7.8 ps at SS / +4.2 ps at FF
     - +23.8 ps at SS / +9.9 ps at FF
     - +11.5 ps at SS / +10.4 ps at FF
   * - flat worst setup / hold slack
     - +4.3 ps at SS (func) / -1.2 ps at FF (func); shift mode closed
     - +10.2 ps at SS (func) / +2.5 ps at FF (func); shift mode closed
     - +6.6 ps at SS (func) / +6.5 ps at FF (func); shift mode closed, every clock pin clocked
     - +23.5 ps at SS (func) / +2.8 ps at FF (func); shift mode closed, every clock pin clocked
     - +8.6 ps at SS (func) / +2.6 ps at FF (func); shift mode closed, every clock pin clocked

The power and current figures rest on the SRAMs' abstract models, with 3 mW counted for each macro, so they are estimates.

Outline and pins
----------------

Every signal pin of the block is on M5, on the north or south edge. The north pins are grouped at mid-edge: ``desc_*``, ``scan_*`` and ``core_rst_n`` west of ``core_clk``, and ``ahb_*``, ``fab_clk`` and ``fab_rst_n`` east of it. Each copy bus leaves the south edge under its own slice, in the slice's pin order.

- The LEF abstract blocks M1 to M9 over the whole core, so the chip routes nothing across the block. Only the 1.3 um margins at the west and east ends are left open.
- Inside, the partitions route on M2 to M5 and have their own pins on M5 (north edge for jobs, credits, read-back, clock, reset and scan, south edge for the slice's copy bus). The top routes up to M7 and crosses the partitions on M6 and M7 with the H-tree and the job broadcast. M8 and M9 carry power.
- The GDS holds empty cells for the 20 SRAM macros, because the platform has no SRAM layout. The chip's merge must place the SRAM layout into them.

Clock entry and latency
-----------------------

``core_clk`` enters at the middle of the north edge, above ``u_lookup``, and drives the H-tree on M6 and M7, which feeds one tap for each partition and one for the top's logic. ``fab_clk`` enters at the east end of the north pin group and reaches only the AHB side of the hub, through a small local tree. The two clocks are asynchronous.

The block is timed with no source latency on either clock: its constraints set none, and every port delay counts from the mean clock arrival at the block's own registers. The chip must therefore treat the block's clock pin as a sink whose registers sit at the mean latency in the Figures table, and deliver ``core_clk`` to the neighbouring registers of the ingress pipeline and the traffic manager that much after it reaches the block's pin. The block's port budgets then hold as written in its SDC: 300 ps for the descriptor ports, 380 ps for the copy buses and 1.0 ns for AHB. Over the whole strip that mean comes earlier than over the top's own registers, since the partitions' registers are clocked first: the flat check's reference register arrived 15.8 ps before the top's at FF and 0.3 ps after it at SS in the release run. The top's flow repairs the hold of its core inputs against both, so either reference may be taken at the chip (design review DR-43). The clock-tree arcs that the timing model writes into the Liberty views are not this mean, so the chip balances on the figure above and not on those arcs.

Supply and IR drop
------------------

The block has one supply, VDD and VSS at 0.7 V, with no power domains and no switches. Its supply pins are bump pads, 16 um squares on a 40 um checkerboard in three rows of twelve, 18 for each rail, each cut to the M9 strap of its own net under it. The chip's bumps must land on these pads (build/mre_top/bumps.txt lists them).

- Under the pads the block has an M8 and M9 mesh of 2 um straps, M7 straps at 5.4 um over the partitions and pairs of 0.544 um M6 straps every 18 um that reach the partitions' M5 straps on their feed rows. The north band has no top grid but one narrow M6 pair, because the H-tree and the job broadcast run there.
- The specification's limit on static drop is 3% of the supply, summed over the levels because their drops add: 2.5% for the top and 0.5% for each partition. Sign-off feeds the supply at the pads, so the figures in the Figures table count from the bumps to the cells, and anything the chip loses ahead of its bumps comes on top.

Resets
------

``core_rst_n`` and ``fab_rst_n`` are asynchronous and active low. The hub synchronises ``fab_rst_n`` on ``fab_clk``, and ``core_rst_n`` on both clocks. They are independent: a fabric reset leaves the core side, its tables and its traffic untouched, and a core reset ends any AHB transfer that needs the core side with ERROR. Their effect at the ports is specified in the Matelica-MRE interface note, section Resets.

- ``core_clk`` must run while ``core_rst_n`` is released, and ``fab_clk`` while ``fab_rst_n`` is released, because each release passes a two-stage synchroniser, and the core reset then a register pipeline of equal depth to every partition.
- ``fab_clk`` may stop while ``fab_rst_n`` is low or no AHB transfer is in progress. The core side and its traffic do not depend on it. A core reset during the stop is seen by the fabric side when ``fab_clk`` runs again, so transfers that need the core side and have their address phase at the first five ``fab_clk`` edges after the restart end with ERROR.
- ``core_rst_n`` must stay low for at least 150 ps at its pin, so that it sets both of its synchronisers. In the routed top their set pins see a slew of 73 ps falling and 92 ps rising at SS (run ``2026-12-24-hub-2``, scripts/reset_pin_slew.tcl), at which the kit's minimum pulse width for them is at most 93 ps. The rest allows for the reset net's rising and falling delays, which were not measured. A shorter pulse may set only one of them.
- ``core_clk`` must run, no slower than 800 MHz, from the fall of ``core_rst_n`` until ``core_up`` is set again. The fabric side holds the core side down for two ``fab_clk`` cycles after its own synchroniser has released, and that covers the fall of ``core_up`` and its crossing only if the fall comes within four ``core_clk`` cycles, 5 ns at most.
- No order between the two releases is needed. Releasing ``fab_rst_n`` first lets software poll ``HUB_STATUS.core_up`` as soon as ``core_rst_n`` rises.
- After a core reset the hardware clears every table, and ``desc_ready`` stays low until the clear has ended. Software loads the tables again once ``core_up`` is set and ``LOOKUP_STATUS.clearing`` is low.

Port budgets of the partitions
------------------------------

The budgets below are what the routed top leaves each partition, taken from the flat timing of all levels with their extracted parasitics. They are generated by scripts/port_budgets.py, which ``make handoff`` runs on the flat sessions of scripts/port_budgets.tcl and which also writes the budget SDC of each partition. The tables come from run ``2026-12-23-budgets-3``, the flat timing of release 1.1's layout (commit 1482e29) under the shift constraints that leave ``scan_en`` free, and are pasted unchanged from the table that the script wrote.

The budget SDC of each partition is committed beside the partition's constraints, written by ``make budgets`` from the same tables. The partition's flow reads it after the functional SDC in every stage, so the partition is built to the budgets, and its sign-off reads it after the mode's own SDC, so its port delays replace the starting budgets of 45% of the period (378 ps in func mode, 4,500 ps in shift mode), which the column headed today gives. The port limits in the partition's sign-off configuration are generated with the budget SDC and hold every port group to its budget in each mode. Only the scan enable in func mode, which case analysis holds at 0, has no timed path and keeps the delays of the mode's SDC. Flat timing stays the bar between the levels.

- An input's arrival is read at the first cells inside the partition, and an output's required time at its driver inside, so the top's whole wire counts as outside.
- The shift constraints leave ``scan_en`` free, so the clock reaches every register through the clock gates. The flat session and the budget session stop if any register or macro clock pin has no clock arrival, and in shift mode every register of a partition counts as a port register, since ``scan_en`` reaches each one.
- A partition's own check times the first cell inside behind the SDC's driving cell and derates only its own clock tree, so it can read about 20 ps more slack on a port path than the flat check. Flat timing stays the bar for paths between the levels.
- The budget SDC sets one -min for SS and FF, the smaller of the two, so the lookup's descriptor inputs are held at FF to the earlier of the two figures (-17 ps in func mode). Built to that budget, the lookup's hold at FF is +7.2 ps in its sign-off of run ``2026-12-23-candidate-2``.

.. Generated by scripts/port_budgets.py from the flat timing of run 2026-12-23-budgets-3.

Each cell gives the budget in ps against the mean clock arrival at the partition's port
registers, with the worst flat slack through the group in parentheses: max beside setup slack,
min beside hold slack. An input's budget is its input delay and an output's its output delay.
The worst of the four slices is given for ``mre_slice``. The last column is what the budget
SDC sets (the larger max and the smaller min of SS and FF), the column before it what the
partition's own SDC sets today.

.. list-table:: ``mre_slice``, func mode
   :header-rows: 1

   * - port group
     - dir
     - today max / min
     - SS max
     - SS min
     - FF max
     - FF min
     - budget max / min
   * - reset
     - in
     - 378 / 0
     - 506.6 (+73.0)
     - 233.1 (+331.9)
     - 280.0 (+423.6)
     - 136.0 (+170.4)
     - 507 / 136
   * - jobs
     - in
     - 378 / 0
     - 328.5 (+102.2)
     - 40.0 (+120.4)
     - 164.5 (+461.8)
     - 30.2 (+59.5)
     - 329 / 30
   * - credits
     - out
     - 378 / 0
     - 371.3 (+171.7)
     - 13.6 (+209.6)
     - 162.1 (+522.8)
     - -6.2 (+83.8)
     - 372 / -7
   * - read back
     - out
     - 378 / 0
     - 361.3 (+193.6)
     - 21.6 (+161.3)
     - 180.1 (+514.9)
     - 10.4 (+58.9)
     - 362 / 10
   * - copy bus
     - out
     - 378 / 0
     - 378.7 (+82.6)
     - -8.3 (+150.7)
     - 187.7 (+456.1)
     - -15.7 (+35.0)
     - 379 / -16
   * - copy ready
     - in
     - 378 / 0
     - 176.2 (+436.1)
     - 52.2 (+119.0)
     - 91.8 (+626.2)
     - 31.7 (+53.9)
     - 177 / 31
   * - scan enable
     - in
     - 378 / 0
     - no path
     - no path
     - no path
     - no path
     - none / none
   * - scan in
     - in
     - 378 / 0
     - 568.1 (+10.2)
     - 60.7 (+144.6)
     - 479.4 (+217.7)
     - 37.2 (+68.2)
     - 569 / 37
   * - scan out
     - out
     - 378 / 0
     - 568.9 (+14.6)
     - 183.0 (+284.7)
     - 451.7 (+253.1)
     - 92.8 (+134.7)
     - 569 / 92

.. list-table:: ``mre_slice``, shift mode
   :header-rows: 1

   * - port group
     - dir
     - today max / min
     - SS max
     - SS min
     - FF max
     - FF min
     - budget max / min
   * - reset
     - in
     - 4500 / 0
     - 509.6 (+9233.0)
     - 236.1 (+331.9)
     - 281.0 (+9583.6)
     - 137.1 (+170.4)
     - 510 / 137
   * - jobs
     - in
     - 4500 / 0
     - 331.5 (+9262.2)
     - 43.0 (+120.4)
     - 165.6 (+9621.8)
     - 31.2 (+59.5)
     - 332 / 31
   * - credits
     - out
     - 4500 / 0
     - 368.3 (+9331.6)
     - 10.6 (+209.6)
     - 161.0 (+9682.8)
     - -7.2 (+83.8)
     - 369 / -8
   * - read back
     - out
     - 4500 / 0
     - 358.3 (+9353.6)
     - 18.6 (+161.3)
     - 179.1 (+9674.9)
     - 9.4 (+58.9)
     - 359 / 9
   * - copy bus
     - out
     - 4500 / 0
     - 375.7 (+9242.6)
     - -11.3 (+150.7)
     - 186.7 (+9616.1)
     - -16.7 (+35.0)
     - 376 / -17
   * - copy ready
     - in
     - 4500 / 0
     - 179.2 (+9596.1)
     - 55.2 (+119.0)
     - 92.8 (+9786.2)
     - 32.8 (+53.9)
     - 180 / 32
   * - scan enable
     - in
     - 4500 / 0
     - 3508.2 (+5157.6)
     - 308.7 (+393.4)
     - 3321.0 (+5936.9)
     - 193.2 (+231.1)
     - 3509 / 193
   * - scan in
     - in
     - 4500 / 0
     - 3271.1 (+6470.2)
     - 63.7 (+144.6)
     - 3180.4 (+6677.7)
     - 38.3 (+68.2)
     - 3272 / 38
   * - scan out
     - out
     - 4500 / 0
     - 3265.9 (+6474.6)
     - 180.0 (+284.7)
     - 3150.7 (+6713.1)
     - 91.8 (+134.7)
     - 3266 / 91

.. list-table:: ``mre_lookup``, func mode
   :header-rows: 1

   * - port group
     - dir
     - today max / min
     - SS max
     - SS min
     - FF max
     - FF min
     - budget max / min
   * - reset
     - in
     - 378 / 0
     - 302.1 (+328.7)
     - 179.3 (+215.0)
     - 155.2 (+570.0)
     - 93.7 (+107.0)
     - 303 / 93
   * - descriptors
     - in
     - 378 / 0
     - 397.8 (+129.4)
     - -16.8 (+47.5)
     - 348.2 (+320.0)
     - -9.4 (+14.9)
     - 398 / -17
   * - descriptor ready
     - out
     - 378 / 0
     - 343.7 (+147.6)
     - 112.0 (+320.8)
     - 323.8 (+328.6)
     - 57.6 (+152.8)
     - 344 / 57
   * - jobs
     - out
     - 378 / 0
     - 249.6 (+354.6)
     - 17.0 (+120.3)
     - 123.4 (+592.5)
     - 17.7 (+61.2)
     - 250 / 17
   * - credits
     - in
     - 378 / 0
     - 170.6 (+371.4)
     - 34.7 (+147.0)
     - 83.6 (+612.8)
     - 10.0 (+44.4)
     - 171 / 9
   * - table requests
     - in
     - 378 / 0
     - 212.2 (+305.7)
     - 32.3 (+71.7)
     - 87.9 (+570.9)
     - 4.4 (+17.6)
     - 213 / 4
   * - table responses
     - out
     - 378 / 0
     - 362.6 (+150.2)
     - 11.0 (+164.9)
     - 205.8 (+465.7)
     - 13.9 (+72.9)
     - 363 / 11
   * - scan enable
     - in
     - 378 / 0
     - no path
     - no path
     - no path
     - no path
     - none / none
   * - scan in
     - in
     - 378 / 0
     - 408.2 (+124.6)
     - 3.6 (+79.2)
     - 350.9 (+336.6)
     - 0.8 (+27.1)
     - 409 / 0
   * - scan out
     - out
     - 378 / 0
     - 350.1 (+177.1)
     - 105.0 (+225.0)
     - 330.2 (+356.6)
     - 53.4 (+98.5)
     - 351 / 53

.. list-table:: ``mre_lookup``, shift mode
   :header-rows: 1

   * - port group
     - dir
     - today max / min
     - SS max
     - SS min
     - FF max
     - FF min
     - budget max / min
   * - reset
     - in
     - 4500 / 0
     - 304.4 (+9488.7)
     - 181.6 (+215.0)
     - 156.4 (+9730.0)
     - 94.9 (+107.0)
     - 305 / 94
   * - descriptors
     - in
     - 4500 / 0
     - 3100.1 (+6589.4)
     - -14.5 (+47.5)
     - 3049.4 (+6780.0)
     - -8.1 (+14.9)
     - 3101 / -15
   * - descriptor ready
     - out
     - 4500 / 0
     - 3041.4 (+6607.6)
     - 109.7 (+320.8)
     - 3022.6 (+6788.6)
     - 56.4 (+152.8)
     - 3042 / 56
   * - jobs
     - out
     - 4500 / 0
     - 247.3 (+9514.6)
     - 14.7 (+120.3)
     - 122.1 (+9752.5)
     - 16.5 (+61.2)
     - 248 / 14
   * - credits
     - in
     - 4500 / 0
     - 172.9 (+9531.5)
     - 37.0 (+147.0)
     - 84.8 (+9772.8)
     - 11.2 (+44.4)
     - 173 / 11
   * - table requests
     - in
     - 4500 / 0
     - 214.5 (+9465.7)
     - 34.6 (+71.7)
     - 89.1 (+9730.9)
     - 5.6 (+17.6)
     - 215 / 5
   * - table responses
     - out
     - 4500 / 0
     - 360.2 (+9310.1)
     - 8.7 (+164.9)
     - 204.6 (+9625.7)
     - 12.7 (+72.9)
     - 361 / 8
   * - scan enable
     - in
     - 4500 / 0
     - 3360.1 (+4664.8)
     - 238.5 (+319.8)
     - 3212.6 (+5756.4)
     - 142.1 (+181.4)
     - 3361 / 142
   * - scan in
     - in
     - 4500 / 0
     - 3110.5 (+6584.6)
     - 5.9 (+79.2)
     - 3052.1 (+6796.6)
     - 2.0 (+27.1)
     - 3111 / 2
   * - scan out
     - out
     - 4500 / 0
     - 3047.8 (+6637.1)
     - 102.8 (+225.0)
     - 3029.0 (+6816.6)
     - 52.1 (+98.5)
     - 3048 / 52

Views and how they are built
----------------------------

``make handoff`` writes every view into build/handoff/LEVEL/ for ``mre_slice``, ``mre_lookup`` and ``mre_top``, and lists each one with its size, checksum and source in build/handoff/MANIFEST.txt. A missing or empty view fails the target, and ``make handoff-bad`` shows that check refusing an empty and a missing view. Of what it writes, only the partitions' port budgets are committed, by ``make budgets`` as described under Port budgets of the partitions.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - view
     - file
     - built from
   * - GDS
     - ``LEVEL.gds``
     - the final stage's GDS, which for the top is already merged with both partitions' GDS
   * - LEF abstract
     - ``LEVEL.lef``
     - for a partition, the abstract that the top's own flow reads, copied unchanged, and for the top, the same script run on its routed database
   * - Liberty, SS, TT and FF
     - ``LEVEL_SS.lib`` and so on
     - one OpenROAD session a corner on the routed database, with extracted parasitics, propagated clocks and the functional SDC without its driving cells (for a partition, the view that the top's own flow reads)
   * - netlist
     - ``LEVEL.v``
     - the routed database, without the cells that have no signal pin (fill, taps, decaps)
   * - SPEF
     - ``LEVEL.spef``
     - the final stage's extraction, which serves SS, TT and FF because ASAP7 has one set of extraction rules
   * - SDC, each mode
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the committed constraints of the level
   * - port budgets
     - ``mre_slice.budget.sdc``, ``mre_lookup.budget.sdc``, ``port_budgets.rst``
     - flat timing of the three levels' sign-off outputs, at SS and FF in both modes
   * - flat timing reports
     - ``mre_top/flat/CORNER.MODE.paths.rpt``
     - the flat timing check at SS and FF in both modes: the worst paths from the top into the partitions, out of them, between them and within the top, for setup and hold, each report ending with the check's verdict
   * - H-tree tap skew
     - ``mre_top/htree_skew.rpt``
     - the top's final stage

The flat reports and the budgets read each level's sign-off output (its exported netlist and parasitics). With the default source, make rebuilds any level whose database is out of date and runs that level's sign-off again before them, as ``make signoff`` does. ``HANDOFF_SOURCE`` may name another folder laid out as build/, and ``HANDOFF_DIR`` another output folder.

- The SDC files source the sign-off command's helper for the mean clock arrival (``at_mean_arrival``), which runs in OpenSTA and OpenROAD only. A chip timer of another make needs the reference register written out.
- The budget SDC of a partition is read after the mode's clock, case analysis and port load, with ``budget_mode`` set to ``func`` or ``shift``. Each ``-max`` is the larger of its SS and FF figures and each ``-min`` the smaller.

Open items
----------

Every level of commit d0bf5c6 is SIGNOFF PASS, also under the release bars (run ``2026-12-24-hub-2``). The first item comes from the project's own checks of that run. The top's hold cells, an open item of release 1.2.1 at 10.54%, are 9.65% of its cell area in the new layout, within the 10% target. The pending list of the sign-off configuration carries the open items with their figures.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - item
     - figure
   * - port-register skew across the hierarchy
     - 84.9 ps nominal (budget 45 ps) and 128.1 ps derated against 100 ps (design review DR-34); the top's port registers run from 402.1 to 459.1 ps at SS
   * - partition port budgets
     - both partitions are built and signed off against the committed budgets of run ``2026-12-23-budgets-3``, which come from release 1.1's layout; the budgets are written again from each new top with ``make budgets``
   * - SRAM views
     - typical timing views only (derated by 10%) and no layout, and power counts an estimated 3 mW a macro
