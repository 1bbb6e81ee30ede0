Release 1.2
===========

Release 1.2 is commit 731b706, and its release run is ``2026-12-23-release-3``. It times shift mode on every register, builds each partition to the port budgets that release 1.1's top leaves it, removes the one tool stage that did not repeat, and repairs the top's hold against the flat check's port reference as well as its own. Every level is SIGNOFF PASS, also under the release bars, and the project's own checks pass but for the two misses that stand after three attempts: the port-register skew across the hierarchy and the top's hold cells. Two items stay open: a second clean build of 731b706 gave another top in the last stage, from an order in the project's Vt-closing script (section The release commit built twice), and the partitions' timing views lack their wire parasitics (section Timing views with their wires). Both are closed in release 1.2.1 (commit 67e7623, run ``2026-12-24-release-4``), whose record follows this one. The sections after the release run give each piece of work with its runs, in the order it was done.

Release run
-----------

A clean clone of 731b706 with an empty build folder ran ``SIGNOFF_ARGS=--record make -j 2 signoff`` (96 minutes), so the record that sign-off compares with, runs/signoff.csv, is written by the release run itself (the record check is not applicable in that run). ``make handoff`` and ``signoff run signoff/LEVEL.toml --release`` on every level, each with its own output folder, followed on the same build folder. A second clean clone of the same commit, built the same way, is compared in section A repeatable top.

Sign-off of each level, WNS with TNS in brackets, in ps; the endpoints are those with a slack in sign-off's report, output ports left out as in the tables further down, and the clock pins are the register clock pins, macros left out:

.. list-table::
   :header-rows: 1

   * - level, mode
     - setup at SS
     - hold at SS
     - setup at FF
     - hold at FF
     - timed endpoints, setup / hold
     - clock pins without arrival
   * - ``mre_slice``, func
     - +38.5 (0)
     - +26.1 (0)
     - +155.1 (0)
     - +6.7 (0)
     - 5,275 / 5,275
     - 0 of 2,567
   * - ``mre_slice``, shift
     - +5,141.5 (0)
     - +27.1 (0)
     - +5,742.3 (0)
     - +6.7 (0)
     - 7,867 / 7,867
     - 0 of 2,567
   * - ``mre_lookup``, func
     - +39.1 (0)
     - +19.6 (0)
     - +270.9 (0)
     - +7.2 (0)
     - 4,486 / 4,486
     - 0 of 1,951
   * - ``mre_lookup``, shift
     - +4,758.7 (0)
     - +21.6 (0)
     - +5,629.6 (0)
     - +8.0 (0)
     - 6,461 / 6,461
     - 0 of 1,951
   * - ``mre_top``, func
     - +7.8 (0)
     - +21.2 (0)
     - +209.3 (0)
     - +4.2 (0)
     - 8,819 / 8,815
     - 0 of 4,079
   * - ``mre_top``, shift
     - +484.7 (0)
     - +21.2 (0)
     - +675.7 (0)
     - +4.2 (0)
     - 12,919 / 12,731
     - 0 of 4,079
   * - flat check, func
     - +6.6 (0)
     - +21.2 (0)
     - +210.2 (0)
     - +6.5 (0)
     - not counted
     - 0 of 16,318 register and macro clock pins
   * - flat check, shift
     - +484.7 (0)
     - +21.2 (0)
     - +675.7 (0)
     - +6.5 (0)
     - not counted
     - 0 of 16,318 register and macro clock pins

