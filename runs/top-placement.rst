Top placement at 840 ps
=======================

These runs placed ``mre_top`` with the partitions as hardened blocks, read through views written from their placed databases, one corner a session. The views assume ideal clocks, so their clock-to-output arcs hold no insertion delay and must be written again after the partitions' clock trees.

Reset gate across the strip
---------------------------

The first run (``2026-12-21-top-1``) missed by 228 ps::

    -227.9       6  u_reset_pipeline/port_open$_DFF_P_/QN -> copy3_valid
    -224.2       6  u_reset_pipeline/port_open$_DFF_P_/QN -> copy0_valid

One gate register in the reset pipeline, at the middle of the north band, gated all four copy valids on the south edge, each with 380 ps of output delay. Each retiming buffer now registers its own ``copy_valid`` from the head's next valid and the gate's next state. The cycle behaviour is unchanged and the port is driven from beside it. Flow changes to the fences and port buffering brought the next run to -14.0 ps on the same paths before that RTL change landed (``2026-12-21-top-2``).

South band
----------

With six entries of 232 bits, each copy buffer took 680 um2, and a floorplan run with those buffers and 88 um partitions sized the south band at 22.7 um at 60% utilization, for a die of 416.9 x 119.3 um and an aspect of 3.5:1. The buffer now keeps five entries of the 108 header bits that vary and rebuilds the rest at the port (review findings DR-17 and DR-22), which brought each buffer to 460 um2 and the south band to 14.0 um. Together with 74 um partitions the strip is 477.4 x 96.9 um, 4.92:1.

Result
------

``2026-12-21-top-3``::

    worst setup slack 105.6 ps
    total negative slack 0.0 ps

The worst paths are the header outputs, from the head register through the tagged-layout select to the port with its 380 ps budget. Paths into the partitions have 205 ps and paths out of them 548 ps, against views without clock insertion.

.. list-table::
   :header-rows: 1

   * - run
     - south band (um)
     - die (um)
     - WNS (ps)
     - TNS (ps)
   * - ``2026-12-21-top-1``
     - not kept
     - not kept
     - -227.9
     - -4,906.5
   * - ``2026-12-21-top-3``
     - 14.0
     - 477.4 x 96.9
     - +105.6
     - 0

Not checked: the clock tree and H-tree, hold repair (worst hold +45 ps before repair), routing, IR drop, and timing with the partitions' real clock latency.
