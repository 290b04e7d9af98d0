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

Buffers that repair put right at a read pin still stood outside the region box, since the pins
lie inside the bank's outline (``dout1`` at y = 614.57 um under a top edge at 615.10 um), and
were still pushed into the channels.

Widening the region itself over the halos and the pins took those in as well, but it changed the
area that global placement spread the unit over, and slack fell to +0.046 ns on the load path to
the FFT buffers. The region was left as it was, and only the adoption reaches one halo beyond it
(commit e0f9693)::

    [INFO FLW-0950] 818 added cells joined the regions they stand in
    worst slack max 0.607
    max slew violations 23
    max capacitance violations 1

.. csv-table::
   :header: "", "buffers pushed out", "adopted in the region", "region over the halos", "adopted within a halo"
   :widths: 24, 12, 12, 12, 12

   "setup WNS at ss (ns)", "+0.414", "+0.596", "+0.046", "+0.607"
   "TNS at ss (ns)", "0", "0", "0", "0"
   "slew violations", "263", "33", "15", "23"
   "capacitance violations", "257", "69", "3", "1"
   "design area (um2)", "3,461,177", "3,459,665", "3,460,156", "3,459,665"

The slews left are small overshoots of the 0.5 ns limit on repair buffers in the realignment
unit, and are left to the repairs after the clock tree, which were not run here. The same hook
runs before the tree and before global routing, where the tree's buffers need the same
treatment.

Worst endpoints of this placement
---------------------------------

No path fails at the slow corner. The worst endpoint of each unit among the 40 worst:

.. csv-table::
   :header: "unit", "endpoint", "setup slack (ns)"
   :widths: 12, 30, 10

   "u_realign", "chirp phase accumulator, bit 23", "+0.61"
   "bank B4", "port-1 chip select from the realignment address", "+0.62"
   "u_control", "dwell phase register", "+0.68"
   "u_fft", "butterfly sum word, bit 30", "+0.80"
   "u_wipeoff", "carrier phase accumulator of sideband 1, bit 55", "+0.90"
   "u_peak", "magnitude sum, bit 31", "+1.00"

The lane array, the tracking port and the register-clock domain have more than 1 ns in hand.