Before the shift constraints changed (release 1.1's layout, ``2026-12-23-release-2``), the shift mode left 14,426 of 16,298 register clock pins without an arrival in the flat check and timed 5,275, 4,486 and 8,819 endpoints in the slice, the lookup and the top; the section Shift mode on every register gives both sides on one layout.

Against release 1.1:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (``2026-12-23-release-2``, 1482e29)
     - release 1.2 (``2026-12-23-release-3``, 731b706)
   * - ``mre_slice`` func setup at SS / hold at FF; shift
     - +13.6 / +2.9 ps; +5,244 / +2.9 ps
     - +38.5 / +6.7 ps; +5,141.5 / +6.7 ps
   * - ``mre_lookup`` func setup at SS / hold at FF; shift
     - +39.3 / +2.5 ps; +5,201 / +0.5 ps
     - +39.1 / +7.2 ps; +4,758.7 / +8.0 ps
   * - ``mre_top`` func setup at SS / hold at FF; shift
     - +26.9 / +10.6 ps; +482.4 / +10.6 ps
     - +7.8 / +4.2 ps; +484.7 / +4.2 ps
   * - flat func setup at SS / hold at FF
     - +10.2 / +2.5 ps
     - +6.6 / +6.5 ps
   * - flat shift, clock pins without arrival
     - 14,426 of 16,298 register pins
     - 0 of 16,318 register and macro pins
   * - hold cells: slice / lookup / top / all levels
     - 7.93% / 4.20% / 10.35% / 8.09%
     - 7.03% / 4.40% / 10.81% / 7.72%
   * - H-tree tap skew at SS, nominal / derated
     - 6.2 / 40.1 ps
     - 13.4 / 44.2 ps
   * - port-register skew, nominal / derated
     - 89.2 / 133.7 ps (missed)
     - 86.9 / 130.7 ps (missed)
   * - insertion delay, nominal / derated
     - 495.1 / 519.9 ps
     - 515.8 / 541.6 ps
   * - top cell area
     - 3,002.2 um2
     - 3,017.0 um2
   * - static drop, top / summed, VDD
     - 1.218% / 1.550%
     - 1.219% / 1.543%
   * - power, whole strip at TT
     - 135.2 mW
     - 135.2 mW
   * - two clean builds of the release commit
     - not the same top (+26.9 and +16.9 ps of setup)
     - the same files up to the top's ECO; the Vt closing kept six swaps in one and five in the other, with the same flow timing (section The release commit built twice)

The top's setup at SS fell from +26.9 to +7.8 ps: the top branch is trimmed to the partitions' port registers at SS and FF (release 1.1), the partitions were rebuilt against new budgets, and the hold repair against the flat reference adds delay on the core inputs' paths (+13.3 ps in candidate-3 before it). The partitions' setup rose: the slice from +13.6 to +38.5 ps with its new budgets and leaf buffers.

Own checks of the release run: flat timing passes in both modes at SS and FF; scan shift passes on every chain (4 + 4 partition chains and 25 flat top chains); the four-state reset simulation passes; the IR sum passes (1.543% on VDD, 1.324% on VSS, against 3%); the clock targets pass tap skew (13.4 ps nominal) and insertion delay (541.6 ps derated) and miss the port-register skew (130.7 ps derated against 100 ps); the design targets pass but for the top's hold cells (10.81%). A few lines of the release run's reports::

    SIGNOFF PASS mre_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mre_lookup: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mre_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    flat_timing: FF func passed        all paths  210.2  6.5   (setup, hold ps)
    flat_timing: SS func passed        all paths    6.6 21.2
    register and macro clock pins without a clock arrival: 0 of 16318
    MISS: mre_top: hold buffers are 10.81% of cell area, not under 10%
    MISS: port-register skew 130.7 ps derated, over 100

Shift mode on every register
----------------------------

Every level's shift SDC held ``scan_en`` at 1 by case analysis. OpenSTA passes no clock through ``ICGx1_ASAP7_75t_R`` once its SE or ENA pin is a constant 1, so in the project's own flat session and in the port-budget session the registers behind the clock gates had no clock arrival in shift mode, and none of their paths was timed. The flat check counted them and passed. Sign-off's own shift sessions were not affected: in ``2026-12-23-release-2`` they had an arrival at every register clock pin (2,567 of 2,567 in the slice, 1,951 in the lookup, 4,079 in the top), and scan-chain hold was already timed in func mode, where the scan input's arcs of ``SDFHx*`` stay live. The hole was in our own sessions, and in the budgets written from them.

The shift SDCs now leave ``scan_en`` free. The clock then reaches every register through the gates, and both inputs of each scan flop are timed at the shift period, which only adds the functional paths at 10 ns to what shift needs. In the top, ``scan_en`` also reaches the fabric-clock flops and gates, which the hub's crossing bound of one core period would have held it to (-3,269.9 ps at SS on ``u_hub/u_fabric/staging[21]``), so those paths have a bound of one shift period of their own. ``signoff run --only timing`` on release 1.1's databases accepts the new form in both modes (sdc, constrained and exceptions pass at every level, run ``2026-12-23-shift-1``).

The flat check and the port-budget session now fail when any register or macro clock pin has no clock arrival, naming the first five. ``check-flat-bad`` adds release 1.1's held ``scan_en`` as a bad case, and both sessions fail on it, on release 1.1's layout::

    register and macro clock pins without a clock arrival: 14426 of 16318
    MISS: 14426 of 16318 register and macro clock pins have no clock arrival in shift at SS, so their paths are not timed; the first: {u_copy_buffer0/g_entry[0].entry[0]$_DFF_P_/CLK} ...
    flat_timing: SS shift FAILED with 1 misses

Clock pins without an arrival and timed endpoints, release 1.1's layout, before (``2026-12-23-release-2``) and after (``2026-12-23-shift-1``) the change. Each sign-off figure is the same at SS and FF; func mode is unchanged.

.. list-table::
   :header-rows: 1

   * - session, shift mode
     - clock pins without arrival, before / after
     - timed endpoints, before / after
   * - sign-off, ``mre_slice``
     - 0 / 0 of 2,567
     - 5,275 / 7,867
   * - sign-off, ``mre_lookup``
     - 0 / 0 of 1,951
     - 4,486 / 6,461
   * - sign-off, ``mre_top``
     - 0 / 0 of 4,079
     - 8,819 / 12,919 setup, 8,815 / 12,731 hold
   * - flat check, all levels
     - 14,426 of 16,298 register pins / 0 of 16,318 register and macro pins
     - not counted

Shift WNS and TNS on the same layout (TNS is 0 wherever it is not given):

.. list-table::
   :header-rows: 1

   * - session, shift mode
     - setup / hold WNS at SS, before → after
     - setup / hold WNS at FF, before → after
   * - sign-off, ``mre_slice``
     - +5,243.6 / +33.7 → +5,170.7 / +33.7 ps
     - +5,365.6 / +2.9 → +5,759.6 / +2.9 ps
   * - sign-off, ``mre_lookup``
     - +5,201.0 / +32.4 → +4,668.6 / +27.4 ps
     - +5,350.1 / +0.5 → +5,614.8 / -4.5 ps (TNS -6.3 ps over 5 endpoints)
   * - sign-off, ``mre_top``
     - +482.4 / +25.4 → +482.4 / +25.4 ps
     - +675.4 / +10.6 → +675.4 / +10.6 ps
   * - flat check
     - +482.4 / +36.0 → +482.4 / +25.4 ps
     - +675.4 / +2.8 → +675.4 / +2.5 ps

The newly timed paths close everywhere but the lookup's descriptor inputs, and those miss against the new budgets, not on a scan path: ``desc_valid`` to ``item0`` at FF, -4.5 ps in shift and -6.5 ps in func mode, because the new budgets let the descriptor inputs arrive earlier (-17 ps against -3 ps in func mode, -15 against -10 ps in shift). The flat session's worst shift hold is the func mode's own, a scan hop inside the lookup (``request_half_select[14]`` to ``g_way[6].u_way.bank_write``, +2.5 ps at FF), so no chain neighbour, tree skew or level crossing needed a change, and no lockup latch or extra hold cell was added. The hold cells are counted again below.

On the latest complete build (``2026-12-23-candidate-2``, whose stage files equal those of the clean build ``2026-12-23-repeat-2``), every register and macro clock pin has an arrival in every mode and corner, at every level and in the flat check:

.. list-table::
   :header-rows: 1

   * - session
     - shift setup / hold WNS at SS
     - shift setup / hold WNS at FF
     - timed endpoints, shift (func)
   * - sign-off, ``mre_slice``
     - +5,110.5 / +21.9 ps
     - +5,728.5 / +1.7 ps
     - 7,867 (5,275)
   * - sign-off, ``mre_lookup``
     - +4,758.7 / +21.6 ps
     - +5,629.6 / +8.0 ps
     - 6,461 (4,486)
   * - sign-off, ``mre_top``
     - +485.5 / +27.7 ps
     - +676.7 / +8.5 ps
     - 12,919 (8,819)
   * - flat check
     - +485.5 / +29.3 ps
     - +676.7 / -2.7 ps, TNS -4.9 ps
     - 0 of 16,318 clock pins without arrival

The flat miss at FF is a functional path inside the top, from the port ``copy0_ready`` to ``u_copy_buffer0/copy_last``, which the shift mode times too; it is -2.7 ps in func mode as well, while the top's own sign-off, whose port delays count from the mean arrival at the top's registers alone, reads no hold below +8.5 ps. The flat session counts the same port delay from the mean arrival over the flat design, so the two read the port's hold against different clocks; we have not yet traced which of the two the chip will see. Hold cells against 10% of each level: slice 7.14%, lookup 4.40%, top 11.22% (missed, 10.35% in release 1.1), 7.91% over all levels with four slices.

Port budgets from the current top
---------------------------------

The budgets were written again by ``make budgets`` from the flat timing of release 1.1's layout under the new shift constraints (run ``2026-12-23-budgets-3``). In shift mode every partition register is now a port register, since ``scan_en`` reaches each one (2,567 in a slice and 1,951 in the lookup, against 18 of 348 in the lookup before). Each partition's flow now reads its budget SDC after the functional SDC in every stage, so it is built to the numbers it is signed off against, and the lookup's descriptor hold above is repaired in its own flow. The integration notes (section Port budgets of the partitions) give the tables and name the run.

A repeatable top
----------------

The issue's clean build of 6532ece repeated the partitions' figures and not the top's. We rebuilt stages in pairs from release 1.1's databases at the pinned thread counts and compared the written databases byte for byte (run ``2026-12-23-repeat-1``):

.. list-table::
   :header-rows: 1

   * - stage, from release 1.1's input database
     - runs
     - result
   * - ``mre_top`` synthesis, floorplan, power grid (clean clone)
     - 1
     - equal to release 1.1
   * - ``mre_top`` placement, 4 threads
     - 4
     - three different results, each at ``optimize_mirroring`` (5,093 or 5,094 cells mirrored, HPWL 137,588.0 or 137,588.3 um); every digest of placement and connectivity taken before it agreed
   * - ``mre_top`` placement, 1 thread
     - 2
     - equal to each other
   * - ``mre_top`` placement, 4 threads, mirroring alone with ``set_thread_count 1``
     - 2
     - different
   * - ``mre_slice`` placement, 4 threads
     - 2
     - equal to each other, different from release 1.1's (1,979 against 1,980 cells mirrored)
   * - ``mre_top`` clock tree, 4 threads
     - 2
     - equal to release 1.1
   * - ``mre_top`` global route, 4 threads
     - 2
     - equal to release 1.1
   * - ``mre_top`` detailed route, 8 threads
     - 2
     - equal to release 1.1
   * - ``mre_top`` ECO, 8 threads
     - 1
     - equal to release 1.1
   * - ``mre_top`` Vt closing and final stage, 4 threads
     - 1
     - equal to release 1.1, DEF too

``optimize_mirroring`` was the one stage that did not repeat. Its result depended on the session it ran in, not on its own thread count, so it now runs in a fresh single-threaded session on the written database, and the stage applies the orientations that it returns (``mirror_cells``, flow/scripts/load.tcl). Two top placements and two slice placements at four threads then agreed byte for byte.

scripts/compare_builds.py compares two build folders stage file by stage file, with each GDS compared without its dates, and names the first stage of each level that differs. Given the old scratch build of run ``2026-12-23-repeat-1`` against release 1.1, it reports ``mre_top: first stage that differs: 4_place.odb`` and fails.


Two builds of one flow then gave the same design at every stage. Run ``2026-12-23-repeat-2`` was a clean clone of 8007573 built with ``make -j 2 signoff`` from an empty build folder. Run ``2026-12-23-candidate-2`` built dc8f705, whose stage scripts are the same as 8007573's (the later commit changes only a bad-input check's recipe), from the synthesis of ``2026-12-23-candidate-1`` onwards: every partition stage from the floorplan and every top stage was run again. scripts/compare_builds.py on the two build folders::

    mre_slice: every stage the same
    mre_lookup: every stage the same
    mre_top     4_place.odb      same     7e9bd8b6c42325fb 7e9bd8b6c42325fb
    mre_top     6_eco.odb        same     ea864ef9e147d139 ea864ef9e147d139
    mre_top     6_final.gds      same     18c2e406d22a5b2b 18c2e406d22a5b2b
    mre_top: every stage the same
    compare_builds: the two builds are the same

