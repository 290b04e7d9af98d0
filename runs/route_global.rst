Global route on met1 to met4
============================

Global routing runs on the tree with signals on met1 to met4, clocks from met3 up, and the stock
layer adjustment of 0.2. On the final layout (commit 77c2e79) every net was routed without
overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    met1           1254235        106597            8.50%             0 /  0 /  0
    met2           1095367        147615           13.48%             0 /  0 /  0
    met3            719051        120921           16.82%             0 /  0 /  0
    met4            496872         28274            5.69%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (2967.0, 331.2) (2994.6, 358.8) um: 99% of what detailed
    routing can fill; 0.0% of the die is above 100%.

The tightest gcells lie in the east strip beside banks B3 and B7, where the row A write bus, the
register-port nets and the tree's east branch run next to the banks' east halos. With the
timing-driven tree of commit 46f3fe8, 7 gcell edges there went over the adjusted capacity by one
track each (100% at (2981, 911) um, the south-east corner of B7), and detailed routing still
cleared them. The layer adjustments were left at the stock value, since nothing else came near
its capacity and detailed routing converged in seconds.

Timing was repaired on global-route parasitics at both corners. No setup path failed, and 25
hold endpoints took 68 buffers at the 0.12 ns margin. With ``scan_en`` free in the flow, the
repair after the tree had already padded the shift paths (683 hold buffers on 12,052 endpoints).

Antennas were then repaired with a 30% margin below the ratios. The SRAM inputs count as gates
through the run-time LEFs, which give each input pin a gate area of 0.06 um2::

    [INFO GRT-0012] Found 237 antenna violations.
    [INFO ANT-9403] In place of many diodes: 13 repeaters, 3 gates with an open output.
    [INFO GRT-0015] Inserted 19 diodes.

One net stayed over the rule: ``wmask0[3]`` of FFT buffer 0, with a side-area ratio of 401.7 on
met4 against 400. Detailed routing repaired it with the rest.

.. csv-table::
   :header: "", "timing-driven tree (46f3fe8)", "no useful skew (b014e14)", "final (77c2e79)"
   :widths: 30, 14, 14, 14

   "gcell edges over capacity", "7", "0", "0"
   "tightest gcell", "100%", "95%", "99%"
   "wire length (m)", "3.70", "3.77", "3.79"
   "setup WNS (ns)", "+0.65", "+0.49", "+0.24"
   "hold WNS (ns)", "+0.12", "+0.12", "+0.12"
