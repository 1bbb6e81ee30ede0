Release 1.1
===========

Release 1.1 is commit 1482e29. Its release run, ``2026-12-23-release-2``, was made on a clean clone of that commit with an empty build folder, following the README only:

.. code-block:: text

    make -j 2 signoff
    make handoff
    signoff run signoff/mre_slice.toml --release
    signoff run signoff/mre_lookup.toml --release
    signoff run signoff/mre_top.toml --release

``make -j 2 signoff`` took 73 minutes and ended with ``signoff: not passed: checks``: every level is signed off, and two of the project's own checks miss. Its last lines for the levels::

    SIGNOFF PASS mre_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mre_lookup: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mre_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check compares the project with the locked limits beside the project's folder. The clone stood elsewhere, so it had nothing to compare; it passed in the sign-off runs made in place, such as that of ``2026-12-23-top-26``. The layout pictures are not part of ``make signoff`` and were made afterwards in the same clone (``make build/mre_top/6_final.png build/mre_slice/6_route.png build/mre_lookup/6_route.png``).

What changed since release 1.0 is in the top closure record (section Third pass) and the port budgets record: the routed stages read the SDC after their parasitics, the top's tree has a root for each band with LVT gated branches and small leaves, the port-window trim speeds a late leaf's whole branch, the scan-enable buffers stay in their fences, and the partitions are signed off against the port budgets that the top leaves them.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - ``mre_slice``
     - ``mre_lookup``
     - ``mre_top``
   * - verdict
     - PASS
     - PASS
     - PASS
   * - func setup / hold WNS at SS
     - +13.6 / +33.7 ps
     - +39.3 / +39.2 ps
     - +26.9 / +25.4 ps
   * - func setup / hold WNS at FF
     - +135.6 / +2.9 ps
     - +247.3 / +2.5 ps
     - +209.9 / +10.6 ps
   * - shift setup / hold WNS at SS
     - +5,243.6 / +33.7 ps
     - +5,201.0 / +32.4 ps
     - +482.4 / +25.4 ps
   * - shift setup / hold WNS at FF
     - +5,365.6 / +2.9 ps
     - +5,350.1 / +0.5 ps
     - +675.4 / +10.6 ps
   * - DRC, LVS
     - 0 markers judged, pass
     - 0 markers judged, pass
     - 0 markers judged, pass
   * - IR drop, VDD / VSS
     - 0.325 / 0.346%
     - 0.332 / 0.297%
     - 1.218 / 0.985%
   * - clocks
     - port skew 19.8 ps, clock-pin slew 50.6 ps
     - port skew 15.2 ps, clock-pin slew 35.6 ps
     - port skew 29.8 ps, clock-pin slew 52.5 ps
   * - cell area, die area
     - 1,566.7 um2, 4,827 um2
     - 1,495.7 um2, 13,970 um2
     - 3,002.2 um2, 45,433 um2
   * - power
     - 19.91 mW
     - 52.08 mW
     - 135.2 mW, every level counted

The partitions' setup and hold are timed against the committed port budgets (port budgets record). The DRC counts are those judged: markers in the rules that stock blocks break too are listed by sign-off and not judged.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, func SS / FF (setup, hold)
     - +10.2 / +25.4 ps, +217.7 / +2.5 ps: pass
   * - flat timing, shift SS / FF
     - +482.4 / +36.0 ps, +675.4 / +2.8 ps: pass
   * - clock targets at SS
     - tap skew 6.2 ps nominal (40.1 derated), insertion delay 495.1 ps nominal (519.9 derated): pass; port-register skew across the hierarchy 89.2 ps nominal and 133.7 ps derated against 100 ps: missed
   * - design targets
     - top hold cells 4,056 (310.8 um2) are 10.35% of the top's 3,002.2 um2 against 10%: missed; slice 7.93%, lookup 4.20%, all levels 8.09%; SLVT 0%; widest plain top area 11.880 um
   * - IR sum, VDD / VSS
     - 1.550 / 1.330% against 3%: pass
   * - scan shift
     - 4 + 4 partition chains and 25 flat top chains: pass
   * - four-state reset
     - pass

H-tree tap-skew report of the routed top (``build/handoff/mre_top/htree_skew.rpt``)::

    tap       pin                                       nominal    early     late
    u_slice0  u_slice0/core_clk                           182.7    166.8    198.6
    u_slice1  u_slice1/core_clk                           182.3    166.4    198.1
    u_lookup  u_lookup/core_clk                           186.0    170.2    201.9
    u_slice2  u_slice2/core_clk                           178.7    162.0    195.4
    u_slice3  u_slice3/core_clk                           179.0    162.2    195.7
    top       clock_pad2174/A                             183.2    165.9    200.5

    tap skew nominal 7.4 ps (limit 20, design 10)
    tap skew derated 39.9 ps (latest late against earliest early)

The flow's report reads the taps on its own extraction (7.4 ps); the clock-targets check reads them on sign-off's parasitics (6.2 ps).

Flat timing at SS in func mode (``build/handoff/mre_top/flat/SS.func.log``)::

    SS func                        setup ps    hold ps
    all paths                          10.2       25.4
    into u_lookup                     124.6       47.5
    out of u_lookup                   147.6      120.3
    into u_slice3                      10.2      121.7
    out of u_slice3                    14.6      161.3
    worst setup: top scan_in[16] -> u_slice3 u_slice3/in_job[48]$_DFF_P_/SI

and at FF::

    FF func                        setup ps    hold ps
    all paths                         217.7        2.5
    worst hold: u_lookup u_lookup/request_half_select[14]$_SDFF_PN0_/QN -> u_lookup u_lookup/g_way[6].u_way.bank_write$_DFF_P_/SI

Hand-off
--------

``make handoff`` took 7 minutes and listed 35 views in ``build/handoff/MANIFEST.txt``: for each level GDS (the top's merged with the partitions'), LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC by mode; the partitions' budget SDCs and ``port_budgets.rst``; the flat path reports at SS and FF in both modes; the H-tree tap-skew report.

Release bars
------------

``signoff run --release`` on each level, each with its own output folder::

    SIGNOFF PASS mre_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mre_lookup: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mre_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The two own-check misses, the port-register skew across the hierarchy and the top's hold-cell share, are not sign-off checks and stay listed in signoff/pending and the README.