The three synthesis netlists also equal those of ``2026-12-23-release-2``. With no spread between builds, the top's setup margin at SS is not at the mercy of a rebuild. The two builds were made while other runs shared the machine, at the pinned thread counts, which shows that the load does not change the result either.

The flat port reference
-----------------------

``2026-12-23-candidate-3`` left one own-check miss that the specification's bar does not allow, since the job is done only when flat sign-off passes in both modes at both corners: the flat check read -2.4 ps of hold at FF from ``copy1_ready`` to ``u_copy_buffer1/read_pointer[0]``, in func and shift mode, where the top's own sign-off read +3.1 ps. ``2026-12-23-candidate-4``, a clean clone of dceeda2 built with ``make -j 2 signoff`` from an empty build folder, gave the same figures at every level, the record check included, and the same miss.

The two sessions read the same SDC, whose core-port delays count from the register nearest the mean clock arrival (``at_mean_arrival``). The top's sign-off sees only the top's registers; the flat check sees every register and macro clock pin of the strip, and the partitions' registers are clocked earlier than the top's. A flat session of candidate-4's route-stage top with the partitions' netlists and parasitics (run ``2026-12-23-flatref-1``) showed it at FF::

    flat mean core_clk 268.2 ps over 16,132 clock pins: top 3,893 at 292.7, u_lookup 1,959 at 275.2, slices 2,570 each at 256.1 to 259.0
    flat reference u_slice0/u_queue.g_entry[10].job[16]$_DFF_P_/CLK, early arrival 248.1 ps; the top's reference, early 269.2 ps
    copy1_ready -> u_copy_buffer1/read_pointer[0]: hold +5.9 ps in the top's session, -15.0 ps flat

