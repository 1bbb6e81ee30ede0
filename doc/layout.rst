Matelica-MRE layout pictures
============================

Each picture is written by the flow into build/ (``make mre_top-final``, ``make mre_slice-final``, ``make mre_lookup-final``, and ``make build/mre_top/3_pdn.png`` and ``build/mre_top/4_place.png`` for the top's grid and placement) and copied here from the run that it names.

The floorplan
-------------

.. image:: images/mre_top_floorplan.png

The floorplan of the routed strip (run ``2026-12-24-hub-2``, the hub's mended core-reset crossing, signed off at commit d0bf5c6), written by ``make build/mre_top/6_floorplan.png`` (flow/scripts/floorplan_image.py, also part of ``make mre_top-final``). The partitions are drawn from their own routed DEFs, west to east ``u_slice0``, ``u_slice1``, ``u_lookup``, ``u_slice2`` and ``u_slice3``, with their SRAMs in orange and their placed cells in blue, beside the cells of the top's north and south bands. The H-tree, its wires and buffers, is drawn in red along the north band. Supply rails and the M6 to M9 straps are left out.

The routed strip
----------------

.. image:: images/mre_top_routed.png

The routed strip (run ``2026-12-24-hub-2``, signed off at commit d0bf5c6): west to east ``u_slice0``, ``u_slice1``, ``u_lookup``, ``u_slice2`` and ``u_slice3``, the north band with the hub and the broadcast stations under the M6 and M7 H-tree, and the south band with the four copy buffers. The lookup stands 2.16 um lower than the slices, so that the band under it, which holds only the reset pipeline, is 11.88 um tall.

The placed strip
----------------

.. image:: images/mre_top_placed.png

The strip after placement (run ``2026-12-22-top-18``): each copy buffer fills the column under its slice, and the band under the lookup holds the reset pipeline at mid-strip.

The top's power grid
--------------------

.. image:: images/mre_top_grid.png

The top's grid (run ``2026-12-22-top-18``, the power-grid stage): the supply pins, shown as boxes, are the bump pads of the specification, 16 um squares on a 40 um checkerboard in three rows, cut to the M9 straps of their own net. Over each partition M6 pairs run every 18 um, one with its gap on the partition's feed row, and the bands carry one narrow M6 pair each. The M8 and M9 mesh is left out of the picture.

The slice
---------

.. image:: images/mre_slice_routed.png

The routed slice (release run ``2026-12-24-release-4``; run ``2026-12-24-hub-2`` drew the same picture): the rewrite bank at the west end of the south half and the two bitmap banks as a facing pair in the north-east corner.

The lookup
----------

.. image:: images/mre_lookup_routed.png

The routed lookup (release run ``2026-12-24-release-4``; run ``2026-12-24-hub-2`` drew the same picture): eight hash banks along the south edge as four facing pairs, with their pins, address registers and compare logic in the channels between them.
