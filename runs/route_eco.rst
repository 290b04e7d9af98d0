Repair of the routed database
=============================

The stage after filler placement judges the routed database on its extracted wires at ss and ff
and repairs it only where setup, hold or slew fails. Extraction drops the router's patch wires
from the database of the session it runs in, so the wires are extracted in a second session and
read back as SPEF. A repair removes the fillers, repairs slew, capacitance, setup and hold with
the flow's margins, legalizes, routes the touched nets again and puts the fillers back. The
database is written only after a repair.

On the layouts that met timing after global routing the stage found nothing to do::

    [INFO FLW-0970] routed: setup 0.442 ns, hold 0.102 ns, 0 slew violations

Trial trees on the placement of commit 952e489 gave it work. Two of them lost hold after
routing, because their skew bound or their lack of timing left the tree later at some
registers than global routing had foreseen::

    [INFO FLW-0970] routed: setup 0.072 ns, hold -0.082 ns, 0 slew violations
    [INFO RSZ-0046] Found 859 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 38 hold buffers.
    [INFO DRT-0199]   Number of violations = 11.
    [INFO DRT-0199]   Number of violations = 0.

.. csv-table::
   :header: "trial tree", "setup before (ns)", "hold before (ns)", "hold buffers", "setup after (ns)", "hold after (ns)", "time (s)"
   :widths: 24, 10, 10, 10, 10, 10, 8

   "24 sinks a leaf", "+0.072", "-0.082", "38", "+0.028", "+0.002", "35"
   "tree built without timing", "+0.125", "-0.996", "445", "-0.038", "-0.010", "36"

The second trial shows the limit of the stage: a tree that is 1 ns out of balance cannot be
mended by hold buffers on routed wires, and that tree was dropped. Figures after the repair are
from the final report's extraction, not from sign-off's.

An earlier trial, with both scan controls left free in the flow, saw 2.4 ns of setup failure on
false paths from ``scan_mode`` through the reset bypass. The stage inserted 823 buffers and took
15 minutes to route them, and the fault was fixed in the constraints instead.