At SS the flat mean lay 10.6 ps before the top's. An estimate of the strip's mean from the partitions' own timing-view sessions did not serve: there the slice's registers sat 114.5 ps after its clock port at FF, against about 150 ps in the flat session, with a sharp clock edge at the port accounting for only some 10 ps of it. So the ECO now reads the strip flat itself (DR-43): after its tap trim it writes the top's netlist, takes the route stage's parasitics and the partitions' netlists and parasitics (written beside their views), and runs one flat session a corner (flow/scripts/flat_reference.tcl, loading as the flat check does). Each session gives the early arrival of the flat check's reference register and of the top register nearest the top's own mean. The ECO's hold repair and the threshold-voltage closing's then move the min delay of every core input by the larger shift (the SDC's 0 ps becomes -15.8 ps here), and sign-off and the flat check read the SDC unchanged. On candidate-4's route-stage database, with 731b706's ECO, closing and final stage run in a scratch folder::

    flat port reference at SS: u_slice1/next_info[64]$_DFF_P_/CLK early at 406.8 ps, top reference u_copy_buffer2/head_data[89]$_DFF_P_/CLK early at 406.5 ps, shift +0.3 ps
    flat port reference at FF: u_lookup/misses[26]$_SDFF_PP0_/CLK early at 246.3 ps, top reference u_copy_buffer0/g_entry[1].entry[68]$_DFF_P_/CLK early at 262.0 ps, shift -15.8 ps
    Timing 6_final SS: setup WNS 7.2 TNS 0.0, hold WNS 21.2 TNS 0.0 ps
    Timing 6_final FF: setup WNS 210.6 TNS 0.0, hold WNS 4.2 TNS 0.0 ps
    Hold buffers 6_final: 4313 cells, 326.2 um2, 10.83% of the top's cell area

