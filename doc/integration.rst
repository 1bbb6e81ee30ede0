Matelica-MRE integration notes
==============================

Matelica-MRE is delivered as one hard block, ``mre_top``: a strip that sits between the ingress pipeline (north) and the traffic manager (south). It holds, west to east, ``u_slice0``, ``u_slice1``, ``u_lookup``, ``u_slice2`` and ``u_slice3``, all unrotated, with the top's own logic in a north band (AHB hub, broadcast stations, H-tree) and a south band (the four copy-bus retiming buffers). The block is not signed off: in the release run of release 1.0 (commit c64bcf2, run ``2026-12-23-release-1``) both partitions are SIGNOFF PASS and the top is SIGNOFF FAIL, and the open items are listed at the end of these notes. What is seen at every port, the reset behaviour and the address map are given in the Matelica-MRE interface note. These notes cover only what the chip needs to place, clock, power and time the block.

Figures
-------

The figures of the routed block are kept in this table alone, apart from the port budgets and the open items, which have tables of their own. They come from the release runs ``2026-12-23-release-1`` (commit c64bcf2) and ``2026-12-23-release-2`` (commit 1482e29), each a clean build.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - release 1.0
     - release 1.1
   * - ``mre_top`` outline
     - 468.72 x 96.93 um (4.84:1); the lookup stands 2.16 um lower than the slices
     - the same
   * - ``mre_slice`` and ``mre_lookup`` outlines
     - 65.232 x 74.0 um and 188.784 x 74.0 um
     - the same
   * - ``mre_top`` signal pins, north and south edges
     - 262 on M5 at x 175.9 to 277.8 um (north); 932 on M5 at x 2.5 to 466.1 um, each ``copy<N>_`` bus under ``u_slice<N>`` (south)
     - placed by the same floorplan script; not measured again
   * - ``core_clk`` pin
     - north edge on M5, x 234.35 um
     - the same
   * - supply pins
     - bump pads, 16 um squares on a 40 um checkerboard in three rows of twelve: 18 for VDD and 18 for VSS
     - the same
   * - mean ``core_clk`` latency at the top's port registers, SS (sign-off)
     - 482.1 ps (438.8 ps earliest)
     - 444.8 ps (474.6 ps latest)
   * - ``core_clk`` latency at the partitions' port registers, SS (own check)
     - 452 to 472 ps mean by partition (east slices earliest)
     - 447.0 to 457.3 ps mean by partition, 430.8 to 470.1 ps in all
   * - latest ``core_clk`` arrival at any clock pin, SS
     - 559.4 ps nominal, 587.4 ps derated (limit 595 ps derated)
     - 495.1 ps nominal, 519.9 ps derated
   * - H-tree tap skew, SS nominal
     - 13.0 ps (limit 20 ps)
     - 6.2 ps
   * - power, all levels together (sign-off, SRAMs estimated)
     - 134.9 mW
     - 135.2 mW
   * - current per rail at 0.7 V
     - 193 mA
     - 193 mA
   * - static drop, top / summed over the levels, VDD
     - 1.218% / 1.550%
     - 1.218% / 1.550%
   * - static drop, top / summed over the levels, VSS
     - 0.984% / 1.330%
     - 0.985% / 1.330%
   * - static drop, slice / lookup, VDD
     - 0.325% / 0.332%
     - 0.325% / 0.332%
   * - sign-off setup / hold WNS of the top
     - -8.3 ps at SS / +8.6 ps at FF
     - +26.9 ps at SS / +10.6 ps at FF
   * - flat worst setup / hold slack
     - +4.3 ps at SS (func) / -1.2 ps at FF (func); shift mode closed
     - +10.2 ps at SS (func) / +2.5 ps at FF (func); shift mode closed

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

The block is timed with no source latency on either clock: its constraints set none, and every port delay counts from the mean clock arrival at the block's own registers. The chip must therefore treat the block's clock pin as a sink whose registers sit at the mean latency in the Figures table, and deliver ``core_clk`` to the neighbouring registers of the ingress pipeline and the traffic manager that much after it reaches the block's pin. The block's port budgets then hold as written in its SDC: 300 ps for the descriptor ports, 380 ps for the copy buses and 1.0 ns for AHB. The clock-tree arcs that the timing model writes into the Liberty views are not this mean, so the chip balances on the figure above and not on those arcs.

