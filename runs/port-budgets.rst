Partition sign-off against the port budgets
===========================================

Until this run each partition's sign-off timed its ports at the starting budgets of its mode SDC, 45% of the period (378 ps in func mode, 4,500 ps in shift mode), and did not read the budgets that the routed top leaves it. The hand-off of release run ``2026-12-23-release-1`` wrote those budgets from flat timing, and its tables showed several groups on either side of 378 ps: the slice's reset at 460 ps and scan input at 570 ps, its copy ready at 189 ps, and hold budgets from -20 to 123 ps against 0 ps.

Fix
---

We committed the budget SDC of each partition, written by ``make budgets`` from that hand-off's tables, and each partition's sign-off reads it after the mode's own SDC with ``budget_mode`` set in the mode's variables. A second ``set_input_delay`` on a port with the same clock and edge replaces the first, reference pin included, so the budget SDC needs no change to the mode SDC. The partition's flow still reads only the mode SDC. The 45% limit on every port is gone. In its place the same script writes the port limits of each group and mode at its budget into a file that the sign-off configuration includes, and the catch-all entry gives only the driver and the load, so a port outside every group fails the sdc check.

Run ``2026-12-23-budgets-1`` is ``signoff run --only timing`` on both partitions, on the routed databases of the release run (the build folder's ``6_final.odb`` of each partition is byte-identical to the release build's). Both end in SIGNOFF PARTIAL with every timing check passed::

    PASS  slack        36 of 36 items passed, 45 s
    PASS  sdc          20 of 20 items passed, 84 s
    figures: period_ns=0.84 setup_slack_ns=0.013598 hold_slack_ns=0.002856 timed_endpoints=10956 exceptions=2 excepted_endpoints=0
    SIGNOFF PARTIAL mre_slice (not signed off): 8 passed; not run: lock, design, bench, ...

    PASS  sdc          20 of 20 items passed, 90 s
    figures: period_ns=0.84 setup_slack_ns=0.03931 hold_slack_ns=0.000495 timed_endpoints=9272 exceptions=2 excepted_endpoints=0
    SIGNOFF PARTIAL mre_lookup (not signed off): 8 passed; not run: lock, design, bench, ...

The same command with ``--record`` gave the same figures and renewed the timing rows of runs/signoff.csv. The slice's setup WNS moved by 17.4 ps, more than the record check allows, so a whole run would have failed that check against the release figures. ``signoff run --early`` on the placed slice and the synthesised lookup also passes its sdc, constrained and exceptions checks with the budgets.

The limits were seen to bind once, in an early run of the slice on a copy of its configuration whose func mode left out the budget SDC and whose limits left out the copy-ready group. The sdc check failed as it must::

    fail input_delay/func: copy_ready: no [[timing.port]] gives input_ns (the SDC has [0, 0.378] ns as written at SS); core_reset: [0, 0.378] ns as written at SS (min at most 0.123, max at least 0.46); ...
    fail input_delay/shift: copy_ready: no [[timing.port]] gives input_ns (the SDC has [0.018, 0.195] ns as written at SS)

Results
-------

Setup and hold WNS from ``report.json``, release run at the starting budgets against this run:

.. list-table::
   :header-rows: 1

   * - level and mode
     - setup at SS
     - hold at SS
     - setup at FF
     - hold at FF
   * - ``mre_slice``, func
     - +37.4 -> +13.6 ps
     - +33.7 -> +33.7 ps
     - +259.6 -> +135.6 ps
     - +2.9 -> +2.9 ps
   * - ``mre_slice``, shift
     - +5,122.1 -> +5,243.6 ps
     - +33.7 -> +33.7 ps
     - +5,297.6 -> +5,365.6 ps
     - +2.9 -> +2.9 ps
   * - ``mre_lookup``, func
     - +39.3 -> +39.3 ps
     - +19.1 -> +39.2 ps
     - +255.9 -> +247.3 ps
     - +2.1 -> +2.5 ps
   * - ``mre_lookup``, shift
     - +5,107.1 -> +5,201.0 ps
     - +19.1 -> +32.4 ps
     - +5,293.9 -> +5,350.1 ps
     - +2.1 -> +0.5 ps

- The slice's worst setup at SS in func mode is now a port path, ``scan_in[0]`` to ``in_job[48]`` (scan input), at +13.6 ps. The flat check reads the same group at +4.3 ps, ``scan_in[17]`` to ``u_slice3/in_job[57]`` through the partition pin ``scan_in[1]``, and the partition's own check reads that pin to that register at +24.7 ps. The budget is read at the input of the first cell inside, so what the partition's session computes from there on differs from the flat session. That first cell (``hold2650``) takes 56.3 ps in the flat session, behind the slow edge of the top's long wire, and 25.8 ps in the partition's, behind the SDC's BUFx2 driving cell. The capture clock is also derated over the H-tree in the flat session (arrival 410.4 ps against 242.7 ps). A partition's own check can therefore read about 20 ps more than the flat check on a port path, and flat timing stays the bar for paths between the levels.
- The lookup's worst hold, +0.5 ps at FF in shift mode from ``desc_valid`` to ``item0``, comes from the descriptors' -min of -10 ps. That is the SS figure, which the budget SDC applies at FF too, where the flat check reads +36.9 ps.
- The lookup's hold at SS and FF rose because ``core_reset``, its worst hold path in the release run, now has a -min of 80 ps in func mode and 70 ps in shift mode instead of 0 ps.

Not run
-------

Only the timing checks ran. The function, logic, layout and deck checks and the record check were not run, because the budgets change no database and no RTL. The shift budgets rest on the few port registers that the flat session clocks in shift mode (18 of 348 in the lookup), and the scan ports in shift mode and the scan enable keep the mode SDC's delays, as stated in the integration notes under Port budgets of the partitions.
