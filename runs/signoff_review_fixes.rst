Whole sign-off of the review fixes
==================================

The sign-off command ran once over every check, with ``--record``, on the layout that ``make gds``
built at commit 0cead39 (run ``signoff-review-fixes``, 66 minutes, DRC the longest at 66 of them).
The search window's power and drop ran in a second, partial run with ``-D window=search`` in a
folder of its own, and the project's own checks ran afterwards, as ``make signoff`` runs them.
The runs were started by hand on the built layout rather than through ``make signoff``, which
would have rebuilt the same layout first::

    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS quail_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``runs/signoff.csv`` is the command's own record of that run and is committed as it wrote it.

.. csv-table::
   :header: "figure", "signoff-routed (77c2e79)", "signoff-review-fixes (0cead39)"
   :widths: 40, 20, 20

   "setup slack at ss (ns)", "+0.803", "+0.680"
   "hold slack at ff (ns)", "+0.091", "+0.084"
   "pins over the slew limit at ss", "13", "0"
   "clock-pin slew at typical (ps)", "153.4", "143.7"
   "port skew at ss, smp_clk (ns)", "n/a", "0.327"
   "power, workload (mW)", "146.4 (whole run)", "173.8 (record), 143.9 (search)"
   "static drop, VDD and VSS (%)", "0.05, 0.04", "0.046, 0.042 (search); 0.046 (record, VDD)"
   "coverage of lines and branches (%)", "99.4, 98.9", "99.4, 98.6"
   "mutants caught, all and control", "29 of 30, 16 of 20", "29 of 30, 16 of 20"
   "utilization (%)", "44.5", "44.8"
   "DRC, LVS, antennas, routing", "clean", "clean"

The power of the record window counts the lane array at the full sample rate, 30 mW more than
the search, and both windows keep the drop far inside 2%. The SRAMs' power is what their typical
views and the stated 4 mW a bank and 6 mW a buffer give, so both power figures are estimates.

Own checks on the same layout:

.. csv-table::
   :header: "check", "result"
   :widths: 30, 50

   "check-floorplan", "passed"
   "check-latency", "3 passed, last write on edge 8"
   "check-reset-order", "17 endpoints, 0 outside the synchronizers"
   "check-scan (routed netlist)", "16 chains flushed"
   "bench-four-state, bench-lanes24", "BENCH PASS"
   "check-clock", "failed: insertion delay 3.237 to 3.644 ns against 3.5, skew 0.407 ns"

The clock check's miss stays in the pending list (see the record of the clock tree of the new
netlist). The block therefore passes the sign-off command but not every target of the
specification.
