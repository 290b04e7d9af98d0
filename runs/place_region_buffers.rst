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

Unit positions
--------------

With the next netlist (15,457 registers) the same flow gave +0.471 ns, 8 slew and no
capacitance violations, and the early sign-off run passed again. The units' cells have these
centroids, against the plan's floorplan:

.. csv-table::
   :header: "unit", "cells", "centroid (um)", "plan"
   :widths: 14, 8, 14, 30

   "u_lane_array", "21,399", "2,222, 1,822", "north, between the FFT buffers and the east strip"
   "u_combine", "1,021", "2,601, 1,411", "south-east corner of the lane array, above row B"
   "u_realign", "2,085", "1,938, 810", "central channel (region)"
   "u_fft", "2,760", "1,251, 1,753", "north-west, below the FFT buffers"
   "u_peak", "1,573", "2,710, 1,623", "north-west"
   "u_track_port", "274", "3,234, 1,822", "north-east (region for the port registers)"
   "u_wipeoff", "1,892", "3,086, 1,208", "north-east"
   "u_code", "793", "3,043, 1,337", "north-east"
   "u_control", "449", "3,048, 1,429", "north"
   "u_reg_file", "1,307", "3,079, 1,158", "south strip"
   "u_reg_port", "887", "3,033, 1,089", "south strip"

The combine unit sits where both ends of the dump chain meet, as the review asked (R7), and
its endpoints have 1.09 ns of slack. The placer put the peak unit beside the lane array rather
than at the north-west, and the wipeoff, code, sequencer and register units in the east strip.
Regions that forced the plan's positions cost slack (see the regions record), so these were
left to the placer. No cell lies over a macro or its halo (R4), and the utilization is 44.3%
placed (R9).
