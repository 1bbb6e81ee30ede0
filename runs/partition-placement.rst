Partition placement at 840 ps
=============================

These runs took ``mre_slice`` and ``mre_lookup`` from synthesis to placement at SS, with scan flip-flops, clock gates, 5% OCV and the SDC's uncertainty, and ideal clocks. Hold was not repaired at this stage.

Slice
-----

The first run (``2026-12-21-slice-1``, ``JOB_QUEUE_DEPTH`` 12, 88 um tall) gave 7,240 cells and +42.0 ps. The size is far below the plan's 20,000 cells, so the queue went to 16 entries, the top of the accepted range (``2026-12-21-slice-2``, 8,627 cells, +28.5 ps). The worst path then was the queue's read index fanning out to the 16-way select into the fetch register::

    28.5       9  u_queue.read_index[1]$_SDFFE_PP0P_/QN -> fetch_info[27]$_DFF_P_/D

Three buffer levels on the read index took 376 ps of the 753 ps arrival. The partitions were then lowered to 74 um so that the strip comes to about 5:1 (see the Floorplan section of the specification). The slice grew to 68.3 um wide and the same path lost 20 ps to the longer spread of the queue (``2026-12-21-slice-3``)::

    worst setup slack 8.6 ps
    total negative slack 0.0 ps
     8.6      10  u_queue.read_index[1]$_SDFFE_PP0P_/QN -> fetch_info[95]$_DFF_P_/D

A one-hot or duplicated read index would win this back if the clock tree and routing need it.

Lookup
------

The first placement (``2026-12-21-lookup-1``) missed by 72 ps on the bucket hash::

    desc[44] -> g_way[2].bank_address[2]    15 to 18 levels

The hash was written as a shift-and-XOR loop, which synthesis kept as a chain of 12 XOR gates. A setup repair at placement brought the run to +8.7 ps (``2026-12-21-lookup-2``). The RTL then got the independent per-way polynomial hash of review finding DR-18, written as one XOR reduction per bucket bit under a constant mask, which maps to a balanced tree of 5 levels (``2026-12-21-lookup-3``, +39.6 ps). At 74 um the lookup is 185.3 um wide and its worst path is the table read-back select (``2026-12-21-lookup-4``)::

    worst setup slack 2.4 ps
     2.4      10  request_addr[10]$_DFF_P_/QN -> tbl_rsp_data[27]$_SDFF_PP0_/D

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - die (um)
     - utilization
     - WNS (ps)
   * - ``2026-12-21-slice-1``
     - 7,240
     - 52.7 x 88.0
     - 54%
     - +42.0
   * - ``2026-12-21-slice-3``
     - 8,627
     - 68.3 x 74.0
     - 54%
     - +8.6
   * - ``2026-12-21-lookup-1``
     - 7,360
     - 168.0 x 88.0
     - 49%
     - -72.0
   * - ``2026-12-21-lookup-4``
     - 7,969
     - 185.3 x 74.0
     - 52.3%
     - +2.4

Not checked in these runs: hold (the worst was -8.8 ps before any repair), clock latency, routing and parasitics.
