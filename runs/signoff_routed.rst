Sign-off of the routed block
============================

The whole sign-off ran once through ``make signoff`` on the routed layout of commit 77c2e79,
after every stage had been rebuilt from synthesis to the GDS. An earlier whole run on the layout
of commit 768cc6e was stopped before its DRC had finished, once its timing and electrical checks
had shown the two faults that the final layout repairs. A third run, of the electrical, clock
and slack checks alone, judged the layout after the routed repair of commit ed45dab.

Verdict
-------

The run took 84 minutes, 82 of them to the end of the KLayout DRC, and ended::

    SIGNOFF FAIL quail_acq (not signed off): 12 passed; failed: gatesim, equiv, rtl, structure,
    crossings, placement, macros, grid, routing, antenna, power, ir, drc

Each of those thirteen failed only because the open-check list still had a row under which
nothing failed any more; those rows are removed. Open are the clock slew, the electrical limits
and the record. The project's own checks that ``make signoff`` runs after it all passed: the
clock check, the floorplan check, the sample latency (3 runs) and the scan flush (16 chains in
3,191 cycles).

.. csv-table::
   :header: "check", "result", "figure"
   :widths: 14, 10, 50

   "lock, design, size, sdc", "pass", "35,713 logic cells against 74,000 planned"
   "bench, coverage, mutants", "pass", "14 runs, 192 transforms at 941 cycles each in the workload"
   "structure, crossings", "pass", "the layout's netlist reads again since commit 768cc6e"
   "equiv, rtl, gatesim", "pass", "the final netlist against the RTL and the synthesized netlist"
   "slack, corners", "pass", "setup +0.80 ns at ss, hold +0.09 ns at ff, in both modes"
   "constrained, exceptions, parasitics", "pass", ""
   "clocks", "open", "clock-pin slew at typical 153.4 ps against 150, on 27 pins"
   "electrical", "open", "13 pins up to 0.587 ns against 0.5 at ss, and one SRAM read pin at 39.8 fF against 27.6"
   "placement, macros, grid, routing, antenna", "pass", "no router marker, no antenna fault"
   "power, ir", "pass", "146.4 mW; static drop 0.05% on VDD and 0.04% on VSS"
   "lvs", "pass", "SRAMs compared at their pins"
   "drc", "pass", "no marker; density not checked, SRAMs not checked inside"
   "record", "open", "no run has been made with --record"


Timing
------

Setup holds by +0.80 ns at ss in the functional mode (the realignment unit's phase and
hypothesis registers) and by over 15 ns in shift mode. Hold holds by +0.09 ns at ff in both
modes, after the flow's 0.12 ns margin. No endpoint fails, so TNS is 0 at every corner.

The clock check of the project, on the same database, measured::

    smp_clk: 15386 sinks, insertion delay 2.725 to 3.116 ns, skew 0.391 ns
    reg_clk: 93 sinks, insertion delay 0.768 to 0.787 ns, skew 0.018 ns
    clock check: passed

Electrical and clock slew
-------------------------

On the layouts before commit 952e489 the scan-enable net had no buffer tree, because the flow
held ``scan_en`` by case analysis. 1,458 pins were over the 0.5 ns slew limit at ss, the worst an SCE
pin at 1.21 ns, and 266 clock pins were over 150 ps at typical (162.6 ps). With ``scan_en`` left
free in the flow, 40 sinks a leaf and the slow leaves sized up, the final layout came to::

    fail slew/func/ss_100C_1v60: 13 pins over; worst load_slew24109/A 0.5873 ns (at most 0.5)
    fail capacitance/func/ss_100C_1v60: 1 pins over; worst g_bank[0].u_bank.u_sram/dout1[18] 39.08 fF (at most 27.56)
    fail slew/func/tt_025C_1v80: 153.44 ps (at most 150), u_reg_port.held_rdata[16]$_DFFE_PP_/CLK; 27 of 15459 pins over

The flow's own extraction had seen none of the 13 slow pins. The routed repair now extracts with
the kit's max and min rules, as sign-off does, and repairs slew and capacitance 20% inside their
limits: it resized 20 cells and added 7 buffers, and detailed routing went from 13 violations to
none.

The third run judged that repaired database and found the same 13 pins and the same figures. The
nets of the two worst pins are 2.7 mm and 1.4 mm long, and the flow's timer reads the slew at
their far ends as 0.145 ns and 0.083 ns, where sign-off reads 0.587 ns and 0.568 ns. The repair
cannot see them until the flow reads long nets as sign-off does, or buffers every net over a
length bound.

The capacitance fault is a single net. The read pin ``dout1[18]`` of bank B0 drives a
``buf_2`` 335 um away, in the central channel at the east end of B0, because the realignment
region beside the pin is full and legalization left the buffer where it found room. Moving the
buffer back beside the pin in the repair was tried, and legalization put it back in the same
place.

Power and IR drop
-----------------

Power comes from the workload run of the bench (192 transforms at 941 cycles each), at the
typical corner, with 4 mW added for each bank and 6 mW for each FFT buffer. The block draws
146.4 mW. Of the 102.4 mW that Liberty gives (85.6 mW internal, 16.7 mW switching, 0.16 mW
leakage) the SRAMs take 42.7 mW and the clock cells 17.9 mW, and the stated 44 mW of the
macros come on top. The static drop, fed over the 83 VDD and 84 VSS strap pins
on met5, is 0.82 mV on VDD (0.05%) and 0.76 mV on VSS (0.04%), against the 2% limit. The SRAM
figures rest on their typical view and the stated powers, so both are estimates.

.. csv-table::
   :header: "", "before (b014e14)", "final (77c2e79)"
   :widths: 30, 16, 16

   "setup WNS at ss (ns)", "+0.65", "+0.80"
   "hold WNS at ff (ns)", "+0.10", "+0.09"
   "pins over the slew limit at ss", "1,458", "13"
   "clock pins over 150 ps at typical", "266", "27"
   "insertion delay at ss (ns)", "2.83 to 3.30", "2.73 to 3.12"
   "skew at ss (ns)", "0.47", "0.39"

What was not checked
--------------------

The layout after the routed repair (commit ed45dab) was judged only by the electrical, clock
and slack checks; its DRC, LVS and layout checks were not run, and the router's own check found
no marker on it. Metal density was not checked. No run was made with ``--record``. The clock check measures the tree without
the 5% derates, which the timing checks carry.
