Repair buffers and the realignment region
=========================================

The placed timing report of the realignment-region run (commit 8e074e0) counted 263 slew and
257 capacitance violations at the slow corner, nearly all in the central channel::

    rebuffer5514/A                          0.50    2.27   -1.77 (VIOLATED)
    max_cap20714/X                          0.50    2.27   -1.77 (VIOLATED)

``max_cap20714`` is a ``buf_1`` that repair put at ``dout1[17]`` of bank B2, at (1911, 614) um.
Detailed placement then found it 340 um away, at (2250, 618) um in the channel east of B2,
driving a net back to (1544, 618) um. Repair buffers join no group, and the legalizer keeps
cells that are not members out of a region, so every buffer that repair put at a read pin was
pushed out of the realignment region to the nearest free row, in the channels.

The region now reaches over the halos above row A and below row B, which hold no rows, and a
hook before each legalization adds every cell that stands in a region and belongs to no group
to that region's group (commit c7fa9ba)::

    [INFO FLW-0950] 515 added cells joined the regions they stand in
    worst slack max 0.596
    max slew violations 33
    max capacitance violations 69

.. csv-table::
   :header: "", "buffers pushed out", "buffers join the region"
   :widths: 30, 15, 15

   "setup WNS at ss (ns)", "+0.414", "+0.596"
   "TNS at ss (ns)", "0", "0"
   "slew violations", "263", "33"
   "capacitance violations", "257", "69"
   "design area (um2)", "3,461,177", "3,459,665"

The slews left are at most 0.23 ns over the 0.5 ns limit, on repair buffers in the realignment
unit. All 69 capacitance violations are on the banks' ``dout1`` pins, whose Liberty limit of
0.03 pF the placed nets exceed by up to 0.04 pF, so the first buffer must stand closer to the
pin. Both are left to the repairs after the clock tree, which were not run here. The same hook runs before the tree and before global routing,
where the tree's buffers need the same treatment.
