First placement on the planned core
===================================

The first synthesized netlist (35,921 cells, 15,447 registers, 32 lanes) was taken through the
floorplan and placement stages on the plan's core of 3,365 x 2,245 um, with the flow at commit
93bf5db.

Scan swap
---------

The swap after the floorplan replaced only part of the flops::

    [INFO FLW-0910] replaced 8805 flops by their scan twins

Synthesis maps registers with an enable to ``sky130_fd_sc_hd__edfxtp_1`` (6,642 of them), and
the swap only knew the names that begin with ``df``. Their twin is ``sedfxtp_1``, which has the
same pins plus SCD and SCE. With that mapping all 15,447 flops were swapped and stitched, 15
chains of 1,023 to 1,024 flops on ``smp_clk`` and one of 89 on ``reg_clk``.

Utilization
-----------

::

    Design area 3463419 um^2 46% utilization.
    [INFO DPL-0009] Utilization: 45.9%

The macros take 2,657,733 um2. The placed standard cells and taps take 805,686 um2, of which
about 78,000 um2 are taps. The tree, hold buffers and timing repair still have to come, and
were taken as 7% of the placed standard cells (51,000 um2). Cells, taps and macros then come
to about 3,515,000 um2, and 45% of that needs a core of 7.81 mm2, or 3,425 x 2,282 um at 3:2
(7,446 sites by 839 rows). The core was resized to that in the next run.

.. csv-table::
   :header: "", "planned core", "resized core"
   :widths: 30, 15, 15

   "core (um)", "3,365 x 2,245", "3,425 x 2,282"
   "utilization placed", "46%", "44%"
   "setup WNS at ss (ns)", "+0.486", "+0.889"
   "TNS at ss (ns)", "0", "0"

Slack is from placement parasitics with ideal clocks at the slow corner, so it says nothing yet
about the tree.