Supply and IR drop
------------------

The block has one supply, VDD and VSS at 0.7 V, with no power domains and no switches. Its supply pins are bump pads, 16 um squares on a 40 um checkerboard in three rows of twelve, 18 for each rail, each cut to the M9 strap of its own net under it. The chip's bumps must land on these pads (build/mre_top/bumps.txt lists them).

- Under the pads the block has an M8 and M9 mesh of 2 um straps, M7 straps at 5.4 um over the partitions and pairs of 0.544 um M6 straps every 18 um that reach the partitions' M5 straps on their feed rows. The north band has no top grid but one narrow M6 pair, because the H-tree and the job broadcast run there.
- The specification's limit on static drop is 3% of the supply, summed over the levels because their drops add: 2.5% for the top and 0.5% for each partition. Sign-off feeds the supply at the pads, so the figures in the Figures table count from the bumps to the cells, and anything the chip loses ahead of its bumps comes on top.

Resets
------

``core_rst_n`` and ``fab_rst_n`` are asynchronous, active low, and each is synchronised once in the hub. They are independent: a fabric reset leaves the core side, its tables and its traffic untouched, and a core reset ends any AHB transfer that needs the core side with ERROR. Their effect at the ports is specified in the Matelica-MRE interface note, section Resets.

- Both clocks must run while a reset is released, because each release passes a two-stage synchroniser, and the core reset then a register pipeline of equal depth to every partition.
- No order between the two releases is needed. Releasing ``fab_rst_n`` first lets software poll ``HUB_STATUS.core_up`` as soon as ``core_rst_n`` rises.
- After a core reset the hardware clears every table, and ``desc_ready`` stays low until the clear has ended. Software loads the tables again once ``core_up`` is set and ``LOOKUP_STATUS.clearing`` is low.

Port budgets of the partitions
------------------------------

The budgets below are what the routed top leaves each partition, taken from the flat timing of all levels with their extracted parasitics. They are generated by scripts/port_budgets.py, which ``make handoff`` runs on the flat sessions of scripts/port_budgets.tcl and which also writes the budget SDC of each partition. The tables are pasted unchanged from the hand-off of the release run ``2026-12-23-release-1`` (build/handoff/port_budgets.rst).

The budget SDC of each partition is committed beside the partition's constraints, written by ``make budgets`` from the tables of that hand-off. The partition's sign-off reads it after the mode's own SDC, so its port delays replace the starting budgets of 45% of the period (378 ps in func mode, 4,500 ps in shift mode). The partition's flow still reads only the mode's own SDC, which is the column headed today in the tables. The port limits in the partition's sign-off configuration are generated with the budget SDC and hold every port group to its budget in each mode. A group that the flat top does not time keeps the delays of the mode's SDC: the scan enable in both modes, and the scan input and output in shift mode.

Both partitions pass sign-off timing against these budgets in run ``2026-12-23-budgets-1``, ``signoff run --only timing`` on the release databases of commit c64bcf2, and are SIGNOFF PASS with them in the full sign-off of release 1.1 (``2026-12-23-release-2``). Its record, Partition sign-off against the port budgets, gives the setup and hold WNS of every mode and corner.

- An input's arrival is read at the first cells inside the partition, and an output's required time at its driver inside, so the top's whole wire counts as outside.
- In shift mode the flat session passes no clock through a clock gate whose scan enable is held at 1, so most partition registers have no clock arrival there. The shift figures therefore cover only the registers outside the clock gates, and groups shown with no path were not timed at all.
- A partition's own check times the first cell inside behind the SDC's driving cell and derates only its own clock tree, so it can read about 20 ps more slack on a port path than the flat check. On the slice's scan input it reads +24.7 ps where the flat check reads +4.3 ps. Flat timing stays the bar for paths between the levels.
- The budget SDC sets one -min for SS and FF, the smaller of the two, so the lookup's descriptor inputs are held at FF to their SS figure of -10 ps. Their hold at FF in shift mode is +0.5 ps in the partition's sign-off against +36.9 ps flat.

