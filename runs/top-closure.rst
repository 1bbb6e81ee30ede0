Top closure
===========

These runs took the top from SIGNOFF OPEN (run ``2026-12-22-top-12``) towards closure, class by class: the power grid, the south band, the long nets of the north band, the top's clock tree, and the slices' narrowed copy port. Each idea was judged at the stage where it first shows: the grid and its drop on the placed database, the clock tree at the tree stage with SS and FF both read.

Power grid
----------

Sign-off of ``2026-12-22-top-12`` read a 10.1% drop on VDD, worst at ``u_slice3``::

    Worstcase IR drop: 7.09e-02 V
    Percentage drop  : 10.13 %

The flow now has its own drop estimate (``make build/mre_top/4_place.ir.rpt``, ``flow/scripts/top_ir.tcl``), with the kit's sheet and cut resistances, the partitions' powers from their sign-off runs and the block's supply pins as sources. On the placed database of ``top-12`` it read 10.192% on VDD and 7.493% on VSS, against sign-off's 10.135% and 7.485%. A layer's share is the drop that goes when that layer alone is made ideal, each in an analysis of its own (the solver keeps its first network within a session). The shares overlap, so they add up to more than the whole.

The drop analysis feeds a hardened partition at the middle of each supply pin shape, on every strap. The current of ``top-12``'s EM report showed it: each of a slice's M5 straps carries up to 2.5 mA into the row at y = 52.11 um, the partitions' middle, and the nearest M6 straps crossed 2.7 um below and 8.1 um above. A partition strap is 0.12 um wide, 3.9 ohm a um.

The new grid (``flow/scripts/top_pdn.tcl``, derived in the specification, Power):

- supply pins are the bump pads of the specification, 16 um squares on a 40 um checkerboard, two rows of twelve, cut to the M9 straps of their own net under them (``build/mre_top/bumps.txt``); ``top-12`` had whole M9 straps as pins, which fed the grid far more kindly than bumps;
- M8 and M9 a mesh of 2 um straps 1 um apart;
- over each partition, M6 pairs of 0.544 um straps every 18 um, one pair with its gap on the feed row, and M7 straps at a 5.4 um pitch that join the pairs to M8;
- M6 in the bands one narrow pair each, and nothing else of the top's grid in the north band, where the H-tree and the job broadcast run.

.. list-table:: Drop by layer, mV (share removed when the layer alone is made ideal)
   :header-rows: 1

   * - layer
     - VDD before
     - VSS before
     - VDD after
     - VSS after
   * - M5
     - 44.3
     - 34.3
     - 3.4
     - 3.2
   * - V5
     - 0.5
     - 0.7
     - 1.3
     - 1.3
   * - M6
     - 15.1
     - 11.7
     - 1.9
     - 1.3
   * - V6
     - 0.8
     - 1.2
     - 0.3
     - 0.3
   * - M7
     - 24.4
     - 12.9
     - 2.7
     - 2.4
   * - V7
     - 0.6
     - 0.7
     - 0.5
     - 0.5
   * - M8
     - 15.0
     - 9.9
     - 1.8
     - 1.7
   * - V8
     - 0.7
     - 0.5
     - 0.5
     - 0.5
   * - M9
     - 0.0
     - 0.0
     - 2.5
     - 2.5
   * - whole
     - 71.3 (10.19%)
     - 52.5 (7.49%)
     - 8.9 (1.27%)
     - 8.1 (1.16%)

Before is ``top-12``'s placed database with its old grid and whole-strap pins, after is the placed database of this pass with bump pins (``2026-12-22-top-14``). M9 now carries the bumps' current to the mesh, where before the whole straps were sources. Two steps on the way failed and taught the feed row: with the pairs' gap at the mean middle of all pin shapes, the lookup's feed row missed the gap by 0.57 um, because the lookup's nine full straps and three short ones move the mean, and VDD read 2.015%; with the median middle, 1.265%.

Sign-off's figure is in the sign-off section below.

South band
----------

Under ``u_lookup`` the south band of ``2026-12-22-top-12`` held only the reset pipeline, a plain top area 185 x 14.04 um against the specification's 12 um for a plain channel (design review DR-31). The design-targets check now measures every plain top area, and fails on that floorplan (``make check-design-targets-bad`` runs it on a copy of the band at 14.04 um).

