Release 1.2.1
=============

Release 1.2.1 is commit 67e7623, and its release run is ``2026-12-24-release-4``. It is release 1.2 with the two fixes that release 1.2 left open: the partitions' timing views carry their wire parasitics (design review DR-44), and the top's threshold-voltage closing tries its swaps in the order of the cells' names (DR-45). The top's ECO also runs its last slew repair on placement estimates, which the corrected views needed (section Candidate builds of the release 1.2 record, run ``2026-12-23-candidate-5``). The RTL, the constraints and the port budgets are those of release 1.2. Every level is SIGNOFF PASS, also under the release bars, and a second clean build of the same commit gave the same files at every stage of every level, the top's GDS included. The project's own checks pass but for the two misses that stand after three attempts: the port-register skew across the hierarchy and the top's hold cells.

Release run
-----------

A clean clone of 67e7623 with an empty build folder ran ``SIGNOFF_ARGS=--record make -j 2 signoff`` (93 minutes), so that runs/signoff.csv, the record that sign-off compares with, is written by the release run itself. ``make handoff`` (9 minutes) and ``signoff run signoff/LEVEL.toml --release`` on every level, each with its own output folder, followed on the same build folder, the partitions side by side and then the top. The clone stood where the locked limits are found, so the lock check compared them and passed at every level (it had nothing to compare in release 1.2's run). Run ``2026-12-24-repeat-5`` built the same commit from a second clean clone at the same time (section Two clean builds).

Sign-off of each level, WNS with TNS in brackets, in ps; the endpoints are those with a slack in sign-off's report, output ports left out as in the release 1.2 record, and the clock pins are the register clock pins, macros left out:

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
     - +23.8 (0)
     - +32.0 (0)
     - +209.2 (0)
     - +9.9 (0)
     - 8,819 / 8,815
     - 0 of 4,079
   * - ``mre_top``, shift
     - +467.4 (0)
     - +32.0 (0)
     - +668.4 (0)
     - +9.9 (0)
     - 12,919 / 12,731
     - 0 of 4,079
   * - flat check, func
     - +23.5 (0)
     - +32.0 (0)
     - +213.5 (0)
     - +2.8 (0)
     - not counted
     - 0 of 16,318 register and macro clock pins
   * - flat check, shift
     - +467.4 (0)
     - +32.0 (0)
     - +668.4 (0)
     - +2.8 (0)
     - not counted
     - 0 of 16,318 register and macro clock pins

The partitions' figures are release 1.2's to the tenth of a ps: their flows did not change. Every register clock pin had a clock arrival in release 1.2 too, so the counts before and after are the same here; the shift-mode change that brought them from 14,426 of 16,298 without an arrival to none is in the release 1.2 record.

Against release 1.2:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (``2026-12-23-release-3``, 731b706)
     - release 1.2.1 (``2026-12-24-release-4``, 67e7623)
   * - ``mre_slice`` func setup at SS / hold at FF; shift
     - +38.5 / +6.7 ps; +5,141.5 / +6.7 ps
     - the same
   * - ``mre_lookup`` func setup at SS / hold at FF; shift
     - +39.1 / +7.2 ps; +4,758.7 / +8.0 ps
     - the same
   * - ``mre_top`` func setup at SS / hold at FF; shift
     - +7.8 / +4.2 ps; +484.7 / +4.2 ps
     - +23.8 / +9.9 ps; +467.4 / +9.9 ps
   * - flat func setup at SS / hold at FF
     - +6.6 / +6.5 ps
     - +23.5 / +2.8 ps
   * - flat shift, clock pins without arrival
     - 0 of 16,318 register and macro pins
     - 0 of 16,318
   * - hold cells: slice / lookup / top / all levels
     - 7.03% / 4.40% / 10.81% / 7.72%
     - 7.03% / 4.40% / 10.54% / 7.65%
   * - H-tree tap skew at SS, nominal / derated
     - 13.4 / 44.2 ps
     - 3.6 / 34.6 ps
   * - port-register skew, nominal / derated
     - 86.9 / 130.7 ps (missed)
     - 86.6 / 130.8 ps (missed)
   * - insertion delay, nominal / derated
     - 515.8 / 541.6 ps
     - 511.0 / 536.6 ps
   * - top cell area
     - 3,017.0 um2
     - 3,010.3 um2
   * - static drop, top / summed, VDD
     - 1.219% / 1.543%
     - 1.219% / 1.543%
   * - power, whole strip at TT
     - 135.2 mW
     - 135.2 mW
   * - two clean builds of the release commit
     - the same files up to the top's ECO; the Vt closing kept six swaps in one and five in the other
     - the same files at every stage of every level, GDS included

The top's setup at SS rose from +7.8 to +23.8 ps and its hold at FF from +4.2 to +9.9 ps: with the parasitics in the views, the top's flow sees the slices' registers where they are clocked, so its tree stage read +20.4 ps of setup at SS where release 1.2's read -4.3 ps, with fewer hold cells (3,757 against 3,872). The flat hold at FF fell from +6.5 to +2.8 ps, on a path from a slice into the top's copy buffer (``u_slice2/copy_handle[3]`` to ``u_copy_buffer2/head_data[5]``), which the top's own sign-off reads through the slice's view and the flat check through the slice's netlist and parasitics; the ECO's flat port reference moved the core inputs' min delay by -16.4 ps at FF (-15.8 ps in release 1.2). The threshold-voltage closing kept no swap (none in its setup and its hold round, from +17.5 ps of setup and +6.5 ps of hold in its own session), so the order that DR-45 fixed had nothing to decide in this build; the pair of scratch runs in the release 1.2 record (``2026-12-24-repeat-4``) is what shows the fixed order with swaps to make.

Own checks of the release run: flat timing passes in both modes at SS and FF; scan shift passes on every chain (4 + 4 partition chains and 25 flat top chains); the four-state reset simulation passes; the IR sum passes (1.543% on VDD, 1.324% on VSS, against 3%); the clock targets pass tap skew (3.6 ps nominal) and insertion delay (536.6 ps derated) and miss the port-register skew (130.8 ps derated against 100 ps); the design targets pass but for the top's hold cells (10.54%). A few lines of the release run's reports::

    SIGNOFF PASS mre_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mre_lookup: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mre_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS mre_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults        (--release)
    SIGNOFF PASS mre_lookup: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults       (--release)
    SIGNOFF PASS mre_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults               (--release)
    Timing 6_final SS: setup WNS 17.5 TNS 0.0, hold WNS 32.0 TNS 0.0 ps
    Timing 6_final FF: setup WNS 212.7 TNS 0.0, hold WNS 9.9 TNS 0.0 ps
    flat port reference at FF: u_lookup/key2[34]$_DFF_P_/CLK early at 247.1 ps, top reference u_copy_buffer1/g_entry[2].entry[5]$_DFF_P_/CLK early at 263.4 ps, shift -16.4 ps
    flat_timing: FF func passed        all paths  213.5  2.8   (setup, hold ps)
    register and macro clock pins without a clock arrival: 0 of 16318
    MISS: mre_top: hold buffers are 10.54% of cell area, not under 10%
    MISS: port-register skew 130.8 ps derated, over 100

Timing views one corner a session
---------------------------------

Each partition's timing view is written in an OpenROAD session of its own for each corner, from the functional SDC without its driving cells, with the extracted parasitics read back (flow/top.mk, section Partition views, and flow/scripts/partition_views.tcl). With several corners loaded in one session, the fast view would take the slow corner's clock-to-output and hide hold misses at the top. The release run's views keep their corners apart; the range of each view's output arcs, in ps:

.. list-table::
   :header-rows: 1

   * - view
     - SS
     - TT
     - FF
   * - ``mre_slice``, 205 arcs
     - 187.8 to 839.9
     - 129.2 to 560.4
     - 96.6 to 404.1
   * - ``mre_lookup``, 152 arcs
     - 174.8 to 817.1
     - 121.3 to 544.2
     - 91.6 to 394.6

Two clean builds
----------------

Run ``2026-12-24-repeat-5`` was a second clean clone of 67e7623 with an empty build folder, built with ``SIGNOFF_ARGS=--record make -j 2 signoff`` beside the release run, both at the flow's pinned thread counts. scripts/compare_builds.py on the two build folders::

    mre_slice: every stage the same
    mre_lookup: every stage the same
    mre_top     6_route.odb      same     5c77d1a30ff610ea 5c77d1a30ff610ea
    mre_top     6_eco.odb        same     d60fb83bb17c53ca d60fb83bb17c53ca
    mre_top     6_final.odb      same     f44f0fd44b67aaa4 f44f0fd44b67aaa4
    mre_top     6_final.def      same     0f644dda1adf0104 0f644dda1adf0104
    mre_top     6_final.gds      same     9e27273157c801e2 9e27273157c801e2
    mre_top: every stage the same
    compare_builds: the two builds are the same

Both builds ended SIGNOFF PASS at every level with the same figures, and both wrote the same runs/signoff.csv. This meets the release 1.2 issue's bar of two clean builds with the same GDS, which release 1.2 itself missed in its threshold-voltage closing (DR-45). The setup margin of the top at SS (+23.8 ps) thus has no spread between builds of one commit; the earlier spread (+26.9 against +16.9 ps in release 1.1) came from the stages fixed in DR-42 and DR-45.
