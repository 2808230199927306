.. ============================================================================
.. slice-r1.rst  First global route, scan chains across the slice
.. ============================================================================

===========================================
slice-r1: global route fails, chain order
===========================================

slice-r1 took the slice (55,174 synthesized cells) through the clock tree to
its first global route on M2 to M5. The route ended with overflow on more
than half of the die and twice the wire that the placement needs.

.. code-block:: text

   M3              779667        648803           83.22%             0 / 10 / 69825
   M5              614040        403960           65.79%             0 /  6 / 56254
   Total          2682617       1730144           64.49%             5 / 16 / 128018
   (router) 54% of the die asks for more than detailed routing can fill,
   up to 222% near (79.8, 190.4) um.
   [INFO GRT-0018] Total wirelength: 1205931 um

A global route without a capacity limit, run on each saved stage, showed
where the wire came from: 595,862 um after global placement and 971,907 um
after the scan stitch. The stitch sorts the flops into stripes of 20 rows,
west to east and back, with two stable sorts. The sort by x ran last, so it
became the major key, and each chain link jumped between stripes across the
whole height of the slice. The sorts now run in the other order, and the
stitch prints the length of its links.

.. table:: Before and after

   ===================================  ==============  ==============
   figure                               slice-r1        slice-r2
   ===================================  ==============  ==============
   chain links, chain 0 / chain 1       not measured    10,344 / 10,092 um
   global route wire                    1,205,931 um    670,704 um
   overflow (total congestion)          128,018         471
   die above 100% of what routing
   can fill                             54%             5.0%
   ===================================  ==============  ==============

The remaining overflow of slice-r2 is the subject of its own record.