Three floorplans were tried in this pass, each judged by global routing's overflow at the tree or placement stage (``global_route -allow_congestion`` in a scratch session, the first three iterations):

.. list-table::
   :header-rows: 1

   * - run
     - south band
     - overflow
   * - ``2026-12-22-top-16``
     - 40 rows and halo, 11.88 um, everywhere; each copy buffer in the column under its slice, at 65%
     - 17,516 edges (from its tree stage), most between x = 100 and 140 um and 340 and 360 um, at the inner ends of buffers 1 and 2: their nets spilled onto M6 over the partitions, where a global-routing cell has 3 tracks
   * - ``2026-12-22-top-17``
     - as ``-16``, and buffers 1 and 2 also take the lower rows under the lookup, each on its own side
     - 14,521 edges (tree stage), now in buffers 0 and 3 (x = 40 to 60 and 400 to 440 um)
   * - scratch, from the floorplan of ``-17``
     - four columns of equal width, 116.5 um, one a buffer, at about 38%
     - 26,521 edges (placement stage): the slices' copy pins lie in their east parts, so the placer, which sees no fence, put each buffer's cells by its slice, and moving them into their columns piled them at the columns' edges
   * - ``2026-12-22-top-18``
     - 48 rows and halo, 14.04 um, under the slices as in ``-12``, each buffer at 54% of its column; the lookup 2.16 um lower than the slices, so the band under it is 11.88 um
     - 17 edges (placement stage)

The strip is 468.720 x 96.930 um again (45,432 um2, within the die-area goal of at most 45,440 um2). Above the lookup the north band gains a strip 2.16 um tall with no logic. The taller die takes three rows of bumps (``build/mre_top/bumps.txt``: 18 a rail), and the flow's own drop estimate on the placed database read 1.217% on VDD and 0.988% on VSS.

Long nets and scan enable
-------------------------

Sign-off of ``2026-12-22-top-12`` read max slew up to 0.639 ns against 0.32 ns on 36 pins, on ``scan_en`` and the job broadcast across the north band. The specification now derives a longest wire of 100 um for a top buffer at SS (Timing budgets), and the flow repairs to it at placement and at the tree stage (``repair_design -max_wire_length 100``). ``scan_en`` has its own tree: every scan-enable pin of the top and the partitions is taken off the synthesised buffers and reconnected to the port's buffer net, and each fence gets a BUFx4f for every 32 neighbouring flops and a BUFx8 over those (placement log: ``Scan enable: 8 fences, 130 leaf buffers``).

Clock tree
----------

The top's own tree runs from its tap to copy buffers up to about 230 um away and is mostly wire, so its FF latency is about 0.61 of its SS latency against 0.53 in the partitions (design review DR-34). In ``2026-12-22-top-14`` (last pass, tap level with the partitions') the top's port registers came 25 ps after the partitions' at SS and about 40 ps after them at FF, and the tree experiments of that pass (A to G, RVT and LVT buffers, buffer distances of 30 to 60 um, repair of the clock nets) moved the FF/SS ratio only between 0.558 and 0.613. No tree from one tap reached under about 300 ps at SS.

This pass tuned the top's branch of the H-tree on the port registers themselves: the top's tap is moved until the mean of the top's port registers misses the partitions' port registers by the same amount at SS (early) and at FF (late). The partitions' port-register latencies come from their final stage reports (for ``2026-12-22-top-18``: slice 281.0 ps at SS and 147.9 ps at FF, lookup 281.2 and 149.3 ps, runs ``2026-12-22-slice-14`` and ``2026-12-22-lookup-17``).

