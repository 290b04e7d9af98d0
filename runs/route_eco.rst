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

Sign-off's slew and clock-pin misses
------------------------------------

The whole sign-off of the routed block left three misses that belong to this stage: 13 pins
over the 0.5 ns slew limit at ss, the read pin ``dout1[18]`` of bank B0 at 39.8 fF against
27.6 fF, and 27 register clock pins over 150 ps at typical. The stage was changed to mend the
last two, and the first was traced to its cause but remains open.

The slew misses do not come from the extraction. Sign-off's SPEF and the stage's own give the
net ``_1584_`` (an ``inv_16`` driving ``load_slew24109`` 1.3 mm away and ``load_slew24108``
1.3 mm the other way) 392 fF and 362 fF of wire and 1.28 kOhm against 1.27 kOhm. With
sign-off's SPEF, the same libraries and the same SDC, the two timers differ::

    sign-off's timer:  _1931_/Y 0.551 ns   load_slew24109/A 0.587 ns
    the flow's timer:  _1931_/Y (none)     load_slew24109/A 0.160 ns

The router's timer ignores ``set_delay_calculator`` (dmp_ceff_elmore, dmp_ceff_two_pole,
arnoldi and prima all gave 0.160 ns), so no margin or extraction rule makes the routed repair
see these nets. On clock nets and short nets the two timers agree to 1 ps.

Two repairs by length were tried and dropped, both judged by the partial sign-off run:

.. csv-table::
   :header: "trial", "buffers", "pins over 0.5 ns at ss", "worst slew at ss (ns)", "setup WNS at ss (ns)"
   :widths: 34, 10, 12, 12, 12

   "repair_design -max_wire_length 800", "65", "17", "0.777", "+0.656"
   "nets over 600 um unrouted, then as above", "318", "13 (8 at typical)", "1.383", "-0.271"

The repair cuts no routed net for length alone, so the first trial buffered only 45 nets, and
the worst pin moved to the input of a new buffer behind ``load_slew24108``. The second trial
unrouted 218 nets first, and the new buffers cost 0.27 ns of setup into the bank chip selects.

The stage now does two things after the slew and capacitance repair:

- A load that stands more than 150 um from the macro output that drives it is moved just
  outside the macro's halo beside the pin. Only ``wire24351``, the ``buf_2`` on ``dout1[18]``,
  qualifies; it stood 335 um away and now sits at (438.4, 625.6), above the pin. The rows
  there were empty, so legalization kept it.
- Leaves whose register clock pins read over 0.225 ns at ss are split in two. That bound is
  about 145 ps at typical (``clknet_leaf_168`` reads 0.237 ns at ss and 153.7 ps at typical).
  The sinks are halved across the longer side of their box, a ``clkbuf_16`` drives each half
  from its centre, and both take the input of the old leaf. Five leaves were split, among them
  ``clkbuf_leaf_168_clock_trunk_1``, whose 27 pins were the 27 over the limit. Its buffer
  alone could not mend them, because its input arrives at 0.26 ns: a ``clkbuf_16`` in its place
  left 149.8 ps.

::

    [INFO FLW-0972] wire24351 moved beside g_bank\[0\].u_bank.u_sram/dout1[18]
    [INFO FLW-0973] clkbuf_leaf_168_clock_trunk_1 split into 13 and 14 sinks
    [INFO FLW-0973] clkbuf_leaf_170_clock_trunk_1 split into 9 and 9 sinks
    [INFO FLW-0973] clkbuf_leaf_327_clock_trunk_1 split into 17 and 17 sinks
    [INFO FLW-0973] clkbuf_leaf_329_clock_trunk_1 split into 19 and 19 sinks
    [INFO FLW-0973] clkbuf_leaf_334_clock_trunk_1 split into 17 and 18 sinks
    [INFO DRT-0199]   Number of violations = 21.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

The new database was judged by sign-off's electrical, clock, slack, antenna and routing checks
alone (``--only``, in its own folder), and by the project's clock check::

    fail slew/func/ss_100C_1v60: 13 pins over; worst load_slew24109/A 0.5873 ns (at most 0.5)
    PASS  slack        45 of 45 items passed
    FAIL  clocks       16 of 17 items passed
            fail pending/*: nothing fails under the pending row quail_acq:clocks: remove the row
    smp_clk: 15386 sinks, insertion delay 2.725 to 3.193 ns, skew 0.468 ns

.. csv-table::
   :header: "", "before (ed45dab)", "after (3619087)"
   :widths: 36, 14, 14

   "pins over the slew limit at ss", "13", "13"
   "worst slew at ss (ns)", "0.587", "0.587"
   "dout1[18] of bank B0 (fF, limit 27.6)", "39.8", "under 21.5"
   "register clock pins over 150 ps at typical", "27", "0"
   "worst register clock-pin slew at typical (ps)", "153.4", "141.7"
   "insertion delay at ss (ns)", "2.725 to 3.116", "2.725 to 3.193"
   "skew at ss (ns)", "0.391", "0.468"
   "setup WNS at ss (ns)", "+0.640", "+0.654"
   "hold WNS at ff (ns)", "+0.091", "+0.091"

The worst capacitance on any SRAM output is now 21.5 fF (``dout1[23]`` of FFT buffer 1). The
clock-pin slews after the change were read on sign-off's typical SPEF by the flow's timer, which
matched sign-off's to 1 ps on clock nets before the change. The latest sink came 77 ps later
and the skew grew to 0.468 ns, within the 3.5 ns and 0.6 ns limits. Why the latest sink
(``u_lane_array.g_lane[0].u_lane.tap_b[0]``) moved was not traced.

The clock row is removed from the open checks, and the electrical row keeps the slew misses
alone. Sign-off's routing check (6 of 6 items) and antenna check passed. DRC, LVS and the
other layout checks of the new layout have not been run by a whole sign-off.
