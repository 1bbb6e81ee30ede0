Core-reset crossing of the hub
==============================

The hub's core-reset crossing let a core-side table write that had ended with ERROR reach the tables after a core reset shorter than a core cycle, and let ``HUB_STATUS.core_up`` read 1 in the first fabric cycles after such a reset (design review DR-46). The fabric side learnt of a core reset only through ``core_up``, which falls at the fourth ``core_clk`` edge of the reset and then crosses two ``fab_clk`` stages. A transfer captured in that window raised its request on the stale value, the core side, out of its own reset and armed, started it, and the lookup held it through the 256-cycle clear and applied it afterwards. The fabric side had by then seen ``core_up`` low and ended the transfer with ERROR.

Fix
---

- The core side starts a request only while its own ``core_up`` is high (522266d).
- ``core_rst_n`` has a second reset synchroniser, on ``fab_clk``. The fabric side's transfer control reads it through a two-stage ``mre_sync`` and counts the core side as down for two more cycles after it releases, by when the fall of ``core_up`` has crossed. ``HUB_STATUS`` reads the synchroniser itself (522266d, and 0e8456e for the two settle cycles, which replaced a wait for the crossed ``core_up`` to read low that never ended if ``fab_clk`` stopped through the reset).
- A core-side transfer raises its request only at its second look at that view and is refused at either look when the view is down (ae2a492). The review of the change found that with one look a core reset during a ``fab_clk`` stop was missed for a transfer at the first edge after the restart (DR-47).

Core-side transfers take one ``fab_clk`` cycle more. Transfers that the fabric side serves alone keep their wait states. The SDC keeps the one-period bound on every path from ``core_rst_n``, and its comment now names both synchronisers and the read-data path. No exception was added.

Bench
-----

``+test=core_reset`` gained three parts, each written from the documents by a helper that had not written the RTL, and each seen to fail on the hub it was written against:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - part
     - before the fix
     - with the fix (ae2a492)
   * - 120 pulses of 150 or 400 ps against core-side writes with the address phase 0.05 to 4 ns after the fall
     - 02e67e4: 48 writes that ended with ERROR read back as written after the clear (address phases 2.39 to 3.97 ns after the fall); ``desc_ready`` first high at edge 265 or 266 after the stored hash and ``DRAIN`` writes
     - every write ends with ERROR and reads zero after the clear; ``desc_ready`` first high at edge 264
   * - 40 pulses of 0.1 to 4 ns, each followed by eight ``HUB_STATUS`` reads from the first ``fab_clk`` edge after the rise
     - 02e67e4: 39 of 40 pulses read a stale 1
     - ``core_up`` reads 0 until core edge 24 and its crossing
   * - 49 stops of ``fab_clk`` over a pulse of 0.1 or 30 ns, restarts 6 ns to 2 us after the rise
     - 0e8456e: all five writes at restart edge 1 ended with ERROR and were stored
     - writes at restart edges 1 to 5 end with ERROR without a trace, at edge 6 with OKAY

All twelve runs pass under ``signoff`` (bench, 16 of 16 items). The top's mutant draw on ae2a492 catches 29 of 30 and 19 of 20. The new ``HUB_STATUS`` reads catch ``u_core_reset_fab_sync.stage2`` stuck at 0, which the bench as it stood let pass, and ``u_station_centre.reset`` stuck at 0, which survived one draw on 0e8456e, is listed in the Matelica-MRE testbench runs, section Surviving mutants, with the reason that no port can show it. The reference model cleared the hash staging register on a core reset, against the interface note, and now keeps it; no case file changed with that.

Review of the change
--------------------

The change altered the plan's reset scheme, so a reviewer given only the requirements, the plan and the change worked cases through it in a zero-delay simulation of its own (design review, DR-47 to DR-52). DR-47 needed the second look above. The others are settled in the documents: the shortest ``core_rst_n`` pulse that sets both synchronisers, ``core_clk`` at no less than 800 MHz through a core reset, the synchronisers named in the integration notes, the interface note's list of ERROR cases, and the count of 16 cycles from edge 8. The reviewer's runs on ae2a492 gave no fault in 7,920 sweep cases, 1,560 cases of two resets close together, 99 ``fab_clk`` stops and three power-ups. Its fabric-reset sweep reported six cases, the same six as on the hub before the second look, in which the reviewer's own bus model was not reset with the fabric side.