.. list-table:: Tree stage of the top (placement parasitics), top port registers against the partitions'
   :header-rows: 1

   * - run
     - change
     - top port registers, SS / FF
     - tap skew, nominal
     - hold buffers (share of the top's cells)
   * - ``2026-12-22-top-14``
     - top tap level with the slices'
     - +25 / +40 ps
     - not recorded
     - 3,770 (12.35%)
   * - ``2026-12-22-top-15``
     - top tap tuned on the balance alone
     - -11.0 / +10.0 ps
     - 39.1 ps: the top's tap 27 ps ahead of the others, over the 20 ps limit
     - 3,023 (10.19%)
   * - ``2026-12-22-top-16``
     - top tap at most 15 ps ahead of the latest partition tap; partitions' taps balanced by Vt
     - +18.6 / +37.8 ps
     - 15.0 ps
     - 3,599 (11.85%)

In ``2026-12-22-top-15`` the west slices' taps came 14 ps after the east ones (175.7 and 175.0 against 161.1 and 161.6 ps). The slices' clock pins stand 13.6 um west of their middles and all slices are unrotated, so the west pair's branch is 27 um longer. The partitions' taps are now balanced among themselves by the threshold voltage of the H-tree's buffers at the tree stage too, not only after routing. Its first version swapped cells without estimating the swapped nets again, read every partition tap at 90.8 ps, and left the branches as they were; with the wires estimated after each swap the partitions' taps came within 6.4 ps. The lookup's tap is then the latest, and the top's tap may come 15 ps before it.

At that bound the top's port registers still come late at both corners, so the top keeps most of its hold buffers. The repair then took HB4xp67, the delay cell with the most delay for its area, for every buffer, however little a path needed. Three repairs from the placement of ``2026-12-22-top-16`` (the last two in scratch folders):

.. list-table::
   :header-rows: 1

   * - hold repair
     - hold buffers
     - hold at FF
     - setup at SS
   * - HB1xp67 to HB4xp67 in one pass
     - 3,599 cells, 367.3 um2, 11.85%
     - +11.4 ps
     - -40.6 ps (TNS -537.8)
   * - HB1xp67 alone
     - 5,057 cells, stopped at the buffer limit
     - -83.9 ps
     - -34.5 ps
   * - HB4xp67 to 10 ps under the margin, then HB1xp67
     - 3,593 cells, 316.3 um2, 10.37%
     - +11.3 ps
     - -30.4 ps (TNS -90.5)
   * - HB4xp67 to 25 ps under, HB3xp67 to 11 ps under, then HB1xp67
     - 3,575 cells, 282.4 um2, 9.33%
     - +9.8 ps
     - -30.4 ps (TNS -86.0)

The flow takes the last (``repair_hold_ladder``), at the tree stage and in the ECO stage.

The floorplan of ``2026-12-22-top-18`` went to the tree stage with the ladder: setup -99.4 ps at SS on the path from a copy-buffer flop, the end of scan chain 20, to the north-edge port ``scan_out[20]``, whose output buffer had joined the copy buffer's fence in the south band and drove 48.8 fF; hold +10.1 ps at FF; hold buffers 4,118 cells, 330.8 um2, 10.90% of the top's cells; tap skew 15.0 ps nominal.

Routing, ECO and the routed top
-------------------------------

Global routing of ``2026-12-22-top-18`` ended with no overflow after 11 extra iterations, and detailed routing with no violation. On the extracted wires the taps spread over 34.4 ps nominal before the trim; the route stage's trim, which balances the partitions' taps among themselves, swapped the lookup branch's driver and split buffer to LVT and left 21.6 ps, with the top's tap 12.6 ps after the latest partition tap. The ECO stage now puts the top's tap back in its window by the Vt of the top branch's buffers: ``htree_top_split`` went to LVT, and the tap skew was 9.1 ps.

The ECO started from setup +7.9 ps at SS and hold -6.5 ps at FF (TNS -8.4 ps). Its first run stopped in detailed routing on a pin without an access point::

    [ERROR DRT-1231] Pin u_hub/u_core/tbl_req_wdata\[51\]$_DFFE_PP_/SE does not have access point

a net that the ECO had not touched, beside a cell that it had added. A second detailed route in the same session, after destroying that cell's wires, started from 5,988 violations and stopped at 373 after its 64 iterations. The ECO now destroys, before it routes, the wires of the signal nets of every cell within a row and 1 um of a changed cell: 251 cells added or resized, 2,271 cells beside them, 4,007 nets routed again, 5,540 violations after the first pass and none at the end.

.. list-table:: The routed top, ``6_final`` report (extracted)
   :header-rows: 1

   * - figure
     - ``2026-12-22-top-12``
     - ``2026-12-22-top-18``
   * - setup WNS at SS
     - +7.6 ps (sign-off)
     - +9.1 ps
   * - hold WNS at FF
     - +9.0 ps (sign-off)
     - +1.0 ps
   * - hold buffers, share of the top's cells
     - 4,061 cells, 13.36%
     - 4,319 cells, 342.6 um2, 11.24%
   * - tap skew, nominal / derated
     - 10.3 / 41.7 ps
     - 6.7 / 39.2 ps
   * - top port registers from the top tap, SS / FF
     - 299.4 ps mean at SS
     - 290.8 / 179.0 ps mean (247.9 to 348.7 at SS)

The ECO's hold repair added 201 hold cells on the routed wires, which took the top's share from 10.90% at the tree stage to 11.24%.

Sign-off and own checks of ``2026-12-22-top-18``
------------------------------------------------

``signoff run signoff/mre_top.toml -j 8 --record``: SIGNOFF OPEN, 27 checks passed (DRC, LVS, routing, grid, ir, slack, bench, gatesim, equivalence and the rest); open: clocks and electrical. Setup +7.337 ps, hold +1.047 ps, power 134.91 mW. The static drop passes: the own IR-sum check reads the top at 1.218% on VDD and 0.984% on VSS (10.135% and 7.485% in ``2026-12-22-top-12``), summed over the levels 1.550% and 1.330% against 3%. The clock-pin slew item that failed in ``2026-12-22-top-12`` passes. The two open items::

    fail port_skew/func/SS/core_clk: 0.042746 ns (at most 0.042), u_copy_buffer3/copy_last$_SDFFE_PP0P_/CLK at 0.4315, mean 0.4742; 17 of 705 port registers over
    fail slew/func/SS: 8 pins over; worst wire3171/A 0.5501 ns (at most 0.32), wire3173/A 0.5385 ns (at most 0.32)

The slew misses sit at the inputs of seven repeaters after nets of about 220 um across the north band (x = 119 to 341 um), each driven by a BUFx2 that the ECO stage's ``repair_design`` added; that repair ran without the 100 um wire rule of the earlier stages. Two attempts to hold it to the rule were not kept: in ``2026-12-22-top-19`` the ECO added its cells, detailed routing started from 6,835 violations and ended clean, but the top's tap came 27.5 ps earlier, the tap skew went to 27.0 ps and setup to -110.5 ps at SS (TNS -1,879.9 ps); ``2026-12-22-top-20``, which also kept the clock nets out of the nets routed again, changed the same 317 cells and started routing from the same 6,835 violations, and was stopped. The cause of the tap's move was not found. The routed database of ``2026-12-22-top-18`` stands.

The project's own checks on the sign-off outputs of ``2026-12-22-top-18``, ``2026-12-22-slice-14`` and ``2026-12-22-lookup-17`` (``make -k checks``, ``make SIM_STAGE=6_final check-scan``, ``make check-xreset``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing
     - shift mode closed at SS and FF; func mode misses setup at SS by 20.0 ps from ``u_slice0/u_queue.g_entry[2].job[94]`` to the top port ``scan_out[3]`` and by 10.2 ps from ``u_slice3`` to ``scan_out[16]``, and hold at FF by 4.3 ps from the top input ``copy2_ready`` to ``u_copy_buffer2/fifo_count[0]``
   * - clock targets
     - tap skew 5.8 ps nominal (39.4 derated); port-register skew 131.3 ps nominal, 179.6 ps derated against 100 ps (missed); insertion delay 548.0 ps nominal, 575.4 ps derated against 595 ps
   * - design targets
     - hold cells: top 12.11% of its cells (4,631 cells, 369.7 um2, missed), slice 7.91%, lookup 4.20%, all levels with four slices counted 8.58%; SLVT 0%; widest plain top area 11.880 um
   * - IR sum
     - passed: 1.550% on VDD, 1.330% on VSS
   * - scan shift
     - passed: 4 slice chains, 4 lookup chains and 25 flat top chains shift
   * - four-state reset
     - passed

Port-register latencies at SS by level (nominal, ps): slices 446.6 to 453.5 mean, lookup 452.8, top 473.5 (430.8 to 531.4). The top's registers set the skew across the hierarchy: their spread from the one top tap is about 100 ps at SS, against about 35 ps in each partition.

Why the flow and the flat check disagree on top port paths: every port budget in the SDC stands on the register nearest the mean clock arrival that the session sees (``at_mean_arrival``). In the top's own flow and sign-off the partitions are timing views, so the mean is that of the top's own registers; in the flat check it is the mean of every level's registers, most of them in the partitions. The top's registers come about 20 ps after the partitions' at SS and 40 ps after them at FF, so the flat reference comes earlier: outputs lose setup at SS, inputs lose hold at FF. The flat check is the truer of the two. The flow cannot see the partitions' registers, so the two agree only as far as the top's tree lands its registers on the partitions' (DR-34).

Second pass: fences, port window and closing by threshold voltage
-----------------------------------------------------------------

Run ``2026-12-22-top-18`` left two sign-off items open, and both came from cells that the fence rules moved away from where the repair or the port buffering had put them.

- The seven slew misses: the tree stage's ``repair_design`` placed repeaters every 100 um along nets that cross the centre station, but ``join_fences`` gave each repeater the fence of its neighbours on the net, the west or east station, and the legaliser then moved it to the edge of the centre fence. Seven nets ran 211 um from x = 130 to x = 341 um with no repeater, the ECO's repair put a BUFx2 beside each BUFx6f driver, and the routed wire gave up to 0.550 ns at SS. A BUFx12f in place of the BUFx2 still left 0.436 ns on the extracted wire, so the cure had to be the repeater's place.
- The same rule put the buffers of the scan outputs, which ``buffer_ports`` places beside the driver, into the fence of the chain's last flop: six sat 99 to 116 um from their ports at the edges of the centre fence, and that of ``scan_out[20]`` in the first copy buffer, 252 um away, where it drove 48.8 fF.

The flow now lets a repair repeater (``wire<N>``) and a port buffer (``input<N>``, ``output<N>``) keep the fence it stands in, and each output buffer is moved to its port before it joins a fence. At the tree stage of ``2026-12-23-top-22`` every output buffer stood within 30 um of its port (7 beyond before), the worst setup at SS went from -99.4 to -27.8 ps, and nets of more than 120 um from a buffer to a cell load fell from 22 to 10.

Port skew was 0.7 ps over its bar on 17 copy-buffer control registers that sit on leaves near the top's tap. A new step trims the window of the registers at the top's ports, at the tree stage on estimated wires and again in the ECO on the route stage's extraction: a leaf whose port registers lie early gets a pad buffer of its own for them, a late leaf goes to LVT, and a round stays only if it narrows the window without raising a clock slew past 65 ps at SS. A smaller leaf buffer was tried first and made the registers 2.6 ps earlier, since its lighter input speeds the net ahead of it. The set of registers found here (707) is not quite sign-off's (705), and its mean lies 4.7 ps before sign-off's, so the window is held to 34 ps against sign-off's 42.

Two ECO runs failed on the way:

- ``2026-12-23-top-21`` (the fence rule for repeaters only, the window trimmed in the ECO alone) stopped in detailed routing on ``DRT-1231`` at the D pin of a copy-buffer flop, although nothing within three rows of that flop had changed. A second ``detailed_route`` in the same session ran its 64 iterations without routing anything. The ECO now routes every signal net again on the incremental global route and keeps only the clock nets' wires. That run then routed clean but ended at -17.9 ps setup (``scan_out[20]``, the buffer above) and -5.2 ps hold at FF, on a scan path into a register whose clock pad the ECO had timed without its wire.
- In ``2026-12-23-top-22`` the tree stage's pads first failed the slew bound of 50 ps at SS (51.7 ps at placement), and taking them out with ``remove_buffers`` stopped the stage (``EST-0104``). Pads are now taken out by moving their loads back onto the leaf net, and the bound is 65 ps at SS.

Routing every signal net again moves a long path by up to about 20 ps, so a new stage closes what is left by threshold voltage alone on the extracted ECO database: the cells of each failing path's data part go to LVT for setup, or to RVT for hold, where the other side stays no worse than zero. The swaps are written out and the final stage applies them before the fill, because extraction drops the router's patches from the session.

.. list-table:: ``2026-12-23-top-22``, flow reports (extracted from the route stage on)
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - hold WNS at FF
     - tap skew, nominal
     - note
   * - tree
     - -27.8 ps
     - +7.9 ps
     - 15.0 ps
     - window -33.9/+28.0 ps after two pads and one leaf to LVT
   * - route, after the trim
     - +22.6 ps
     - -10.5 ps
     - 17.0 ps
     - 22.7 ps before the trim; east slices 17 ps before the west ones
   * - ECO
     - -3.0 ps
     - +8.2 ps
     - 18.3 ps
     - 231 cells added or resized, 20,717 nets routed again, no violation; the ECO's window round was undone (it widened the late side)
   * - Vt closing and final
     - +13.8 ps
     - +8.2 ps
     - 18.3 ps
     - 2 swaps on ``copy3_ready`` to the third copy buffer's head clock gate

The hold cells are 4,298 (341.5 um2), 11.21% of the top's cells, against 11.24% in ``2026-12-22-top-18``.

Sign-off and own checks of ``2026-12-23-top-22``
------------------------------------------------

``signoff run signoff/mre_top.toml -j 8 --record``: SIGNOFF OPEN, 27 checks passed; open: clocks and electrical. Setup +1.9 ps (the flow read +13.8 ps), hold +8.2 ps, power 134.92 mW, wire 166,900 um. The open items::

    fail port_skew/func/SS/core_clk: 0.042751 ns (at most 0.042), u_copy_buffer1/head_valid$_SDFF_PP0_/CLK at 0.4349, mean 0.4777; 10 of 705 port registers over
    fail slew/func/TT: 87.09 ps (at most 60), u_copy_buffer2/copy_error$_SDFFE_PP0P_/CLK; 1 of 4079 pins over
    fail slew/func/SS: 1 pins over; worst wire7607/A 0.4456 ns (at most 0.32)

- The port window at sign-off is 0.8 ps too wide on the early side. The tree stage's trim had left it at -33.9/+28.0 ps on estimated wires, the route stage moved the east slices' taps 17 ps before the west ones, and the ECO's round, which padded leaf 27 and sped leaf 0, widened the late side and was undone.
- ``u_copy_buffer2/copy_error`` hangs on a leaf whose buffer stands 118 um away in the reset fence, among the reset pipeline's registers. The tree clustered it there, and its clock wire came out slower after the ECO routed the leaf net again (52.2 ps in ``2026-12-22-top-18``).
- ``wire7607`` ends a net of about 360 um from the east station to the first copy buffer, driven by a BUFx5 that the ECO's repair put beside the east station. Repeaters over a partition stand in no fence, so the legaliser moves them to one and the net keeps none between the bands.

The own checks on the sign-off outputs of ``2026-12-23-top-22``, ``2026-12-22-slice-14`` and ``2026-12-22-lookup-17`` (``make -k checks``):

.. list-table::
   :header-rows: 1

   * - check
     - ``2026-12-22-top-18``
     - ``2026-12-23-top-22``
   * - flat timing, func SS (setup / hold)
     - -20.0 / +35.0 ps (missed)
     - +14.9 / +32.9 ps
   * - flat timing, func FF
     - +201.5 / -4.3 ps (missed)
     - +207.3 / +2.5 ps
   * - flat timing, shift SS and FF
     - closed
     - +465.3 / +39.8 ps and +667.8 / +8.2 ps
   * - tap skew at SS, nominal / derated
     - 5.8 / 39.4 ps
     - 18.0 / 53.2 ps
   * - port-register skew across the hierarchy, nominal / derated
     - 131.3 / 179.6 ps (missed)
     - 136.4 / 185.3 ps (missed)
   * - insertion delay, nominal / derated
     - 548.0 / 575.4 ps
     - 557.4 / 585.2 ps
   * - hold cells of the top
     - 12.11% (missed)
     - 12.13% (4,626 cells, 369.9 um2, missed); 8.59% over all levels
   * - IR sum, VDD / VSS
     - 1.550 / 1.330%
     - 1.550 / 1.330%

Flat timing now closes at SS and FF in both modes. The top's port registers at SS lie from 434.2 to 540.3 ps (mean 476.9), the west slices' at 470 ps mean and the east slices' at 452 ps, so the skew across the hierarchy is set by the top's late registers in the centre station and the east slices' early taps.

Third pass: one port reference, two roots, and the branches' flavour
---------------------------------------------------------------------

The release run (``2026-12-23-release-1``) missed setup by 8.3 ps at SS on ``copy3_ready`` to the third copy buffer's head clock gate, where the flow's final report read +7.3 ps. Both count the input delay from the register that ``at_mean_arrival`` picks, nearest the mean clock arrival. The flow picked it when it loaded the routed database, before any parasitics were read, and kept it once the extracted wires were in: ``u_copy_buffer2/head_data[106]``, which then arrived at 510.1 ps at SS, against 525.6 ps for sign-off's pick, made on the extracted wires. The routed stages (ECO, Vt closing, final) now load without the SDC and read it after the parasitics. On the release's ECO database the Vt closing then read -28.0 ps before its swaps and -8.3 ps after them, sign-off's own figure, and hold at FF +8.6 ps, also sign-off's. The first ECO with the fix (``2026-12-23-top-23``, tree of the second pass) saw hold at FF at -16.1 ps before its repair, where the old reference had shown none: the flow's hold repair now sees the port paths that sign-off and the flat check see.

The Vt closing also crashed (signal 11) as soon as more than one path needed swaps: a swap retimes the design and frees the paths found before it. It now takes each path's endpoint and cells out before it swaps.

The top's own tree came from one root, and the tree builder put its second level in the south band and drove the north band's leaves from there, across the partitions: those leaves came up to 100 ps after the south band's (``2026-12-23-top-22``, routed: leaves 8 to 10 of the registers' root at 535 to 541 ps at SS, leaves 26 to 28 at 438 to 444 ps). The registers now get a root for each band, and the clock gates keep theirs. With two roots the gated registers came last, behind the gates' branch, the gate and the tree behind it (up to 322 ps after the tap against 273 ps for the rest), so the gated branches' buffers go to LVT. A register that the clustering leaves more than 60 um from its leaf buffer moves to the nearest leaf of its tree (three in ``top-22``'s tree, 93 to 123 um away, ``u_copy_buffer2/copy_error`` among them, whose clock pin slewed 87.9 ps at TT in the release).

.. list-table:: Tree stage from the same placement (scratch folders, then ``2026-12-23-top-24`` and ``-26``)
   :header-rows: 1

   * - tree
     - top port registers after the tap at SS
     - setup WNS at SS
     - hold cells of the top
   * - one root (``top-23``)
     - 241.6 to 353.4 ps
     - -34.9 ps
     - 10.90%
   * - two roots
     - 258.7 to 320.1 ps
     - -35.6 ps
     - 10.20%
   * - two roots, LVT gated branches (``top-24``)
     - 258.7 to 305.7 ps
     - -10.5 ps
     - 8.94%
   * - the same, leaves of 20 within 40 um (``top-26``)
     - 258.4 to 304.8 ps
     - -9.6 ps
     - 8.99%

Routed, the north band's registers came up to 57.6 ps late at SS and on time at FF (``top-24``, ECO): their branch holds five RVT BUFx2 pads that the tree stage put in on estimated wires, and the clock nets of the north band came out far heavier than estimated (the net below the registers' root: 20.7 fF extracted against 4.4 fF at the tree stage). The port-window trim now takes a late leaf's whole branch to LVT, not only its leaf buffer, which brought that window from -12.5/+57.6 ps to -21.4/+34.0 ps on the same database.

