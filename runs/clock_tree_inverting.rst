Inverting clock tree
====================

The drawn tree of 83082cb had ``clkbuf_16`` stages and the tree builder between the drawn top and
the clock gates, and it read 3.349 to 3.713 ns of ``smp_clk`` insertion delay at ss with sign-off's
maximum RC, against the specification's 3.5 ns. A ``clkbuf_16`` takes 0.57 to 0.67 ns into
0.3 pF at ss, where a ``clkinv_16`` takes 0.37 to 0.39 ns, and below one tap a region the builder
spent two or three levels reaching gates spread over about 1 mm. The tree is now drawn in
``clkinv_16`` stages from the pin down to every gate, driver and SRAM clock pin, by
``flow/clock_structure.tcl``:

- Clock gates are split by location. In row A, the south strip and the east strip each copy
  drives its registers directly at up to 0.04 pF. Elsewhere a copy drives at most 48 registers
  within 250 um through one builder level. Every group of ungated registers has a ``clkbuf_16``
  that drives it directly at up to 0.11 pF. The loads are estimated before the tree is built
  from the pins and a Steiner estimate over the group's box at 0.22 fF/um, which the routed nets
  of the first trials read.
- Gates, drivers and SRAM clock pins within 300 um, at most twelve, share a last drawn stage at
  their centre.
- The stages above are drawn from the top down. A stage at the pin feeds the north region. A
  second drives the trunk down the B5 and B6 channel to a root over row B, whose three stages
  below row B start the west and east halves of the central channel, with the east strip, and
  row A with the south strip. From each stage a set of last stages that lies far compared with
  its own spread is reached by one stage on the way. A nearer set is cut in four. Each stage
  drives at most four stages and at most 0.3 pF of pins and double-width wire (0.25 pF per mm),
  so repeaters stand up to 1.05 mm apart.
- A last stage behind an odd count of inverters takes one more stage ahead of it, so every sink
  keeps the rising edge.
- Gates, drivers and SRAM clock pins are balanced by delay cells as before, once on the placed
  estimate and once on the extracted wires. The tree builder builds only the levels below the
  gate copies that do not drive their registers directly.

Trials
------

Each trial ran placement, the tree and the routed repair from the netlist of 83082cb in a build
folder of its own. Placed figures are the clock check on the tree stage's estimate
(``make clock-levels``), routed figures on the final database with sign-off's maximum RC
(``make check-clock``). Both are at ss with derates off, over every register and SRAM clock pin.

.. csv-table::
   :header: "trial", "change", "placed (ns)", "skew", "routed (ns)", "skew"
   :widths: 5, 45, 14, 7, 14, 7

   "1", "first tree: gates split in parts of 100 within 400 um and ``clkbuf_8`` group drivers with the builder below them outside the latest groups, delay cells ahead of last stages and of gates and drivers", "2.751 to 3.965", "1.214", "not routed", ""
   "2", "trial 1 without balancing", "1.529 to 2.978", "1.449", "not routed", ""
   "3", "delay cells ahead of gates, drivers and SRAM pins only", "2.507 to 2.975", "0.468", "not routed", ""
   "4", "every group of ungated registers driven directly by a ``clkbuf_16``", "2.838 to 3.153", "0.314", "not routed", ""
   "5", "a stage's wire shared out by the reach of each part", "2.857 to 3.186", "0.329", "not routed", ""
   "6", "trial 4 with gate parts of 48 within 250 um", "2.651 to 2.974", "0.323", "2.666 to 2.945", "0.278"
   "7", "trial 6 with a driver ahead of each early SRAM pin", "not measured", "", "2.662 to 3.095", "0.433"
   "8", "trial 6 with leaf wire estimated at 0.22 fF/um", "2.682 to 3.011", "0.329", "2.755 to 3.030", "0.275"
   "10", "trial 8 with SRAM pins counted once", "not measured", "", "2.723 to 3.017", "0.294"
   "11", "trial 10 with the tracking port registers balanced to the mean arrival", "not measured", "", "2.560 to 3.016", "0.456"
   "12", "trial 10 with the tracking output buffers held through hold repair, and the routed hold repair", "not measured", "", "2.697 to 3.017", "0.320"
   "13", "trial 12 with hold repaired only at the tracking port registers", "2.681 to 3.011", "0.330", "2.697 to 3.016", "0.319"

Trial 1 put delay cells ahead of the last stages, each of which loads its cell with 38 fF. The
cells' delays had been measured ahead of light loads, and the tree came out 1 ns late. Trial 3
balanced only gates, drivers and SRAM pins. Its skew came from the builder's trees below group
drivers of 100 registers, up to 0.5 ns within one driver. Trial 4 drove every group of ungated
registers directly, which took the builder off them. Trial 5 let the near parts of a stage's load
take their full reach and gave the far ones the rest, which left more last stages behind an odd
count of inverters and was taken back. In trial 6 the lane array's gates, then the latest sinks,
lost 0.15 ns with smaller parts under one builder level.

Trial 6 met every target on the routed layout, and a partial sign-off of timing, electrical and
clocks passed (setup +0.491 ns at ss, hold +0.043 ns at ff, clock-pin slew 131.3 ps at typical,
port-register skew 0.203 ns). Its group drivers read up to 0.130 pF on the extracted wires,
against the 0.11 pF of the plan, because the leaf wire had been estimated at 0.16 fF/um. Trial 8
estimates it at 0.22 fF/um. Trial 7 gave early SRAM pins a driver, so that no delay cell drives
an SRAM pin, but the drivers overshot the latest sink and the skew rose to 0.433 ns, so it was
taken back. Sign-off's electrical check passes with delay cells at the SRAM pins.