A flat session of that scratch top (the flow's own final parasitics for the top, sign-off's for the partitions) read hold +6.5 ps at FF and setup +6.6 ps at SS, against -2.4 and +10.9 ps in candidate-3's flat check. The repair cost 32 hold cells, and the top's setup at SS fell from +12.1 to +7.2 ps in the flow's final timing. These scratch figures only showed the way; the release run below built and checked the change from a clean clone.

Timing views with their wires
-----------------------------

The estimate above led to the cause of the gap between the views and the flat session. The partitions' timing views, which the top's flow and the top's sign-off both read, were written in a session that extracted the parasitics and never read them back (run ``2026-12-23-views-1``, on the slice of ``2026-12-23-candidate-4``)::

    view session as written:     Found 9067 unannotated drivers.  mean core_clk latency 114.5 ps at FF, 201.6 ps at SS
    with the parasitics read:    Found 0 unannotated drivers.     mean core_clk latency 146.2 ps at FF, 260.9 ps at SS
    clock-to-output arcs of the slice's 203 outputs at FF: 36.4 to 90.1 ps longer with the parasitics read, 47.3 ps on average

The flat check reads each level's sign-off parasitics and was not affected, which is why its figures stood apart from the top's own. The session now writes the parasitics, reads them back and stops if a driver with loads is left unannotated (DR-44, e1f2c55, on main again since 4f0a28c with the ECO change of run ``2026-12-24-views-2``); the lookup's first run of the check stopped on seven drivers, five unread input ports and two NAND2 outputs, none with a load, so the check counts only drivers with loads. With the corrected views, the top's tree stage on 731b706's partitions read::

    before:  Timing 5_cts SS: setup WNS -4.3 TNS -4.3, hold WNS 25.6 TNS 0.0 ps;  Hold buffers 5_cts: 3872 cells, 10.03% of the top's cell area
    after:   Timing 5_cts SS: setup WNS 20.4 TNS 0.0, hold WNS 25.5 TNS 0.0 ps;   Hold buffers 5_cts: 3757 cells, 9.35% of the top's cell area

