Matelica-MRE block specification
================================

Matelica-MRE is the SPBM multicast replication engine of one ingress pipeline in a 64-port 25GbE metro provider switch. For every multicast descriptor it sends one copy to each member egress port of the descriptor's group, and gives each copy its own 22-byte backbone header. The chip carries two engines, one per ingress pipeline. The block is built in ASAP7 at 1.19 GHz as a strip between the ingress pipeline to the north and the traffic manager to the south. It holds one lookup partition (``mre_lookup``), four identical replication slices (``mre_slice``) and a thin top level (``mre_top``) with its own clock H-tree, planned at about 113,000 cells and 20 SRAM macros in all. The first synthesis came to about 56,000 cells with all the function in. Ports, registers and the outcome of every conflict are given in the Matelica-MRE interface note.

Function
--------

A descriptor carries an I-SID, the SPsourceID nickname of the source bridge, an ECT ID and a packet handle. The lookup partition forms the backbone group address from nickname and I-SID and looks it up, together with the ECT ID, in an 8-way hash table of eight 256 x 64 banks. The table holds 2,048 parity-protected entries for 1,024 groups. Each way hashes the 48-bit key with its own degree-8 polynomial over GF(2), so software can place an entry in any of its eight buckets, and two keys that share a bucket in one way rarely share one in another. With first-free placement over the eight ways, 1,024 random keys were all placed in every trial of the model. A hit gives a 10-bit group index, and the job (group index, ECT ID, I-SID, nickname, handle) is broadcast to all four slices.

Each slice owns 16 egress ports. It reads the group's 16-bit pruned-tree bitmap from two 256 x 34 banks (two groups a word, each half with its own parity), then walks the set bits one port a cycle. For each port it reads the rewrite entry at {port, ECT ID} from a 256 x 32 bank (B-VID, PCP, DEI, tagging, parity) and sends the header fields that vary (B-DA, the slice's B-SA register and the B-TAG TCI). The top adds the constant bits and the I-TAG at the copy port. Each slice emits at most one copy a cycle on its own valid/ready bus. A group that spans all 64 ports therefore sustains one descriptor every 16 cycles, and a group with at most one port in each slice sustains one descriptor a cycle.

Software loads every table and register through a 32-bit AHB-Lite slave on the 400 MHz fabric clock.

Pipeline
--------

The edge at which a descriptor is taken is edge 0. Every partition port is registered next to its pin, so no combinational path crosses a partition boundary.

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - level
   * - 0
     - descriptor input register
     - lookup
   * - 1
     - key and eight bank addresses, each register beside its bank
     - lookup
   * - 2
     - hash bank read (address latched in the macro)
     - lookup
   * - 3
     - per-way compare and parity
     - lookup
   * - 4
     - way select, job buffer output register
     - lookup
   * - 5
     - centre broadcast station
     - top
   * - 6
     - west or east broadcast station
     - top
   * - 7
     - job input register
     - slice
   * - 8
     - bitmap bank read (queue bypassed when empty)
     - slice
   * - 9
     - bitmap register after parity check and half select
     - slice
   * - 10
     - rewrite bank read for the first port
     - slice
   * - 11
     - header fields and copy output register
     - slice
   * - 12
     - head of the copy-bus retiming buffer, which rebuilds the header and drives the copy port
     - top

The first copy is offered 12 cycles after its descriptor is taken. The specification's limit is 15 cycles.

The port iterator finds the lowest set bit of the current bitmap and clears it in the same cycle. The bitmap of the next job is fetched while the current one is walked, so a job with all 16 ports set takes exactly 16 cycles and the next job starts without a bubble.

Flow control
------------

