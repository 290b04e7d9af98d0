Timing and logic sign-off of the first routed layout
====================================================

The routed layout of the 35,713-cell netlist (synthesis at commit bae2231, layout at commit
b014e14) was judged with ``signoff run --only timing,size,structure,crossings``, in both modes
and at all three corners, with parasitics extracted afresh.

.. csv-table::
   :header: "check", "result", "figure"
   :widths: 14, 10, 50

   "sdc, constrained, exceptions", "pass", "9 exceptions, each with its reason, none a blanket"
   "slack", "pass", "setup +0.647 ns at ss (``u_wipeoff`` carrier NCO), hold +0.096 ns at ff"
   "corners", "pass", "cells 3.04 times slower at ss than at ff"
   "size", "pass", "35,713 logic cells against 74,000 planned"
   "electrical", "open", "1,458 pins over the 0.5 ns slew limit at ss, worst 1.21 ns"
   "clocks", "open", "clock-pin slew 155 ps at typical, against 150 ps"
   "parasitics", "open", "``clock_trunk_0`` and ``clock_trunk_1`` have none"
   "structure, crossings", "open", "the netlist reader refuses the layout's netlist"

Setup holds in both modes at every corner, so the rows for ``slack`` and ``corners`` left
signoff/pending. The worst path is the carrier phase accumulator of the wipeoff unit, which
synthesis had placed among the seven path families to watch.

Most slew failures are SCE pins::

    fail slew/func/ss_100C_1v60: 1458 pins over; worst u_combine.row_a_data[8]$_DFF_P_/SCE 1.212 ns (at most 0.5)

The SDC held ``scan_en`` by case analysis in the flow too, so repair left its net unbuffered.
The SDC now leaves ``scan_en`` and ``scan_mode`` free when the flow sets
``SDC_TEST_CONTROLS=free``, while sign-off, which always sets ``SIGNOFF_MODE``, still holds
both. The 216 SRAM address and mask pins are held to the SDC's 0.5 ns and none of them is
over it.

The layout's netlist has an instance and a net both named ``clock_trunk_0``. The netlist
reader stops there, so structure, crossings, equivalence and gate simulation on the final
netlist could not run, and the trunk nets carry no parasitics. Both are open in the flow.
Layout and deck checks were not run here.