Layout runs
-----------

The hub lies in the top, so only the top's layout changes. The build cache of release 1.2.1 was gone, so every level was built again.

``2026-12-24-hub-1`` built both partitions from 02e67e4 (the release 1.2.1 sources) and the top from d73d6fe, whose hub is that of 0e8456e, in one build folder. The top reached its final stage at +21.6 ps setup at SS and +11.2 ps hold at FF in the flow's own report, with hold cells at 9.64% of its cell area. Sign-off's timing, crossing, structure and equivalence items passed on it (setup +24.6 ps at SS, hold +11.2 ps at FF). The other items were not run on this build.

``2026-12-24-hub-2`` built every level from a clean clone of 3d8ee85 with an empty build folder (hub of ae2a492). The partitions' stage files, from synthesis to GDS, are the same as hub-1's (scripts/compare_builds.py), and their pictures are the same as release 1.2.1's. Once the build reached sign-off, that sign-off was stopped, and a clean clone of d0bf5c6 ran ``SIGNOFF_ARGS=--record make -j 2 signoff`` on the same build folder (54 minutes). Make rebuilt nothing there, since the two commits differ only in the testbench, the model, its cases and the documents; the dates of every stage database, GDS and view were the same before and after. ``make handoff`` (35 views in its manifest) and ``signoff run --release`` on every level followed, the partitions side by side and then the top, in 42 minutes. Each level passed under the release bars, with the lock compared and the record matched: ``mre_slice`` and ``mre_lookup`` 29 items, ``mre_top`` 30 items. The project's continuous integration passed on a clean clone of the records commit with an empty home folder (``ci: 6 passed, 0 failed``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.2.1 (``2026-12-24-release-4``)
     - ``2026-12-24-hub-2``
   * - ``mre_top`` sign-off, func setup at SS / hold at FF
     - +23.8 / +9.9 ps
     - +11.5 / +10.4 ps
   * - ``mre_top`` sign-off, shift setup at SS / hold at FF
     - +467.4 / +9.9 ps
     - +453.2 / +10.4 ps
   * - ``mre_slice``, ``mre_lookup`` sign-off
     - +38.5 / +6.7 ps, +39.1 / +7.2 ps
     - the same
   * - flat, func setup at SS / hold at FF
     - +23.5 / +2.8 ps
     - +8.6 / +2.6 ps
   * - top cell area, hold cells
     - 3,010.3 um2, 10.54% (missed)
     - 2,994.2 um2, 9.65%
   * - H-tree tap skew at SS, nominal / derated
     - 3.6 / 34.6 ps
     - 6.5 / 37.9 ps
   * - port-register skew, nominal / derated
     - 86.6 / 130.8 ps (missed)
     - 84.9 / 128.1 ps (missed)
   * - insertion delay, nominal / derated
     - 511.0 / 536.6 ps
     - 505.5 / 530.8 ps
   * - power, static drop
     - 135.2 mW; VDD top 1.219%, summed 1.543%
     - the same

The top's worst setup path now runs from scan chain 23's last flop to ``scan_out[23]`` (+11.5 ps at SS). The hub's new flops moved the top's chain bands, and chain 23's band, the easternmost, ends on a flop of ``u_copy_buffer3`` in the south band, about 300 um from the chain's output pin at mid-strip. The path was -6.9 ps after the clock tree and was repaired by the flow. Placing chain ends next to their pins would give this margin back, and was not tried here.

From sign-off's netlist and parasitics of the top, scripts/reset_pin_slew.tcl gives the slew at SS on the four set pins of the two ``core_rst_n`` synchronisers: 72.7 to 73.3 ps falling and 91.7 to 92.2 ps rising. The kit's minimum pulse width for those pins is at most 93 ps at that slew, and the integration notes ask for 150 ps. The difference between the reset net's rising and falling delays was not measured.

Not checked
-----------

- No gate-level or delay simulation of a short ``core_rst_n`` pulse: the bench and the review ran without delays. Sign-off's gate-level runs of the bench, which include the new sweeps, pass without delays.
- The bench runs ``core_clk`` at its rated 1.19 GHz only (DR-49), and stops ``fab_clk`` only at idle with a core reset inside the stop.
- The second clean build that showed release 1.2.1's build to repeat was not made for this layout. hub-1's top differs in its hub, so it shows only that the partitions repeat.