Slices take jobs without back-pressure. The lookup keeps one credit counter per slice, starting at ``JOB_QUEUE_DEPTH``, and issues a job only while all four counters are non-zero. Every job takes one credit from every slice. A slice returns a credit when the job leaves its job input stage for the bitmap read, whether it was queued or bypassed the queue. Issue to returned credit takes 9 cycles (lookup output register, two stations, slice input register and bitmap read one way, the slice's credit register and two stations back), so a queue of 9 or more entries sustains one job a cycle. The plan set ``JOB_QUEUE_DEPTH`` to 12 within an accepted 8 to 16. The first synthesis gave 7,240 cells a slice at 12, far below the 20,000 planned, so we set it to 16, the setting nearest the planned size.

The lookup pipeline never stalls between its input register and its job buffer. ``desc_ready`` is a register, so when it falls the input register and stages 1 to 3 may each hold a descriptor and one more is taken at that edge. The job buffer therefore has five entries, and ``desc_ready`` falls while the descriptors reserved in the pipeline would fill it.

Each copy bus leaves its slice through a retiming buffer of five entries in the top's south band, a head register that drives the port and a four-entry FIFO behind it. The slice registers the buffer's ``copy_ready`` and stops its walk on the registered value. The macro does not hold its output, so rewrite reads already issued must land in a register. Because the buffer takes every copy that the slice offers, the copy output register serves as that skid register, and at most two copies leave the slice after it has sampled ``copy_ready`` low. The buffer drops ``copy_ready`` while it still has room for all of them. The buffer computes its ready register from the occupancy after the current edge and keeps it high while at most one copy is held. When it falls, up to three copies can still arrive (the one on the bus and the two that the slice may send after it samples the low), so it needs 1 + 1 + 3 = 5 entries to hold ready high at one copy a cycle. No copy is lost, and a bus still carries one copy a cycle when the traffic manager is always ready. Only the header fields that vary (B-DA without its fixed nibble, B-SA and the B-TAG TCI, 108 bits of the 176) cross from the slice to the buffer. The buffer stores them as they come and rebuilds the TPIDs, the I-TAG and the untagged layout at the port, because the I-TAG repeats the PCP, DEI and I-SID of the other fields. Storing 163 bits a copy instead of 231 keeps 29% of the buffer's flip-flops out of the south band. Until design review finding DR-33 the slice drove the whole header. The 68 bits that the buffer dropped took 68 pins in every slice, 49 of them driven by output registers and 19 tied to constants, without feeding anything. The slice's copy port therefore carries only the 108 bits, in the order given in the Matelica-MRE interface note. The buffer's flip-flops are unchanged by this.

Table access
------------

The hub serves one AHB transfer at a time. It crosses to ``core_clk`` with a four-phase request and acknowledge, holding address and data stable, and the AHB data phase waits until the acknowledge returns. A 64-bit hash entry is written through a staging register and committed by the write of its high word.

For an access to its own banks or registers, the lookup withdraws ``desc_ready`` for one cycle and uses the empty slot that follows through its pipeline. Accesses therefore never wait for traffic to pause.

Accesses to slice tables and registers bypass the job buffer and the slice queues and take no credit. The lookup sends such an access on the job bus with only its slice's valid. A pending slice access has priority on the job bus: the lookup holds its job buffer output for one cycle and sends the access, and the lost cycle is absorbed by ``desc_ready``. The slice holds the access in a one-entry register and applies it ahead of any later job, pausing its bitmap fetch or its walk for one cycle. Only one access is outstanding in the engine, so that register never overflows. A job issued after the access sees the new word, and a job already queued may see either. Read data and the completion of writes return through the stations to the hub.

A drain marker lets software know when a group index can be reused. A write to ``DRAIN`` ends at once, clears ``drain_done`` and leaves a marker pending in the lookup. The marker enters the pipeline at the first slot at which the job buffer has room for it, behind every descriptor taken before the write, so the write never waits for a stalled bus. The marker passes the job buffer and every slice queue like a job, takes a credit in every slice and returns it when it leaves the slice's job input stage, takes no bitmap read and makes no copy. When it reaches a slice's walk, every earlier job in that slice has read all its table words, and the slice reports it. The lookup counts markers sent and reported for each slice, and ``drain_done`` is set once every marker sent has been reported by all four slices. A second ``DRAIN`` while the first is under way therefore completes only after the later marker. Before a group index is given to another group, software invalidates the old hash entry, starts a drain and waits for ``drain_done``. Without this, a job of the old group that waits behind a stalled copy bus would read the new group's bitmap.

Parity
------

Every table word carries even parity, written by the hardware. ``CONTROL.parity_invert`` makes later writes store inverted parity, so that software can test the checks.

.. list-table::
   :header-rows: 1

   * - word with bad parity
     - outcome
     - counted in
   * - any of the eight hash words read by a descriptor
     - no job; sticky ``hash_parity_error``
     - ``PARITY_ERRORS``
   * - the bitmap half of a job's group
     - no copy in that slice for that job
     - slice ``BITMAP_PARITY_ERRORS``
   * - the rewrite entry of a copy
     - the copy is sent, with ``copy_last`` as usual and ``copy_error`` high, and the traffic manager drops it
     - slice ``REWRITE_PARITY_ERRORS``

A bad rewrite entry is found after earlier copies of the same job have left, so dropping the copy in the slice would lose ``copy_last``. The copy is sent and marked instead.

Resets
------

``core_rst_n`` and ``fab_rst_n`` are asynchronous and active low. The hub synchronises ``fab_rst_n`` on ``fab_clk``, and ``core_rst_n`` on ``core_clk`` and again on ``fab_clk``. Outside these three synchronisers every flip-flop has a synchronous reset or none, because ASAP7 scan flip-flops have no asynchronous reset.

The synchronised core reset passes two more registers, which resynchronise its assertion, and then a register pipeline of equal depth to every partition and to the top's own logic. Every core register thus leaves reset on the same edge. A gate register fed from the second stage onward drives ``desc_ready`` and every copy valid low after the third ``core_clk`` edge that follows the fall of ``core_rst_n``. The gate closes before the reset reaches any partition and opens one edge after the last stage has released. The ports therefore switch on ``core_clk`` only, and the neighbours never see them change inside their setup window. A core reset pulse that sets both synchronisers of ``core_rst_n`` has the full effect, and the integration notes give the shortest such pulse.

After a core reset the hardware clears every table word in 256 cycles, all banks at once, so no lookup reads an unwritten word. ``desc_ready`` stays low and table accesses wait until the clear has ended. A core reset therefore empties every table, and software loads them again. The fabric side sees a core reset through its own synchroniser of ``core_rst_n``, which sets at once, so it sees even the shortest pulse. Its transfer control reads that synchroniser through two more registers, which resynchronise the assertion, and treats the core side as down until two cycles after it has released. From then on it follows ``core_up``, which the core side holds low from the fourth edge of its reset until the 16th edge after its port gate has opened. A transfer that needs the core side is refused whenever the control sees the core side down, and raises its request only at its second look. The first look reads samples taken before the address phase, which miss a core reset that fell while ``fab_clk`` was stopped. An AHB transfer that needs the core side while it is down, or that a core reset cuts, ends with ERROR. The core side starts a request only while its own ``core_up`` is high. A request that the fabric side raises in the first cycles of a reset, before it has seen it, is therefore either not started or started before ``core_up`` fell and then removed by the reset, and the fabric side has dropped it long before ``core_up`` rises again. After its reset the core side also takes a request only once it has seen the synchronised request low, so a request raised before the reset is never served after it. A transfer whose acknowledge crossed before the fabric side saw the reset may still end with OKAY, with the result of an access completed as the reset began. The clear then removes any word that such a write stored. ``HUB_STATUS`` reads the fabric side's synchroniser itself, so a read in the first cycle after even the shortest reset that sets it returns ``core_up`` as 0. The core-busy flag is high from the cycle in which the core side takes a request until its acknowledge falls, so acknowledge and busy are never both low while a request is in progress.

A fabric reset leaves the core side, its tables and its traffic untouched. After its reset the fabric side raises no request until the synchronised acknowledge and the synchronised core-busy flag are both low, so a late acknowledge of a transfer cut by the reset is never taken for a new one. An AHB slave cannot refuse an address phase, and the master may start a transfer in the first cycle after ``fab_rst_n`` rises, while the synchronised reset is still asserted. The address capture register and its pending flag therefore keep sampling in those cycles, and a captured transfer holds ``ahb_hreadyout`` low until the reset has ended and the transfer is served. While ``fab_rst_n`` is low the bus master is idle, as AHB requires, so nothing is captured then and ``ahb_hreadyout`` is high. The fabric side keeps its request registers apart from the capture register and loads them only when it raises a request, and the core side copies them on the edge at which it sees the request, so a transfer captured after a fabric reset never changes the fields of one that the core side is still serving.

Memories
--------

All memories are single-port ASAP7 macros, each behind its own wrapper. The macro model drives unknown read data after a cycle without ``ce_in``, so read data is registered in the cycle after the read and never held in the macro. The kit's model also ORs each write into the old word, so our own four-state simulation uses a model whose write replaces the word.

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - size (um)
     - word
   * - hash bank, one per way
     - ``fakeram_256x64``
     - 8 in ``mre_lookup``
     - 16.72 x 42.0
     - valid, key, group index, parity
   * - bitmap banks, two groups a word
     - ``fakeram7_256x34``
     - 2 per slice
     - 8.93 x 42.0
     - 2 x (16 port bits and parity)
   * - rewrite table, {port, ECT ID}
     - ``fakeram7_256x32``
     - 1 per slice
     - 8.36 x 42.0
     - B-VID, PCP, DEI, tagging, parity

Group G lives in bitmap bank G[9], word G[8:1], half G[0]. The macros have a typical timing view only, so timing derates them by 10%. Their pins lie on M4 along one long edge and need 50 ps of hold at every corner.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - reaches
   * - ``core_clk``
     - 840 ps (1.19 GHz)
     - everything but the AHB side of the hub
   * - ``fab_clk``
     - 2.5 ns (400 MHz), asynchronous
     - the AHB side of the hub

The period is 32 ports of 25 Gb/s over a 672-bit minimum frame (84 bytes with preamble and gap): 672 / (32 x 25 Gb/s) = 840 ps. The modes are ``func`` and ``shift``. In shift both clocks run at 100 MHz with ``scan_en`` high. Scan is full, chains never mix clock domains, the reset synchronisers stay off the chains, and every clock gate takes ``scan_en`` on its test input.

Timing is signed off at SS (0.63 V, 100 C) with 5% OCV for setup and hold, and hold is also checked at FF. Uncertainty is 25 ps for setup on ``core_clk`` and 75 ps on ``fab_clk``, and 10 ps for hold.

Clock distribution
------------------

``core_clk`` enters at the middle of the north edge. A scripted H-tree on M6 and M7 drives six taps: one at the clock pin of each partition and one for the top's own logic. The specification's tap skew limit is 20 ps at SS, and we design for 10 ps. Tap skew is judged on nominal SS arrivals. Each branch is about 210 ps long and the branches share only the root, so 5% OCV on both sides alone would add 0.05 x 420 = 21 ps to any nominal skew. The derated figures are printed beside the nominal ones, and the port-register spread and insertion delay are judged derated. The lookup and top taps lie near the root, so their branches are padded to the length of the slice branches.

Because the taps are equal, each level absorbs its own depth. Every level builds its tree to the same latency at its port registers, 300 ps at SS within 10 ps. The lookup reaches it with its deeper tree, and each slice with delay cells at its clock root.

The slices' clock pins stand 13.6 um west of their middles and all slices are unrotated, so the west pair's branch is 27 um longer than the east pair's, and its taps came 14 ps later at the tree stage. The partitions' taps are therefore balanced among themselves by the threshold voltage of the H-tree's buffers, at the tree stage on estimated wires and again on the routed, extracted wires.

The top's own tree runs from its tap to copy buffers up to about 230 um away and is mostly wire, so its delay falls less from SS to FF than the partitions' gate-dominated trees: its FF latency is about 0.61 of its SS latency, against 0.53 in the partitions, and it reaches about 305 ps at SS however it is built (design review DR-34). With its tap level with the others, the top's port registers came about 25 ps after the partitions' at SS and 40 ps after them at FF. One tree cannot meet both corners, so the top's branch is tuned so that its port registers miss the partitions' by the same amount at SS and at FF, early at SS and late at FF, but its tap comes at most 15 ps ahead of the latest partition tap, which keeps the tap skew under the 20 ps limit. At that bound the top's port registers still come late at both corners, and the hold buffers on the paths from the partitions into the top pay for it.

The skew and insertion limits are judged on derated arrivals at SS, and 5% OCV widens a nominal figure on both sides. The nominal budgets are therefore:

.. list-table::
   :header-rows: 1

   * - figure
     - nominal budget
     - derated
     - the specification's limit
   * - H-tree root to tap
     - 210 ps
     -
     -
   * - tap to any flop or macro clock pin
     - 355 ps
     -
     -
   * - insertion delay, root to any clock pin
     - 565 ps
     - 595 ps (565 x 1.05)
     - 595 ps
   * - spread of port registers across the hierarchy
     - 45 ps
     - about 100 ps (45 plus 5% of the two latencies, about 1,100 ps together)
     - 100 ps

Two levels share only the clock root, so about 500 ps of each port register's latency lies outside the common path, and 5% OCV then costs about 50 ps of hold on every inter-level path. Aligning the levels cannot pay for it, because every pair of levels has paths both ways. We budget two to three hold buffers a bit on the roughly 1,480 inter-level bits (about 3,700 cells), placed beside the receiving registers. The lookup has 236 such bits and each slice 310 since its copy port was narrowed (359 before). Against the measured 9,300 um2 of cells that is 3 to 6% of cell area, which leaves less for the SRAM inputs and scan paths than the planned 2 to 3% did. These paths have ample setup slack.

Each SRAM is clocked ahead of the registers that drive it, by at least 40 ps at FF (about 70 ps at SS), which covers its 50 ps hold at the binding corner. The address and write-data registers sit beside the macro, so the input setup absorbs the advance.

``fab_clk`` also enters at the north middle and reaches only the AHB side of the hub through a small local tree.

Floorplan
---------

The strip lies between the ingress pipeline (north) and the traffic manager (south), about 5:1. Its outline is set at RTL freeze from the first synthesis, at 54% utilization in the slice and 52% in the lookup. Until then we plan with an average of 0.125 um2 a cell.

.. list-table::
   :header-rows: 1

   * - block
     - planned area
     - planned outline
   * - ``mre_slice``
     - 2,500 um2 cells, 1,101 um2 macros, 6,670 um2 core
     - 76 x 88 um
   * - ``mre_lookup``
     - 2,500 um2 cells, 5,618 um2 macros, 15,610 um2 core
     - 178 x 88 um
   * - top logic
     - 1,630 um2 cells in two bands
     - 497 x 5 um each
   * - strip
     -
     - about 497 x 98 um, 5.1:1

The slice core follows from (2,500 + 1,101) / 0.54 = 6,670 um2, and the lookup core from (2,500 + 5,618) / 0.52 = 15,610 um2. At a common height of 88 um the widths are 76 and 178 um. Four slices, the lookup and four channels of 4 um give 4 x 76 + 178 + 16 = 498 um, about 497 um with the rounded widths.

The first synthesis replaced the planned areas. Flip-flops are counted at the size of their scan twins.

.. list-table::
   :header-rows: 1

   * - block
     - cells
     - cell area (um2)
     - macro area (um2)
     - outline (um)
   * - ``mre_slice``
     - 8,627
     - 1,454
     - 1,101
     - 68.3 x 74.0 at 54%
   * - ``mre_lookup``
     - 7,969
     - 1,222
     - 5,618
     - 185.3 x 74.0 at 52%
   * - top logic
     - 13,580
     - 2,270
     -
     - north band 6.7, south band 14.0 um tall
   * - strip
     -
     -
     -
     - 477.4 x 96.9, 4.9:1

The partitions came out far smaller than planned, so at 88 um they would make a strip of only 3.5:1. All partitions are therefore 74 um tall. For a partition height H the width is the core area over H, and the strip is 4 slice widths, the lookup, four channels and the bands' height. H = 74 um gives about 5:1. The lookup's eight banks in four facing pairs need 165.8 um, which still fits its 183.2 um core width. The south band first followed from the copy buffers' area at 60% utilization under each 68.3 um slice (460 / (0.6 x 68.3) = 11.2 um) plus a 1.08 um halo, raised until the partition row starts on a row boundary that is also on the 0.048 um grid, which gave 14.0 um. Under the lookup that band held only the reset pipeline, a plain top area 185 x 14 um, wider than the specification's 12 um. Held to 40 rows and the halo, 11.88 um, the band put the copy buffers at 65% of their columns, and global routing overflowed on over 14,000 edges as their nets spilled onto M6 over the partitions. The band under the slices therefore keeps its 14.04 um, and the lookup stands 2.16 um lower than the slices, so that the band under it is 11.88 um. The die grows back to the 468.7 x 96.9 um of the freeze, 45,432 um2, within the die-area goal of at most 45,440 um2; above the lookup the north band gains a strip 2.16 um tall that holds no logic. The north band holds at least 20 rows for the H-tree buffers and one pair of M6 straps, with the same grid rule, which gives 6.7 um.

- The plan's average of 0.125 um2 a cell is too small for the top's own logic, which is mostly scan flip-flops (0.36 um2 each) in the copy buffers, stations and hub. The bands are therefore sized from the measured cell area of the first synthesis, and the strip grows taller than 98 um.
- West to east the strip holds ``u_slice0``, ``u_slice1``, ``u_lookup``, ``u_slice2`` and ``u_slice3``, all unrotated. The channels between partitions are 4 um wide and hold no logic. The specification allows plain top channels of at most 12 um.
- The north band holds the hub (AHB slave, crossing, registers, table sequencer, reset synchronisers), the centre station above the lookup and a station above each pair of slices. The south band holds the four copy-bus retiming buffers, each under its slice and above its copy port.
- Partition pins lie on the north edge (jobs, credits, read-back, clock, reset, scan) and on the south edge (copy bus). The lookup has all its pins on the north edge. The top's ``desc_``, ``ahb_``, clock, reset and ``scan_`` ports lie at the middle of the north edge, and each ``copy<N>_`` bus on the south edge under its slice.
- The lookup's eight banks stand in one row along its south edge as four facing pairs (FN and N). Each pair shares an 8 um channel with the pins, address registers and compare logic of its two ways. Hashing and way select lie above the banks. A slice keeps its bitmap banks near the job pins and its rewrite bank near the copy pins, with pin edges facing the logic. In the slice's 66.2 x 71.9 um core, the bitmap banks stand as a facing pair with an 8 um channel in the north-east corner (x 40.3 to 66.2 um, y 25.6 to 67.6 um, the west bank FN and the east bank N), 16 rows below the north edge so that the job nets can pass over their north ends. The rewrite bank stands at the west end (x 0 to 8.4 um, y 0 to 42 um, FN, pins facing east). The fakeram blocks M1 to M4 and a partition has only M5 above it, so a bank in the middle of the south half would cut every horizontal track there and split the copy logic.
- Partitions route signals on M2 to M5. The top routes up to M7 and crosses the partitions on M6 and M7 with the H-tree and the job broadcast.

RTL freeze
----------

The RTL is frozen at commit ade2d4d. From there an RTL change needs a reason from a report, a review or a failing test. The outline follows from the synthesis of the frozen RTL, with flip-flops counted at the size of their scan twins.

.. list-table::
   :header-rows: 1

   * - block
     - cells
     - cell area (um2)
     - macro area (um2)
     - utilization
     - core (um)
   * - ``mre_slice``
     - 6,523
     - 1,340.5
     - 1,101.2
     - 54%
     - 63.1 x 71.8
   * - ``mre_lookup``
     - 7,895
     - 1,342.2
     - 5,617.9
     - 52%
     - 186.6 x 71.8

With 74 um tall partitions, four 4 um channels and the bands, the strip is 468.7 x 96.9 um, 4.84:1.

The slice's copy port was narrowed from 176 to 108 header bits after the freeze (see Flow control). The outline was kept, and the figures above are those of the frozen RTL.

Power
-----

Partitions have M1 and M2 rails and M5 straps, and their supply pins are on M5. The top carries power on M8 and M9 and reaches the partitions through M6 and M7 straps that stay over the partitions. We assume micro-bumps on a 40 um grid with VDD and VSS in a checkerboard, so every bump row carries both rails, and we model each bump as its pad area on the M9 straps under it. The pads are 16 um square. The static drop limit of 3% is shared as 2.5% for the top and 0.5% for each partition, because the drops of the levels add. IR analysis counts 3 mW for each SRAM macro on top of its Liberty power. That figure is an estimate from abstract models.

The grid is sized from the levels' own power runs: a slice takes 20.0 mW (28.6 mA a rail at 0.7 V), the lookup 52.1 mW (74.4 mA) and the top's own cells about 3.3 mW, so each rail carries about 193 mA. The 468.7 x 96.9 um strip holds three bump rows of twelve bumps, and each rail's eighteen bumps take about 11 mA each (at 94.8 um, before the lookup was lowered, two rows and 16 mA a bump). The top's 2.5% is 17.5 mV.

- M9 and M8 carry no signal, so each is a mesh of 2 um straps, 1 um apart, VDD and VSS alternating at a 6 um pitch, two thirds of the layer. At 0.4 ohm a square a rail's mesh is about 1.2 ohm a square, and spreading 16 mA from a pad to the 40 um cell around it costs about 4 mV.
- The drop analysis feeds a hardened partition at the middle of each supply pin, and a partition's M5 strap is 0.12 um wide, 3.9 ohm a um. Each partition therefore gets M6 pairs of 0.544 um straps every 18 um of its height, and one pair lies on the feed row with the gap between its two straps on that row, so both nets reach it through about 0.04 um of M5. The M8 mesh leaves its own gap on the same row, so a short M7 stack joins the two.
- M7 straps of 0.544 um at a 5.4 um pitch cross the partitions and join the M6 pairs to M8. The H-tree and the job broadcast run in the north band, where the top has only one narrow M6 pair for the band's own cells, and the south band has one more. M7 elsewhere keeps a 21.6 um pitch.

The grid is judged on the placed database with the same resistances and partition powers as sign-off (run records in runs/, top power grid). The old grid, sparse M6 to M9 straps fed over whole M9 straps, dropped 10.1% on VDD, 44 mV of it in the partitions' M5 between the M6 straps and the feed row.

Timing budgets
--------------

- Top ports: descriptor input delay 300 ps (and the same on ``desc_ready``), copy bus 380 ps both ways, because the traffic manager sits farther away, and AHB 1.0 ns, all against the mean clock arrival at the registers. Scan ports in shift mode have 3.0 ns.
- Inter-partition paths run register, top wire, station register, top wire, register. The longest hop, from the centre station to a west or east station, is about 170 um on M6.
- Partition port budgets are derived from placed top-level timing and written into each partition's own configuration.
- Hold on the short paths between neighbours needs the buffers budgeted under Clock distribution. Together with the SRAM inputs and the scan paths they must stay under 10% of cell area.
- SLVT cells are at most 32% of all cells.
- No top buffer drives more than 100 um of wire. At SS a BUFx4f drives about 3.6 ps a fF (1.6 kohm), and M4, the worst of M4 to M7, has 20.3 ohm and 0.19 fF a um. At 100 um the driver adds about 85 ps of slew with a 5 fF load and the wire about 42 ps, about 130 ps in all. At twice the estimated capacitance, as extraction of a crowded band gave, it is about 240 ps, still under the 320 ps limit. 200 um would reach the limit without any coupling.
- ``scan_en`` reaches every top flop and every partition. It has a tree of its own: a BUFx4f for every 32 neighbouring flops of a fence, a BUFx8 a fence over those, and the trunk from the port's buffer to the fences and the partitions' pins, repeated under the 100 um rule.

Verification
------------

The reference model and the testbench are written from this specification and the interface note, the testbench by another engineer than the RTL. One testbench, ``mre_tb``, serves every level, and each partition is tested where it stands in ``mre_top``. The workload run sends descriptors whose groups cover all 64 ports, with every copy bus ready, and prints the steady-state cycles per descriptor (target 16) and the first-copy latency from an idle start (limit 15). Further runs cover random traffic, long and random back-pressure on each copy bus alone, table loading and read-back at idle and at full rate, slice table accesses while that slice is stalled, sparse traffic from idle, parity errors, table updates during traffic with group index reuse, sustained single-member traffic with slice accesses, and each reset alone in mid-traffic (also during an AHB transfer), with an access in the first cycle after it ends. The design review table lists the run that covers each finding.

Our own scripts cover the H-tree tap skew, port-register skew and insertion delay from flat timing, flat timing at SS and FF in both modes, hold-buffer area, SLVT share, utilization and channel widths, the IR sum over the levels, a scan shift simulation through every chain, and a four-state reset simulation.
