Slew of the nets behind scan_mode
=================================

The electrical check of sign-off had failed the 0.5 ns slew limit at ss on every routed layout so
far: 13 pins up to 0.587 ns on the layout of commit 77c2e79, where the flow's own timer read the
same pins at 0.16 ns. After the RTL changes of the second design review the first routed layout
(commit 2ca2aa0, run ``route-review-fixes``) failed on 7 pins of one net::

    fail slew/func/ss_100C_1v60: 7 pins over; worst load_slew30662/A 0.7584 ns (at most 0.5)
    _1948_ (clkinv_8)  A: scan_mode  Y: _1610_ -> FFT buffer chip-select gates, u_track_port._241_,
                                                  load_slew30662 (buf_8), 3 mm from end to end

Cause
-----

Every failing net is driven from ``scan_mode``. The flow holds ``scan_mode`` at 0 by case
analysis, so the nets behind it carry no transition for its timer: it reported no slew at their
drivers, and its repair never buffered them. Sign-off judges the slew of every pin whatever the
case analysis, and read 0.55 to 0.76 ns on these 1.3 to 3 mm nets. The earlier record of the
routed repair put the gap down to the two timers; the drivers' missing slew was the case analysis.

Two trials that did not reach the cause were judged by sign-off's slack and electrical checks and
dropped:

.. csv-table::
   :header: "trial", "buffers", "pins over 0.5 ns at ss", "worst slew (ns)", "setup WNS at ss (ns)"
   :widths: 40, 10, 12, 12, 12

   "none (layout of 2ca2aa0)", "0", "7", "0.758", "+0.69"
   "repair_design -max_wire_length 800 after the placement repair", "61", "8", "0.729", "+0.04"
   "flow-only load limit of 0.2 pF after the placement repair", "31", "38", "0.807", "+0.50"
   "repair with scan_mode free after the placement repair", "33", "3 (clock)", "0.580", "+0.53"
   "as above, and a weak parent of a split leaf upsized to clkbuf_8", "33", "0", "n/a", "+0.53"

Fix
---

A hook after the placement repair (``flow/long_wires.tcl``) lifts the case analysis of
``scan_mode``, repairs design rules, and holds ``scan_mode`` again. It buffered 4 nets with 33
buffers. The three pins that were left sat on a clock net: the routed repair splits a slow leaf in
two and gives the parent a second ``clkbuf_16`` to drive, and one parent was a ``buf_1``, which gave
both leaves 2.3 ns of slew (0.58 ns once it was a ``clkbuf_4``). A buf_1 or buf_2 parent of a split
leaf is now upsized to ``clkbuf_8``.

Sign-off's electrical, slack and clocks checks on the resulting layout (``--only``, in a folder of
its own, run ``route-scan-mode-nets``)::

    FAIL  electrical   19 of 20 items passed
            fail pending/*: nothing fails under the pending row quail_acq:electrical: remove the row
    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
    figures: setup_slack_ns=0.52668 hold_slack_ns=0.056736

The pending row for the electrical check is removed. The flow gives the same DEF, byte for byte,
when it is run again at 8 threads.

The clock tree trials that followed (see the record of the clock tree of the new netlist) moved
the timing repair's buffers, and on the netlist of commit bdac2a9 it strung 21 inverters and
buffers on a net behind ``scan_mode`` (``_1947_`` to ``_2007_``), which no later repair saw::

    fail slew/func/ss_100C_1v60: 5 pins over; worst rebuffer955/A 0.9308 ns (at most 0.5)

The routed repair now frees ``scan_mode`` for its design-rule repair as well (commit 0cead39). It
buffered 53 nets with 57 buffers, and the partial sign-off of that layout (run
``route-final-review``) passes electrical, slack and clocks: setup +0.680 ns, hold +0.084 ns.