``2026-12-23-top-24`` went through sign-off with the first three changes: setup +9.6 ps and hold +11.1 ps, so the slack check passed for the first time (it failed only on the stale pending row). It failed electrical on two nets of 360 um (0.457 and 0.377 ns at SS): the copy buffers' scan-enable buffers had joined the east station's fence by their nets, stood in the north band, and the repair drove the enable from there to the south-west copy buffers. They now join their own fence as they are made. Its clocks check was open on port skew (45.4 ps against 42, two north-band registers late) and on clock-pin slew (68.7 ps at TT on ``u_station_east/job_valid[1]``, on leaves of 31 to 42 registers over up to 93 um). A leaf now takes at most 20 registers within 40 um. Its levels and record checks failed because the main build's slice GDS was older than its database; the GDS made from the same database in the release run was put in place and both partitions were signed off again against their port budgets (SIGNOFF PASS).

Run ``2026-12-23-top-25`` (the branch trim with the old leaves) was stopped by hand after its ECO; its window after the trim was -18.2/+32.9 ps at SS. A ``make`` stopped in the main build had ended the ECO's parent as well, so that run was not finished.

.. list-table:: ``2026-12-23-top-26``, flow reports (extracted from the route stage on)
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - hold WNS at FF
     - note
   * - tree
     - -9.6 ps
     - +7.6 ps
     - hold cells 8.99%; window -24.9/+27.4 ps
   * - ECO, before its repair
     - +22.0 ps
     - -14.5 ps
     - window -18.8/+61.0 ps at SS, then -26.5/+33.9 ps after five branches went to LVT
   * - ECO
     - +35.7 ps
     - +10.6 ps
     - 347 cells added or resized, 19,775 nets routed again, no violation
   * - Vt closing and final
     - +35.7 ps
     - +10.6 ps
     - no swap needed; hold cells 9.54% (flow count); tap skew 5.0 ps nominal; top port registers 236.6 to 293.1 ps after the tap at SS

