Towards release 1.2
===================

Release 1.2 is to time shift mode on every register, build each partition to the port budgets that the current top leaves it, and build the same top from every clean clone. The first and the last are done and shown below. The release itself is not cut yet. The builds of this work missed sign-off on a few clock-pin and signal slews, each fixed at its cause in turn (section Candidate builds), and the latest, ``2026-12-23-candidate-3`` on commit 6e1337e, is SIGNOFF PASS at every level, its figures now the record. Its release run from a clean clone, with a second clean build to compare against, is the next step; release 1.1 (commit 1482e29) stays the signed-off release until then.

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

Each miss was fixed at its cause before the next build: heavy slice leaves take BUFx16f (e5e173f, with dc8f705 mending a variable clash that a trial run caught, STA-2203), the top moves a register more than 45 um from its leaf to a nearer one (e5e173f), the ECO repairs slew once more after its hold repair (e5e173f), the registers of a slice leaf across a bank get their own leaf buffer on their side (2214f7b, which took the slice's worst clock-pin slew from 74.4 to 45.1 ps in ``signoff run --only clocks,slack``), and a weak buffer on a net over 150 um takes BUFx12f in the ECO (6e1337e, which on candidate-2's database picks exactly the one failing repeater).
