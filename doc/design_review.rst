Matelica-MRE design review
==========================

The plan was reviewed before design work by reviewers who had no part in it and were given only the requirements and the plan. They worked concrete cases through it and reported only faults they could show. A second reading of the plan against the requirements found five more cases (DR-12 to DR-16). The plan changed to fix them, so it was reviewed again under the same rules, by a reviewer given only the requirements and the changed plan, who found thirteen more (DR-17 to DR-29). The floorplan changed once the partitions had been placed and routed, and a further review of the changed plan found seven more (DR-30 to DR-36). Narrowing the slice's copy port after RTL freeze changed a partition interface, and a reviewer given only the requirements, the plan and the change found four more (DR-37 to DR-40). It also compared the old and the new copy path in simulation, cycle by cycle, over 101,721 copies under four back-pressure patterns, with no difference at the top's copy ports. Five findings came from the project's own checks and probes after release 1.1 (DR-41 to DR-45). A probe at the top's ports after release 1.2.1 found DR-46 in the hub's core-reset crossing. Its fix changed the plan's reset scheme, and a reviewer given only the requirements, the plan and the change found six more (DR-47 to DR-52), of which DR-47 needed a second change to the hub. Rows whose fix is not yet built say so. Each finding up to DR-40 has been fixed in the specification, DR-41 to DR-45 in the constraints and the flow (DR-44 and DR-45 in release 1.2.1), DR-46 to DR-52 in the RTL and the documents, and each names the test or run that covers it. Bench runs are named by their plusargs.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - The slice registers ``copy_ready``. A one-entry retiming stage in the top then drops a copy, and the rewrite read already issued, when ready falls, or halves throughput if the slice sends only when room is certain.
     - serious
     - Retiming buffer of at least four entries a bus whose registered ready means room for every copy in flight. Skid register in the slice for the rewrite read already issued.
     - ``test=backpressure`` (no loss, duplication or reorder on each bus stalled alone), ``test=workload`` (16 cycles a descriptor), overflow assertion in the buffer
   * - DR-2
     - ``desc_ready`` falls only when the job buffer is short. At idle after reset, and at full rate with single-copy groups, a table access then never gets a slot and ``ahb_hreadyout`` stays low.
     - serious
     - The lookup withdraws ``desc_ready`` for one cycle to make the slot.
     - ``test=tables`` (write and read at idle after reset and under full-rate single-copy traffic, each within 64 fabric cycles)
   * - DR-3
     - A slice access in the job stream overflows a full job buffer, takes a queue entry beyond the credits and returns a credit never taken, or waits so long for a credit that status reads hang.
     - serious
     - Slice accesses bypass the job buffer and the queue, take no credit, and wait in a one-entry register in the slice. One access is outstanding in the engine.
     - ``test=slice_stall`` (write and read-back to a stalled slice with a full queue, status read during the stall), assertion on the slice's access register
   * - DR-4
     - From idle every job bypasses the empty queue, so no credit returns, and after 12 sparse descriptors the lookup stops for good.
     - serious
     - A credit returns when the job leaves the job input stage, through the queue or the bypass.
     - ``test=sparse`` (well over 12 single descriptors from idle, then a burst at full rate), credit range assertions in the lookup
   * - DR-5
     - A fabric reset in the middle of a slow slice read leaves the core side busy. Its late acknowledge is taken for the next transfer, which is lost or returns old data.
     - serious
     - After its reset the fabric side raises no request until the synchronised acknowledge and core-busy flags are both low.
     - ``test=fab_reset`` (``fab_rst_n`` pulse during a slice read-back, then a write and a read in the first fabric cycle after release)
   * - DR-6
     - Tables start unknown in four-state simulation or random in gate simulation, so the first lookups see bad parity and the counters differ from the model. The kit model ORs writes, so a clear cannot remove an unknown.
     - moderate
     - The hardware clears every table word after a core reset (256 cycles) with ``desc_ready`` low and accesses waiting. Our four-state run uses a model whose write replaces the word.
     - ``test=clear``, gate simulation from random and all-ones starts, four-state reset simulation
   * - DR-7
     - The pipelined reset reaches the lookup 3 to 5 cycles after ``core_rst_n`` falls, so ``desc_ready`` and the copy valids stay high in reset.
     - moderate
     - The top gates ``desc_ready`` and every copy valid in reset. The gate is now a ``core_clk`` register (DR-15).
     - ``test=core_reset`` (no transfer from the fourth edge after the fall)
   * - DR-8
     - Levels share only the clock root, so 5% OCV on about 500 ps of unshared latency leaves about -54 ps of inter-level hold at SS with a 70 ps spread. An offset cannot help because paths run both ways.
     - serious
     - Taps designed to 10 ps and the port registers of every level to 300 ps within 10 ps. Two to three hold buffers a bit budgeted on about 1,700 inter-level bits.
     - flat timing at SS and FF in both modes after routing, hold-buffer area script
   * - DR-9
     - A 40 ps SRAM clock advance built from buffer stages shrinks to about 23 ps at FF, below the macro's 50 ps hold on all 1,112 inputs.
     - moderate
     - The advance is sized at FF, at least 40 ps there (about 70 ps at SS).
     - hold at FF on SRAM inputs in level and flat timing, hold-buffer area script
   * - DR-10
     - Skew and insertion are read from derated flat timing, where a 70 ps nominal spread reads about 120 ps and 230 + 365 ps reads 625 ps.
     - moderate
     - Limits judged on derated arrivals, with nominal budgets of 565 ps insertion and 45 ps port-register spread.
     - own skew and insertion script on flat timing at SS, printing nominal and derated figures
   * - DR-11
     - Bumps with VDD and VSS in alternate rows leave one rail a single row in a 98 um strip, and scaling the kit's figures gives about 3.5% drop against a 2% top share.
     - moderate
     - Checkerboard bumps on a 40 um grid modelled as pad areas. The 3% limit is shared as 2.5% for the top and 0.5% for each partition.
     - signoff ir at each level, own script that adds the levels' drops
   * - DR-12
     - Descriptors every cycle for groups with at most one port in each slice keep the job bus busy every cycle. A slice access may use the bus only in a cycle without a job, so it waits as long as the traffic lasts and the AHB bus hangs. A fabric reset does not help, because core-busy stays high.
     - serious
     - A pending slice access has priority on the job bus. The lookup holds its job buffer output for one cycle, and ``desc_ready`` absorbs the lost cycle.
     - ``test=starve`` (slice writes and reads under one single-member descriptor a cycle, each within 64 fabric cycles)
   * - DR-13
     - A group index is reused while jobs of the old group wait behind a stalled copy bus. Slice accesses bypass the queues, so those jobs read the new group's bitmap and their packets leave on the new group's ports. No status shows when the old jobs have drained.
     - serious
     - Drain marker started by a write to ``DRAIN``. It passes the job buffer and every slice queue, and ``drain_done`` is set once every earlier job has read its tables. Software must drain before reusing an index.
     - ``test=update`` (index reuse behind a stalled bus, ``drain_done`` low while the stall lasts, no copy of the old group on the new ports)
   * - DR-14
     - The master starts a transfer in the first cycle after ``fab_rst_n`` rises while another slave drives HREADY high. The synchronised reset still holds the AHB registers, so the address phase is lost and the write gets OKAY, or a read returns false data. A bench that ties HREADY to HREADYOUT does not show it.
     - serious
     - The address capture register and its pending flag keep sampling while the synchronised reset is still asserted. A captured transfer holds ``ahb_hreadyout`` low until the reset ends and is then served.
     - ``test=fab_reset`` (address phases in the first cycles after release, HREADY driven by the bench's bus model)
   * - DR-15
     - The reset gates on the ports switch asynchronously. A reset shorter than a cycle reopens them before the pipelined reset reaches the lookup, so descriptors are taken and then erased. Any reset can change ``desc_ready`` and the copy valids inside the neighbours' setup window.
     - serious
     - The assertion of the synchronised reset is resynchronised by two registers, and a ``core_clk`` gate register drives the port gates. It closes before the reset reaches any partition and opens one edge after the last stage releases.
     - ``test=core_reset`` (reset in mid-traffic and a pulse shorter than one cycle; no transfer from the fourth edge after the fall until the reset has ended everywhere)
   * - DR-16
     - The plan defined parity errors only for hash entries. A bad rewrite entry is found after earlier copies of the job have left, so dropping the copy loses ``copy_last``, and sending it as is sends a wrong header.
     - moderate
     - A bad bitmap half gives no copies in that slice. A bad rewrite entry still gives its copy and ``copy_last``, with ``copy_error`` high so the traffic manager drops it. Both are counted.
     - ``test=parity``
   * - DR-17
     - With a four-entry retiming buffer and a registered ready, the copies still in flight when ready falls exceed the free entries unless ready stays low in steady flow, and a full fan-out descriptor then takes 20 to 24 cycles instead of 16.
     - serious
     - Five-entry buffer (head and four-entry FIFO), ready kept high while at most one copy is held. The slice sends at most two copies after sampling ready low, which the interface now states and an assertion in the slice checks.
     - ``test=workload`` (16 cycles a descriptor), ``test=backpressure``, overflow assertion in the buffer
   * - DR-18
     - Rotating a 48-bit key by 7W bits before an XOR of its six bytes only rotates the same 8-bit fold, so keys that collide in one way collide in all eight. Nine keys with one nickname and I-SIDs 0x000000, 0x000101 up to 0x000808 cannot all be placed while 2,039 entries are free.
     - serious
     - Each way divides the key by its own degree-8 irreducible polynomial over GF(2). In the model 1,024 random keys were placed with first-free placement in every trial.
     - hash coverage per way in the bench, model placement trials
   * - DR-19
     - ``DRAIN`` written while a stalled bus has filled the job buffer. The marker either is lost, overwrites a job, or makes the write wait for the stall, far past the 64-cycle bound.
     - serious
     - The write ends at once and leaves the marker pending in the lookup. It enters at the first slot with room in the job buffer.
     - ``test=update`` (``DRAIN`` with the job buffer full)
   * - DR-20
     - A marker reads no bitmap, so a slice that returns credits at the bitmap read keeps the marker's credit. After twelve drains every counter is zero and traffic stops.
     - serious
     - A marker returns its credit when it leaves the job input stage, like a job.
     - ``test=update`` (more than 16 drains, then full-rate traffic), credit assertions in the lookup
   * - DR-21
     - A second ``DRAIN`` while the first marker waits behind a stalled bus. If the write only clears four per-slice flags, the first marker's late report sets one, and ``drain_done`` rises while that slice still holds jobs ahead of the second marker.
     - moderate
     - The lookup counts markers sent and reported per slice, and ``drain_done`` needs every marker sent to be reported.
     - ``test=update`` (overlapping drains)
   * - DR-22
     - Four to six entries of 232 bits under each slice fill a 76 x 5 um band with scan flip-flops alone, and the top's flip-flops exceed the area planned for all its cells.
     - moderate
     - Bands sized from the measured cell area of the first synthesis. The buffer keeps only the 108 header bits that vary and rebuilds the rest at the port, and holds five entries instead of six.
     - top placement run (utilization of the bands)
   * - DR-23
     - Branches of about 210 ps that share only the root give 21 ps of derated tap skew from 5% OCV alone, above the 20 ps limit with no nominal skew at all.
     - moderate
     - Tap skew is judged on nominal SS arrivals, with the derated figure printed beside it. Port-register spread and insertion stay derated.
     - own tap skew script (not yet built)
   * - DR-24
     - After a short core reset the fabric side still holds a request for about ten core cycles, and the core side could take it as new. After a fabric reset a captured transfer could change fields of one the core side still serves. A busy flag that falls with the acknowledge could show both low for a cycle.
     - moderate
     - The core side takes a request only after seeing it low once after its reset. Request registers are separate from the capture register and the core side copies them when it takes the request. Busy stays high until the acknowledge has fallen.
     - ``test=core_reset``, ``test=fab_reset`` (reset sweep over many offsets)
   * - DR-25
     - An acknowledge that crossed just before ``core_rst_n`` fell completes its transfer with OKAY before ``core_up`` falls, against a rule that every transfer in progress at the reset ends with ERROR.
     - minor
     - The interface allows OKAY for a transfer whose acknowledge had left the core side before the reset.
     - ``test=core_reset``
   * - DR-26
     - The interface said the port gates were low from the third edge after the reset falls, the specification after it, so two readings differ by one transfer.
     - minor
     - Both now say that no transfer takes place at the fourth edge or later.
     - ``test=core_reset``
   * - DR-27
     - The plan did not say how the capture logic tells ``fab_rst_n`` low from the cycles after its release, which decides whether ``ahb_hreadyout`` is high in reset.
     - minor
     - The bus master is idle while ``fab_rst_n`` is low, as AHB requires, so the capture register samples throughout and ``ahb_hreadyout`` is high unless a transfer was captured after the release.
     - ``test=fab_reset``
   * - DR-28
     - The job buffer depth and the rule for ``desc_ready`` were not given, and read literally the rule leaves out the descriptor taken at the edge where ready falls.
     - minor
     - Five entries, with ``desc_ready`` falling while the descriptors reserved in the pipeline and the one taken at that edge would fill them. An assertion checks the reservation.
     - assertion in the lookup, ``test=starve``, ``test=workload``
   * - DR-29
     - Several details were open: whether ``COPIES`` counts error copies, which of set and clear wins on ``hash_parity_error``, where the staging register lives, whether unnamed bits are stored, whether reads return parity, and whether the clear obeys ``parity_invert``.
     - minor
     - Each is settled in the interface note.
     - ``test=tables``, ``test=parity``
   * - DR-30
     - The south band's height of 14.0 um does not follow from its stated derivation, which gives 11.2 um of logic and 11.34 to 12.96 um once rounded, and the north band's 6.7 um is on neither the row nor the 0.048 um grid.
     - minor
     - The specification now states the rule the floorplan script applies: logic area at 60% over the slice width, whole rows, and a partition row that starts on both grids.
     - top floorplan run (``outline.txt`` of ``2026-12-21-top-3``)
   * - DR-31
     - The south band under ``u_lookup`` holds no logic, so the top has a 185 x 14 um area with nothing in it between the lookup and the south edge, wider than the 12 um allowed for a plain channel if it counts as one.
     - moderate
     - The lookup stands 2.16 um lower than the slices, so the band under it is 11.88 um, halo included, while the band under the slices keeps 14.04 um for the copy buffers' wiring (held to 11.88 um under every partition, the buffers' columns overflowed in global routing).
     - own design-targets check, which now measures every plain top area and fails on the old 14.04 um band (``make check-design-targets-bad``)
   * - DR-32
     - The rewrite bank (42 um) cannot lie within the south half of a 71.9 um core, and the lowered bitmap pair reaches 10.4 um into the south half, so the text did not describe a checkable placement.
     - minor
     - The specification gives the macro positions in core coordinates and the rewrite bank's orientation.
     - floorplan check (``check-floorplan``), routed slice ``2026-12-22-slice-5``
   * - DR-33
     - The slice still drives all 176 header bits and registers them at its pins, while the copy buffer keeps 108. Sixty-eight output pins and registers per slice feed nothing at the top.
     - moderate
     - The slice's copy port carries only the 108 bits that the buffer keeps (``copy_fields``), a change after RTL freeze that was reviewed on its own (DR-37 to DR-40). Each slice loses 68 pins and 49 output registers.
     - every bench run, with coverage and mutants, on the narrowed port; routed slice and top of this change
   * - DR-34
     - The top's own tree reaches copy buffers up to about 330 um from its tap, farther than any H-tree branch, within the same 300 ps target, so the top's port registers may sit well after the partitions'.
     - moderate
     - Open, a listed miss after the attempts in the top closure record (sections Clock tree and Third pass). The top's tree is mostly wire and falls only to about 0.61 of its SS latency at FF, against 0.53 for the partitions', and no tree from one root came under about 300 ps at SS. In the third pass the registers get a root for each band, the gated branches go to LVT, and a late leaf's whole branch goes to LVT in the port-window trim: in ``2026-12-23-top-26`` the top's port registers lie from 414.8 to 471.2 ps at SS against 433.2 to 468.9 ps in the partitions, so the skew across the hierarchy is 84.3 ps nominal and 128.6 ps derated against 100 ps (134.3 and 183.6 ps in the release of commit c64bcf2), and the top's hold cells are 10.49% of its cell area (12.10% before).
     - top runs ``2026-12-22-top-14`` to ``2026-12-23-top-26``; own clock-targets and design-targets checks on ``2026-12-22-top-18``, ``2026-12-23-top-22`` and ``2026-12-23-top-26``
   * - DR-35
     - The hold-buffer share was derived against the planned 14,125 um2 of cells. Against the measured 9,300 um2 the same buffers are 3 to 6% of cell area.
     - minor
     - The specification restates the share against the measured area. The slice measures 5.7% inside the partition.
     - own design-targets check, routed slice ``2026-12-22-slice-5``
   * - DR-36
     - A B-SA write during traffic had no stated outcome: copies built between the low and the high word's writes carry a mix of old and new words.
     - minor
     - The interface note states it: a copy of a descriptor taken after the data phase of a write to ``BSA_LOW`` or ``BSA_HIGH`` carries the written half, and a copy of an earlier descriptor may carry the old B-SA, the new one or a mix of the two halves.
     - ``test=update`` (B-SA writes during traffic)
   * - DR-37
     - After the slice's copy port was narrowed, the port-budget script still grouped ``copy_header[*]`` for the slice, so every ``copy_fields`` pin fell in no group and the budgets could not be written.
     - moderate
     - The group names ``copy_fields[*]``.
     - port-budget script on the routed top, which stops on a pin in no group or in two
   * - DR-38
     - The specification still budgeted hold buffers on about 1,700 inter-level bits. Counted from the RTL the lookup has 236 and a slice now 310, about 1,480 in all.
     - minor
     - The specification restates the count and the cells it budgets (about 3,700).
     - own design-targets check (hold-buffer share) and flat hold timing at FF
   * - DR-39
     - The specification said the 68 dropped bits each took an output register. Nineteen of them were constants without a register, so a slice loses 49 registers.
     - minor
     - The specification states 68 pins and 49 registers.
     - slice synthesis report (flip-flops of the narrowed slice)
   * - DR-40
     - The specification credited the narrowed port with taking a third of the copy buffer's flip-flops out of the south band. The buffer is unchanged, and the earlier saving is 68 of 231 bits a copy, 29%.
     - minor
     - The specification keeps the saving with the buffer and gives it as 29%.
     - top synthesis report (copy buffer flip-flops unchanged)
   * - DR-41
     - Every shift SDC held ``scan_en`` at 1 by case analysis. The timer passes no clock through ``ICGx1_ASAP7_75t_R`` once its SE or ENA pin is a constant 1, so in the flat check and the port-budget session 14,426 of the 16,318 register and macro clock pins had no clock arrival in shift mode, and their paths were not timed. The flat check printed the count and passed.
     - moderate
     - The shift SDCs leave ``scan_en`` free, so the clock reaches every register through the gates and both inputs of each scan flop are timed at the shift period, with ``scan_en`` into the fabric flops bounded by one shift period. The flat check and the port-budget session fail on any clock pin without an arrival. Sign-off's own shift sessions already had an arrival at every clock pin (2,567 of 2,567 in the slice in ``2026-12-23-release-2``), and scan-chain hold was already timed in func mode, where the scan input's arcs stay live.
     - flat check and ``check-flat-bad`` (release 1.1's held ``scan_en`` fails both sessions); ``2026-12-23-shift-1`` (16,318 of 16,318 clock pins clocked on release 1.1's layout); flat check and sign-off of ``2026-12-23-candidate-2`` (every clock pin clocked at every level, mode and corner)
   * - DR-42
     - Two clean builds of one commit gave different tops: a build of 6532ece read +16.9 ps of setup at SS where ``2026-12-23-release-2`` read +26.9 ps, and the record check failed. Rebuilt stage by stage from one database, the top's placement came out three ways in four runs, and the slice's placement differed from the release build's, each at ``optimize_mirroring``. Every other stage repeated byte for byte.
     - moderate
     - ``optimize_mirroring`` runs in a fresh single-threaded session on the written database, and its orientations are applied in the stage. scripts/compare_builds.py names the first stage file that differs between two builds.
     - ``2026-12-23-repeat-1`` (stage pairs from release 1.1's databases); ``2026-12-23-repeat-2`` against ``2026-12-23-candidate-2`` (same stage files at every level, GDS included)
   * - DR-43
     - The top's sign-off times the core ports against the top register nearest the mean clock arrival of the top's own registers; the flat check reads the same SDC over the whole strip, where the mean also runs over the partitions' registers, which are clocked earlier. At FF the flat reference came 15.8 to 21.1 ps before the top's, so the top's hold repair, which saw only its own reference, left the flat check short: ``copy1_ready`` to ``u_copy_buffer1/read_pointer[0]`` held by +3.1 ps in the top's sign-off and missed by 2.4 ps flat in ``2026-12-23-candidate-3`` (-2.7 ps on ``copy0_ready`` in ``2026-12-23-candidate-2``).
     - moderate
     - The top's ECO times the whole strip in a flat session of each corner, as the flat check does, from the route-stage top and the partitions' netlists and parasitics, and takes how far the flat reference's early arrival lies before that of the top's reference. The ECO's and the threshold-voltage closing's hold repair move the min delay of every core input by that much, so hold is repaired against both references; sign-off and the flat check read the SDC unchanged.
     - ``2026-12-23-flatref-1`` (dceeda2's route-stage top: flat FF hold -15.0 ps before the ECO, +6.5 ps after the changed ECO and closing); flat check of the release 1.2 run
   * - DR-44
     - The partitions' timing views, which the top's flow and the top's sign-off read, were written in a session that had extracted the parasitics but not read them back: ``report_parasitic_annotation`` found all 9,067 of the slice's drivers unannotated. The slice's registers sat 114.5 ps after its clock port at FF in that session and 146.2 ps with the parasitics read (201.6 against 260.9 ps at SS), its clock-to-output arcs at FF were 36 to 90 ps short (47 ps on average over 203 outputs), and its input checks saw its clock equally early. The flat check, which reads every level's sign-off parasitics, was not affected.
     - serious
     - In release 1.2.1 (4f0a28c), not in release 1.2. The view's session writes the extracted parasitics and reads them back before ``write_timing_model``, and stops if any driver with loads is left unannotated. With the corrected views the top's ECO stopped in its last repair_design on a stale global route (RSZ-0074), so that repair now reads placement estimates.
     - ``2026-12-23-views-1`` (the slice's view session without and with the parasitics read); ``2026-12-23-candidate-5`` (the ECO's stop); ``2026-12-24-views-2`` (every level SIGNOFF PASS, top +23.8 ps at SS and +9.9 ps at FF, flat timing passing); release 1.2.1's run ``2026-12-24-release-4`` (every level SIGNOFF PASS, also under the release bars, with the same top figures)
   * - DR-45
     - Two clean builds of the release commit 731b706 gave the same files up to the top's ECO and different databases from its threshold-voltage closing: six swaps kept in one, five in the other. The closing sorted each path's cells as database handles, which orders them by their memory addresses, so the swaps were tried in an order that changed from run to run.
     - moderate
     - The closing sorts the cells by name (ed46ad0, in release 1.2.1).
     - ``2026-12-23-release-3`` against ``2026-12-23-repeat-3`` (scripts/compare_builds.py: first stage that differs 6_final.odb); ``2026-12-24-repeat-4`` (the close and final stages twice from one ECO database with the fix: the same databases, six swaps each); ``2026-12-24-release-4`` against ``2026-12-24-repeat-5`` (two clean builds of 67e7623: every stage file the same, GDS included; their closing kept no swap, so this pair shows the whole build repeating and repeat-4 the fixed order)
   * - DR-46
     - A core_rst_n pulse shorter than a core cycle, with a core-side write whose address phase is 1.9 to 3.8 ns after the fall: the fabric side still read the crossed ``core_up`` as 1 and raised the request, the core side (out of its own reset and armed) started it, and the lookup held it through the clear and applied it after edge 263, although the transfer had ended with ERROR. A refused ``DRAIN`` set ``drain_done``, and ``desc_ready`` rose at edge 265 or 266. After a pulse of up to about four core cycles, ``HUB_STATUS.core_up`` read 1 in the first fabric cycles after the rise.
     - serious
     - The core side starts a request only while its own ``core_up`` is high. ``core_rst_n`` also has a reset synchroniser on ``fab_clk``, which the transfer control reads through two more registers and ``HUB_STATUS`` reads directly (specification, section Resets).
     - ``test=core_reset`` (120 pulses against core-side writes, 40 against ``HUB_STATUS`` reads; fails on 02e67e4 with 48 refused writes stored and 39 stale reads)
   * - DR-47
     - ``fab_clk`` stopped with the bus idle, which the integration notes allow, and a core reset during the stop. A core-side write with its address phase at the first ``fab_clk`` edge after the restart was refused a cycle after its request had gone out, while the core side, up again, started it and stored the word. With the restart 15 ns after the rise the word was applied after the clear.
     - serious
     - A core-side transfer raises its request only at its second look at the control's view of the core side, and is refused at either look when that view is down, so the view includes a sample taken at or after the address phase (ae2a492). Core-side transfers take one ``fab_clk`` cycle more.
     - ``test=core_reset`` (49 stops of ``fab_clk`` over a core reset, with writes and reads at the first six edges after each restart)
   * - DR-48
     - With two synchronisers on ``core_rst_n``, a pulse near the set pins' minimum pulse width can set one and not the other. With only the fabric side set, writes in the first fabric cycle end with ERROR while the core side completes them. With only the core side set, ``HUB_STATUS`` reads the stale 1 again. The documents still said that a pulse of any width that resets "the synchroniser" has the full effect.
     - minor
     - The integration notes give the shortest pulse (150 ps at the pin, against the set pins' minimum pulse width at SS) and the specification and interface note refer to it.
     - none in the bench, which has no delays; scripts/reset_pin_slew.tcl on run ``2026-12-24-hub-2`` (slew 72.7 to 92.2 ps at the set pins, at most 93 ps of minimum pulse width)
   * - DR-49
     - The two settle cycles cover the fall of ``core_up`` and its crossing only while ``core_clk`` is at least about 800 MHz. With ``core_clk`` at 3 ns and a 0.1 ns pulse, ``HUB_STATUS`` read 1 while the core side was in reset. The write path stayed safe through the core side's own ``core_up`` gate.
     - minor
     - The integration notes require ``core_clk`` to run at no less than 800 MHz from the fall of ``core_rst_n`` until ``core_up`` is set again.
     - none: the bench runs ``core_clk`` at its rated 1.19 GHz only
   * - DR-50
     - The integration notes said each reset is synchronised once in the hub, against the specification's two synchronisers on ``core_rst_n``.
     - minor
     - The integration notes name the three synchronisers.
     - documents only
   * - DR-51
     - The interface note's list of ERROR cases said a transfer that a core reset cuts ends with ERROR, while its Resets table allows OKAY up to the third ``fab_clk`` edge after the fall and refuses transfers until after ``core_up`` is set again.
     - minor
     - The list refers to the Resets table.
     - documents only; the table's edges are checked by ``test=core_reset``
   * - DR-52
     - The interface note put the setting of ``core_up`` at edge 24, "16 cycles after it leaves reset" at edge 7, which is 17.
     - minor
     - The count runs from edge 8, the first edge after the core side leaves reset, in the interface note and the specification.
     - ``test=core_reset`` (a ``HUB_STATUS`` read before edge 23 after the rise must read 0)

Checked and found sound
-----------------------

The reviewers found these parts of the plan sound: the first-copy latency of 12 cycles, the 9-cycle credit loop against 12 queue entries, the full fan-out walk at 16 cycles with one bitmap fetched ahead, the table index widths, the macro outlines and areas, the partition and strip outlines at 54% and 52%, the lookup's macro row within its width, the edge pin counts, the SRAM and hash stage timing, and the port budgets.

The review of the changed plan also found these sound: the first-copy latency with a slice access and a pause added (14 cycles), the credit loop against the queue, one descriptor a cycle for single-member groups, the 64-cycle bound for every transfer but ``DRAIN`` (now fixed), the insertion budget of 565 x 1.05 = 593 ps, the hold cost of about 50 ps on inter-level paths, the SRAM stage timing, the reset gate closing before any partition is reset, the address map, the job bus fields and the parity outcomes.

The review of the changed reset scheme found these sound, in a zero-delay simulation of the top's RTL of its own: core resets of 0.1, 0.5, 4, 30 and 1,000 ns at four phases against ``core_clk`` and three against ``fab_clk``, each against a bitmap write, a hash high-word write and a ``HUB_STATUS`` read with its address phase from eight ``fab_clk`` edges before the fall to 30 after it (7,920 cases: OKAY only up to the third edge after the fall, with the word then cleared, ERROR without a trace from the first edge on, ``core_up`` read as 0 from the first edge after the fall and as 1 from the second edge after core edge 24), two core resets close together (1,560 cases), a fabric reset next to a core reset, and power-up with the two releases in either order. The same runs on the hub as changed for DR-47 gave the same outcomes, and 99 cases of ``fab_clk`` stopped over a core reset showed no fault. Timing windows, gate-level simulation and the static timing of the new paths were not part of that review.