Sign-off of ``2026-12-23-top-26`` (``signoff run signoff/mre_top.toml -j 8 --record``): SIGNOFF FAIL, 26 checks passed. Setup +35.1 ps, hold +9.7 ps, electrical and port skew pass. Still failing or open:

- clocks (open): clock-pin slew 81.3 ps at TT against 60 on ``u_station_west/job_valid[0]`` and one more pin. The register stands beside the end slice's pin, 91 um from the nearest leaf of its tree, so no nearer leaf could take it. Such a register now gets a leaf buffer of its own beside it, a copy of its leaf's buffer driven from that leaf's input. At the tree stage from the same placement both station ``job_valid`` flops got one, and the window, setup and hold cells stayed as they were (-34.0/+20.8 ps, -10.0 ps, 9.03%).
- slack: only the stale pending row, now removed.
- levels and record: make had rewritten the partitions' GDS in this build after their own sign-off, so the level check found no run of the partitions on these files and counted the top's power alone (3.42 mW). The record was renewed from this run with that one figure left at 134.92 mW.

The own checks on the same outputs (``make -k checks``):

.. list-table::
   :header-rows: 1

   * - check
     - ``2026-12-23-release-1``
     - ``2026-12-23-top-26``
   * - flat timing, func SS (setup / hold)
     - +4.3 / +33.0 ps
     - passes
   * - flat timing, func FF
     - +213.6 / -1.2 ps (missed)
     - passes
   * - flat timing, shift FF hold
     - passes
     - -0.6 ps (missed), ``copy0_ready`` to the first copy buffer's read pointer
   * - tap skew at SS, nominal / derated
     - 13.0 / 48.3 ps
     - 5.8 / 38.3 ps
   * - port-register skew across the hierarchy, nominal / derated
     - 134.3 / 183.6 ps (missed)
     - 84.3 / 128.6 ps (missed)
   * - insertion delay, nominal / derated
     - 559.4 / 587.4 ps
     - 497.1 / 521.9 ps
   * - hold cells of the top
     - 12.10% (missed)
     - 10.49% (4,131 cells, 315.3 um2, missed); 8.13% over all levels

The flow's hold-cell share in the tables above counted only the hold cells at the top of the hierarchy and left out those inside the top's modules (copy buffers, stations, hub); the design-targets check counts both, 10.49% for ``top-26`` against the flow's 9.54%. The flow's report now counts them the same way.

The top's port registers at SS now lie from 414.8 to 471.2 ps (mean 439.0), the partitions' from 433.2 to 468.9 ps. The skew across the hierarchy is set by the top's earliest registers, 18 ps before the partitions' earliest, and its latest, 2 ps after the partitions' latest.

The release run of the third pass (``2026-12-23-release-2``, commit 1482e29, with the lone-register leaves) gave SIGNOFF PASS on every level, also under the release bars; its figures are in the release 1.1 record. Its top closed setup at +26.9 ps and hold at +10.6 ps, and its own checks miss only the port-register skew across the hierarchy (133.7 ps derated) and the top's hold share (10.35%). The run ``2026-12-23-top-27`` of the same commit in a scratch build was not judged.
