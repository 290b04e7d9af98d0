Scan-enable timing in the shift mode
====================================

Sign-off held ``scan_en`` by case analysis in both modes, at 0 in the functional mode and at 1 in
the shift mode. The path from the port through its buffer tree to the 15,497 scan-enable pins
(the SCE pins of the scan flops and of the clock gates) was therefore timed in neither mode. The
crossing check also left the shift mode out, since with ``scan_en`` high it only shifts::

    PASS  crossings    9 of 9 items passed, 70 s
            note: mode shift only shifts scan chains, and was not searched

Fix
---

The constraints now hold ``scan_en`` low in the functional mode only. In the shift mode it is free,
with the test budget of 45% (18 ns of the 40 ns shift clock) as input delay on both clocks, which
the file already set. Each scan-enable pin is timed against its own clock, and against the other
within the bound of 40 ns that the constraints give every path between the domains. ``scan_mode``
stays held in both modes. The timer wrote the constraints out as read, for the old and the new
file: they are the same for synthesis, for the flow (``SDC_TEST_CONTROLS=free``) and for the
functional mode of sign-off, and the shift mode lost only ``set_case_analysis 1`` on
``scan_en``. No exception was added. The early run of continuous integration passes on the new constraints
with the placed database of the same build (``build/signoff/early-after``).

Run ``scan-enable-timing`` judged the routed layout of commit 029ba40 (the same figures as the
layout of 0cead39) twice with ``--only timing,electrical,crossings``, on the old constraints
(``build/signoff/shift-before``) and on those of commit 0900dc7 (``build/signoff/shift-after``).
Every check passed in both. In the shift mode the worst setup path is now the tree itself, from
the port to a flop of the register-domain reset synchronizer at the south edge, which ``scan_en``
reaches 6.80 ns after the pin at ss::

    pass setup/shift/ss_100C_1v60 | 10.508 ns (at least 0), scan_en to u_reg_reset_sync.first_stage$_DFF_PN0_/SCE

.. csv-table::
   :header: "figure (shift mode)", "before", "after"
   :widths: 40, 20, 20

   "setup slack at ss (ns)", "+15.350", "+10.508"
   "setup slack at tt, ff (ns)", "+17.304, +17.999", "+15.545, +17.731"
   "hold slack at ss, tt, ff (ns)", "+0.328, +0.174, +0.084", "+0.328, +0.174, +0.084"
   "scan-enable pins timed from ``scan_en``", "0", "15,497"
   "worst ``scan_en`` setup, hold at ss (ns)", "n/a", "+10.508, +3.650"
   "worst ``scan_en`` hold at ff (ns)", "n/a", "+1.352"
   "worst ``scan_en`` hold into the 95 ``reg_clk`` flops at ff (ns)", "n/a", "+1.650"
   "electrical (items passed)", "19 of 19", "19 of 19"
   "crossings searched in the shift mode", "none", "1,249, 0 unlisted"
   "timed endpoints, both modes", "78,508", "94,005"
   "excepted endpoints, both modes", "2,678", "33,672"

The worst shift-mode hold path is a functional one shared with the functional mode and did not
move. The ``scan_en`` figures are the command's own slack lists of the shift mode
(``timing/shift/CORNER/sta.tsv``), taken over the endpoints whose start is ``scan_en``. The
functional mode's figures are the same in both runs (setup +0.680 ns at ss, hold +0.084 ns at ff).
The excepted endpoints grow by 30,994, twice the number of scan-enable pins: each pin is also
reached from the other clock, and that path counts once under the bound between the domains and
once under the cut hold.

Crossings of the shift mode
---------------------------

The crossing check searches the shift mode with ``scan_en`` taken as 0, so the functional inputs
of every flop are live and ``scan_mode`` still bypasses the reset synchronizers. Every crossing
that this exposes falls under an entry that the configuration already had, and none is new:

.. csv-table::
   :header: "from", "to", "crossings", "entry"
   :widths: 30, 12, 10, 30

   "``smp_rst_n``, through the reset bypass", "``smp_clk``", "1,121", "other (shift mode only)"
   "``reg_rst_n``, through the reset bypass", "``reg_clk``", "46", "other (shift mode only)"
   "``u_reg_port.cross_request``", "``smp_clk``", "1", "synchroniser"
   "``u_reg_port.cross_ack``, ``u_reg_port.smp_alive``", "``reg_clk``", "2", "synchroniser"
   "``u_reg_port.held_write``, ``held_addr``, ``held_wdata``", "``smp_clk``", "47", "qualified"
   "``u_reg_port.held_rdata``", "``reg_clk``", "32", "qualified"

The synchroniser and qualified entries name no mode, so their structure was checked in the shift
mode too and held.

Flow
----

The flow is not changed. It leaves ``scan_en`` free in the functional mode on ``smp_clk`` alone, so
its repair already works on the tree at the sample period (12.22 ns, 5.50 ns of input delay), and
the register-domain pins within the 20 ns bound from ``smp_clk``. Both are stricter than the shift
mode's 40 ns. Hold into the sample domain is repaired at ss and ff. Hold into the 95 ``reg_clk``
flops is not, because the flow times them from ``smp_clk`` only and the hold between the clocks is
cut. They keep 1.65 ns at ff, because the tree reaches the port region through 33 buffers and
inverters.

Not run
-------

No whole sign-off was run, and the layout was not rebuilt, because the flow reads the same
constraints. The ``record`` check of the next whole run will fail on ``timed_endpoints`` and
``excepted_endpoints``, which move by far more than 2% from ``runs/signoff.csv``, until that file is
written again with ``--record``. The hand-off shift-mode constraints view was not regenerated.