In trial 8 one last stage drove nothing: the SRAM pins had been counted twice, and a group of
SRAM pins lost them to a later group. The clock check now fails a drawn stage without a load.
The partial sign-off of trial 10 failed hold at ff on one tracking sample input
(``trk_sample[7]`` to ``u_track_port.sample_data[7]``, -0.012 ns), while the routed repair's own
timing read +0.064 ns. Sign-off measures the port budgets from the register nearest the mean
arrival in every corner, and its register was clocked 0.18 ns before the port register at ff,
two delay cells away. The north revision of the same layout stopped at a tracking output buffer
that hold repair had made a delay cell, which has no stronger size. Trial 11 balanced the port
registers' drivers to the mean arrival in place of the latest sink, and they came out 0.17 to
0.28 ns early, with 10 output buffers made delay cells. Trial 12 holds the tracking output
buffers through every hold repair, so that a hold buffer goes ahead of them, and the routed repair
repaired hold to 0.1 ns in its own timing, because sign-off read that input up to 0.08 ns lower.
That put 2,249 hold buffers on the routed layout for 143 endpoints, and one of them drove a
scan-enable pin at 0.68 ns of slew, which sign-off's electrical check failed. Trial 13 puts one
delay cell ahead of each tracking port register whose hold is below 0.1 ns in the routed
repair's timing (10 registers) and repairs the rest of the block only below 0. Its partial
sign-off of timing, electrical and clocks passed::

    PASS  electrical   19 of 19 items passed, 272 s
    PASS  slack        45 of 45 items passed, 273 s
    PASS  clocks       16 of 16 items passed, 422 s
    figures: period_ns=12.219 setup_slack_ns=0.71193 hold_slack_ns=0.067781

Trial 13 is the tree of commit d24f07f, and ``make gds`` from an empty ``build/`` at that commit
gave the same figures. Sign-off's equivalence check proved the netlist of its tree stage, with the
inverter pairs in its clock nets, before it was routed (``--only equiv``, 6 of 6 items, 34 s), as
it had the netlist of trial 6. The project's own equivalence run stays on the globally placed
netlist, as in continuous integration: the gate copies and drawn cells took it past its
30-minute budget before, and the inverting tree adds more.

Levels
------

The levels of the routed tree of d24f07f (``make check-clock``, sign-off's maximum RC, derates
off), over the latest sink of every last stage that has no delay cell above it, against the
plan's budget for the latest sink:

.. csv-table::
   :header: "level", "budget (ns)", "routed (ns)"
   :widths: 50, 15, 25

   "pin to the last drawn stage's input", "1.9 (five stages)", "1.60 to 2.15 (five or seven stages)"
   "last drawn stage to gate, driver or SRAM pin", "0.4", "0.12 to 0.58"
   "gate or driver to register, driving directly", "0.55", "0.40 to 0.42"
   "gate copy to register through one builder level", "about 1.0", "0.75 to 0.83"
   "insertion delay, latest sink", "3.1 or less", "2.958 (3.016 with delay cells)"

Every path passes five or seven drawn stages ahead of its last stage. The seventh is the parity
stage that 56 of the 111 last stages take. The latest sinks without delay cells lie below gate
copies of the peak and register-file units with one builder level (``clock_last_stage_64``:
1.996, 0.145 and 0.817 ns). The direct groups of the east strip and the port region arrive at
2.84 to 2.91 ns behind seven stages. Every sink keeps the rising edge: the check counts the
inverters above each of the 15,404 sinks and finds no odd count, and the latest arrival is 3.016
ns, where a falling-edge sink would arrive after half the period. The check fails a copy of the
layout with one parity stage taken out (``make check-clock-fails``).

The drawn stages drive at most 0.271 pF and four drawn stages, the last stages at most 11
loads. The gates that drive their registers directly carry 0.002 to 0.038 pF and the drivers
0.012 to 0.101 pF on the extracted wires. The tracking port registers are clocked 0.066 ns
before to 0.025 ns after the mean arrival of 2.835 ns.

The routed repair's leaf splitting is still needed. It split six builder leaves below copies of
the search gate and of the register-file gate, whose clock pins read 0.225 to 0.253 ns at ss.

Result
------

.. csv-table::
   :header: "figure", "drawn tree (83082cb)", "inverting tree (d24f07f)"
   :widths: 40, 25, 25

   "insertion delay, placed estimate (ns)", "not measured", "2.681 to 3.011"
   "insertion delay, routed, maximum RC (ns)", "3.349 to 3.713", "2.697 to 3.016"
   "skew, routed, maximum RC (ns)", "0.364", "0.319"
   "tracking port registers from the mean arrival (ns)", "about +0.3", "-0.066 to +0.025"
   "drawn stages", "30 ``clkbuf_16``", "277 ``clkinv_16`` (56 parity)"
   "clock gates", "138", "302"
   "drivers of ungated registers and SRAM pins", "123 ``clkbuf_8``", "482 ``clkbuf_16``, SRAM pins on last stages"
   "delay cells", "301", "970 placed, 181 routed"
   "leaves split by the routed repair", "2", "6"

The tree meets every target on the routed layout: 3.016 ns against 3.3 ns and the
specification's 3.5 ns, 0.319 ns of skew against 0.45 ns. The whole sign-off of both revisions
on this layout is in ``runs/signoff_inverting.rst``.

What was not run: the per-level budget was not measured on trials 7, 10, 11 and 12 before
routing, and the placed estimate less 0.14 ns of the plan was not needed, because every trial
was routed within minutes.