The release commit built twice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``2026-12-23-repeat-3`` built 731b706 a second time, from its own clean clone and an empty build folder, while other runs shared the machine. scripts/compare_builds.py against the release run's build folder::

    mre_slice: every stage the same
    mre_lookup: every stage the same
    mre_top     6_eco.odb        same     9758b7ab975480c9 9758b7ab975480c9
    mre_top     6_final.odb      DIFFERS  8c76e137350b6923 da95a8082b9fdd1e
    mre_top     6_final.def      DIFFERS  215fe683081b1909 085a247d0c4fba63
    mre_top     6_final.gds      DIFFERS  b1e761facea8ee60 f0592d27d84f799e
    mre_top: first stage that differs: 6_final.odb

Every stage up to the ECO gave the same files, and so did the Vt closing's extraction (its SPEF differs only in its date). The closing then kept six threshold-voltage swaps in the release run and five in the repeat: the release run also swapped ``u_copy_buffer0/_2191_`` to ``AOI21x1_ASAP7_75t_L``. Both report the same setup (+7.2 ps at SS) and hold (+4.2 ps at FF) in the flow's final timing, and the repeat's sign-off, SIGNOFF PASS at every level, gave the release run's figures (top +7.8 ps at SS, +4.2 ps at FF, 3,017.0 um2), so the difference leaves no spread in the figures. The cause is the project's own script, not a tool stage: the closing collected each path's cells as database handles and sorted them as strings, which orders them by their addresses in memory, so the swaps were tried in an order that changes from run to run, and a swap is kept only if it still helps when its turn comes. The earlier pair of builds (``2026-12-23-repeat-2``) happened to agree. So release 1.2 does not yet meet the issue's bar of two clean builds with the same GDS. The closing now sorts the cells by name (ed46ad0). Its close and final stages, run twice from the repeat's ECO database in scratch folders (run ``2026-12-24-repeat-4``), wrote the same swap list, database and DEF (6_final.odb ``cb1fb0a64bed`` both times), with six swaps, a different six from the release run's, and the same flow timing (+7.2 ps at SS, +4.2 ps at FF, 4,313 hold cells). A clean build of ed46ad0 against a second one is still to be made.

