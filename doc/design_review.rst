Matelica-MRE design review
==========================

The plan was reviewed before design work by reviewers who had no part in it and were given only the requirements and the plan. They worked concrete cases through it and reported only faults they could show. A second reading of the plan against the requirements found five more cases (DR-12 to DR-16). Each finding below has been fixed in the specification, and each names the test or run that covers it. Bench runs are named by their plusargs.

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

Checked and found sound
-----------------------

The reviewers found these parts of the plan sound: the first-copy latency of 12 cycles, the 9-cycle credit loop against 12 queue entries, the full fan-out walk at 16 cycles with one bitmap fetched ahead, the table index widths, the macro outlines and areas, the partition and strip outlines at 54% and 52%, the lookup's macro row within its width, the edge pin counts, the SRAM and hash stage timing, and the port budgets.