.. Generated by scripts/port_budgets.py from the flat timing of build/signoff.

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
     - 459.2 (+116.5)
     - 198.6 (+299.1)
     - 257.2 (+443.3)
     - 123.5 (+159.4)
     - 460 / 123
   * - jobs
     - in
     - 378 / 0
     - 430.6 (+108.9)
     - 57.0 (+134.5)
     - 251.7 (+431.4)
     - 48.5 (+77.1)
     - 431 / 48
   * - credits
     - out
     - 378 / 0
     - 313.3 (+215.4)
     - 55.4 (+248.3)
     - 116.0 (+562.0)
     - -7.3 (+75.7)
     - 314 / -8
   * - read back
     - out
     - 378 / 0
     - 450.6 (+105.7)
     - 50.0 (+202.9)
     - 188.1 (+509.5)
     - -1.4 (+59.9)
     - 451 / -2
   * - copy bus
     - out
     - 378 / 0
     - 376.4 (+79.0)
     - -3.2 (+153.8)
     - 186.7 (+455.9)
     - -19.4 (+32.8)
     - 377 / -20
   * - copy ready
     - in
     - 378 / 0
     - 188.6 (+422.9)
     - 34.2 (+100.3)
     - 112.5 (+605.5)
     - 18.1 (+39.1)
     - 189 / 18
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
     - 569.5 (+4.3)
     - 81.9 (+165.3)
     - 481.1 (+213.6)
     - 42.1 (+71.8)
     - 570 / 42
   * - scan out
     - out
     - 378 / 0
     - 573.8 (+17.6)
     - 169.3 (+264.7)
     - 458.8 (+253.3)
     - 81.4 (+117.6)
     - 574 / 81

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
     - 465.6 (+9276.5)
     - 205.0 (+299.1)
     - 257.5 (+9603.3)
     - 123.8 (+159.4)
     - 466 / 123
   * - jobs
     - in
     - 4500 / 0
     - 436.9 (+9268.9)
     - 63.3 (+134.5)
     - 252.0 (+9591.4)
     - 48.9 (+77.1)
     - 437 / 48
   * - credits
     - out
     - 4500 / 0
     - 306.9 (+9375.4)
     - 49.0 (+248.3)
     - 115.7 (+9722.1)
     - -7.6 (+75.7)
     - 307 / -8
   * - read back
     - out
     - 4500 / 0
     - 416.5 (+9291.8)
     - 43.6 (+202.9)
     - 187.8 (+9669.5)
     - -1.7 (+62.0)
     - 417 / -2
   * - copy bus
     - out
     - 4500 / 0
     - 370.0 (+9239.0)
     - -9.6 (+176.5)
     - 186.4 (+9616.0)
     - -19.7 (+66.2)
     - 370 / -20
   * - copy ready
     - in
     - 4500 / 0
     - 194.9 (+9582.9)
     - 40.5 (+100.3)
     - 112.9 (+9765.5)
     - 18.4 (+39.1)
     - 195 / 18
   * - scan enable
     - in
     - 4500 / 0
     - no path
     - no path
     - no path
     - no path
     - none / none
   * - scan in
     - in
     - 4500 / 0
     - no path
     - no path
     - no path
     - no path
     - none / none
   * - scan out
     - out
     - 4500 / 0
     - no path
     - no path
     - no path
     - no path
     - none / none