Candidate builds
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - run
     - commit
     - sign-off misses
   * - ``2026-12-23-candidate-1``
     - 0cce1b1, clean clone
     - ``mre_slice`` clocks: 5 clock pins at 61.2 ps of slew at TT (limit 60), on a BUFx12 leaf of 22 registers up to 21.8 um away. ``mre_top`` clocks: 4 clock pins at 63.0 ps, on a leaf whose farthest register stood 58 um away. ``mre_top`` electrical: 14 pins up to 0.466 ns of slew at SS (limit 0.32), behind HB1xp67 cells of the ECO's last hold repair in the west station's scan hops. Record at every level, since more endpoints are timed (expected).
   * - ``2026-12-23-candidate-2``
     - dc8f705, from candidate-1's synthesis
     - ``mre_slice`` clocks: 4 clock pins at 74.4 ps at TT, on a BUFx16f leaf west of a bank whose registers lie east of it. ``mre_top`` electrical: one pin at 0.401 ns at SS (0.368 ns at FF), a BUFx5 repeater that the ECO left in the west station 190 um from its load in the centre station. Own checks: flat hold at FF -2.7 ps (``copy0_ready`` to ``u_copy_buffer0/copy_last``), top hold cells 11.22%, port-register skew 134.2 ps derated. ``mre_lookup`` is SIGNOFF PASS; the top's clock slew is 41.3 ps and its hold-cell slews are gone.
   * - ``2026-12-23-candidate-3``
     - 6e1337e, from candidate-2's databases
     - none: ``mre_slice``, ``mre_lookup`` and ``mre_top`` are SIGNOFF PASS (the record check not applicable, since the run wrote the record with ``SIGNOFF_ARGS=--record``). Top func setup +13.3 ps at SS, hold +3.1 ps at FF; slice +38.5 / +6.7 ps, clock-pin slew 45.1 ps; lookup +39.1 / +7.2 ps. Own checks: flat hold at FF -2.4 ps on ``copy1_ready`` to ``u_copy_buffer1/read_pointer[0]`` (missed), top hold cells 10.73% (missed), port-register skew 131.6 ps derated (missed); flat setup at SS +10.9 ps, shift +486.9 / +21.1 ps at SS with every clock pin clocked, IR sum, scan shift and reset pass. The clone was moved from 2214f7b to 6e1337e, which changes only the ECO script, before its ECO stage ran.

   * - ``2026-12-23-candidate-4``
     - dceeda2, clean clone
     - none: every level SIGNOFF PASS with candidate-3's figures, the record check included (98.6 minutes). Own checks as in candidate-3: flat hold at FF -2.4 ps (missed, fixed in 731b706, section The flat port reference), top hold cells 10.73% and port-register skew 131.6 ps derated (missed).

   * - ``2026-12-23-candidate-5``
     - e1f2c55, two clean clones
     - none reached: both builds stopped in the top's ECO, in the repair_design after the hold ladder, with ``RSZ-0074 Failed to build tree from global routes for pin 'u_hub/u_core/place1011/Y' and net 'u_hub/u_core/net1010' ... found route to 1 pins, expected 23``. The corrected views (section Timing views with their wires) had given the tree stage +20.4 ps of setup at SS and 9.35% hold cells, and the ECO's flat reference a shift of -16.4 ps at FF. The same ECO with the incremental route ended and started again before that repair, run on the first build's route-stage database, stopped at the same net, so the change was reverted (928e9ad) and release 1.2 is built without it.
   * - ``2026-12-24-views-2``
     - e1f2c55 with the ECO's last repair_design on placement estimates, from candidate-5's route-stage database; 4f0a28c holds both changes and also ed46ad0's order in the Vt closing, which this build did not have
     - none: every level SIGNOFF PASS. Top func +23.8 ps at SS / +9.9 ps at FF, shift +467.4 / +9.9 ps; flat +23.5 ps at SS / +2.8 ps at FF in both modes, 0 of 16,318 clock pins without arrival; tap skew 3.6 ps nominal; own checks miss the port-register skew (130.8 ps derated) and the top's hold cells (10.54%; 7.65% over all levels). Built after the release run, on main since 4f0a28c; its own release run is still to be made.

Each miss was fixed at its cause before the next build: heavy slice leaves take BUFx16f (e5e173f, with dc8f705 mending a variable clash that a trial run caught, STA-2203), the top moves a register more than 45 um from its leaf to a nearer one (e5e173f), the ECO repairs slew once more after its hold repair (e5e173f), the registers of a slice leaf across a bank get their own leaf buffer on their side (2214f7b, which took the slice's worst clock-pin slew from 74.4 to 45.1 ps in ``signoff run --only clocks,slack``), and a weak buffer on a net over 150 um takes BUFx12f in the ECO (6e1337e, which on candidate-2's database picks exactly the one failing repeater).