In shift mode, up to 342 of the 357 port registers of an instance of ``mre_slice`` had no clock arrival in the flat session, so their paths are missing from these figures.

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
     - 256.1 (+373.4)
     - 141.2 (+174.9)
     - 139.8 (+585.1)
     - 80.7 (+93.2)
     - 257 / 80
   * - descriptors
     - in
     - 378 / 0
     - 401.6 (+125.6)
     - -2.2 (+52.8)
     - 358.5 (+309.7)
     - 1.8 (+21.9)
     - 402 / -3
   * - descriptor ready
     - out
     - 378 / 0
     - 341.3 (+143.4)
     - 101.0 (+313.9)
     - 313.7 (+336.2)
     - 48.1 (+145.1)
     - 342 / 48
   * - jobs
     - out
     - 378 / 0
     - 454.8 (+143.2)
     - 87.3 (+168.2)
     - 158.0 (+556.8)
     - 11.5 (+46.3)
     - 455 / 11
   * - credits
     - in
     - 378 / 0
     - 183.8 (+371.8)
     - 56.7 (+140.3)
     - 106.7 (+595.3)
     - 37.5 (+60.6)
     - 184 / 37
   * - table requests
     - in
     - 378 / 0
     - 253.8 (+200.3)
     - 75.8 (+114.0)
     - 180.1 (+454.3)
     - 65.4 (+77.7)
     - 254 / 65
   * - table responses
     - out
     - 378 / 0
     - 347.1 (+190.8)
     - 74.1 (+221.7)
     - 144.7 (+541.4)
     - -4.2 (+62.8)
     - 348 / -5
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
     - 409.0 (+110.0)
     - 16.1 (+92.2)
     - 360.1 (+322.0)
     - 10.9 (+39.0)
     - 410 / 10
   * - scan out
     - out
     - 378 / 0
     - 424.4 (+125.0)
     - 102.4 (+210.2)
     - 344.7 (+347.4)
     - 49.0 (+88.6)
     - 425 / 49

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
     - 246.3 (+9533.4)
     - 131.4 (+174.9)
     - 129.6 (+9745.1)
     - 70.4 (+93.2)
     - 247 / 70
   * - descriptors
     - in
     - 4500 / 0
     - 3096.6 (+6580.7)
     - -9.6 (+77.6)
     - 3059.7 (+6758.3)
     - 0.3 (+36.9)
     - 3097 / -10
   * - descriptor ready
     - out
     - 4500 / 0
     - 3046.3 (+6608.2)
     - 108.4 (+311.4)
     - 3012.5 (+6807.6)
     - 49.6 (+136.3)
     - 3047 / 49
   * - jobs
     - out
     - 4500 / 0
     - 369.8 (+9434.5)
     - 97.1 (+168.2)
     - 126.9 (+9765.2)
     - 21.8 (+46.3)
     - 370 / 21
   * - credits
     - in
     - 4500 / 0
     - 174.0 (+9531.8)
     - 46.9 (+140.3)
     - 96.4 (+9755.3)
     - 27.3 (+60.6)
     - 174 / 27
   * - table requests
     - in
     - 4500 / 0
     - 244.0 (+9504.8)
     - 65.9 (+149.5)
     - 169.8 (+9703.2)
     - 55.1 (+88.8)
     - 244 / 55
   * - table responses
     - out
     - 4500 / 0
     - 357.0 (+9369.0)
     - 84.0 (+221.7)
     - 154.9 (+9701.4)
     - 6.0 (+62.8)
     - 357 / 6
   * - scan enable
     - in
     - 4500 / 0
     - no path
     - no path
     - no path
     - no path
     - none / none
   * - scan in
     - in
     - 4500 / 0
     - no path
     - no path
     - no path
     - no path
     - none / none
   * - scan out
     - out
     - 4500 / 0
     - no path
     - no path
     - no path
     - no path
     - none / none

In shift mode, up to 330 of the 348 port registers of an instance of ``mre_lookup`` had no clock arrival in the flat session, so their paths are missing from these figures.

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

Every level of release 1.1 is SIGNOFF PASS, also under the release bars. The first two items come from the project's own checks of that release run, the rest from the hand-off runs. The pending list of the sign-off configuration carries the first two with their figures.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - item
     - figure
   * - port-register skew across the hierarchy
     - 89.2 ps nominal (budget 45 ps) and 133.7 ps derated against 100 ps (design review DR-34); the top's port registers run from 414.9 to 473.8 ps at SS
   * - hold cells of the top
     - 10.35% of the top's own cell area against 10% (8.09% over all levels)
   * - partition port budgets
     - both partitions are signed off against the committed budgets (runs ``2026-12-23-budgets-1`` and ``2026-12-23-release-2``), which come from the flat timing of release 1.0; their flow still times the ports at 378 ps, and the slice's own check reads the path from its pin ``scan_in[1]`` at +24.7 ps where the flat check reads +4.3 ps (SS, func mode)
   * - flat timing in shift mode
     - most register clock pins behind clock gates have no clock arrival in the flat session, so shift-mode flat timing covers only the registers outside the clock gates
   * - SRAM views
     - typical timing views only (derated by 10%) and no layout, and power counts an estimated 3 mW a macro
