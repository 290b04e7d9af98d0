Drawn clock tree
================

The tree builder's own tree below a two-buffer trunk reached 3.237 to 3.644 ns of ``smp_clk``
insertion delay at ss on the layout of 0cead39, measured with the flow's extraction rules. Its
eight lane-array gates each drove up to 1,536 flops over eight lanes, the search gate 1,130 flops
across the whole die, and the builder's depth moved by a level between netlists that differed by a
few dozen registers. The tree is now drawn in three parts by ``flow/clock_structure.tcl`` and
``flow/clock_nets.tcl``, and balanced by ``flow/clock_balance.tcl``:

- Every clock gate is split by location into parts of at most 100 registers within 400 um, each
  part a copy of the gate at the centre of its registers (128 copies). Every group of ungated
  registers, made the same way, gets a ``clkbuf_8`` in place of a gate, and so does each SRAM
  clock pin (123 drivers). Every register and SRAM pin is then one gate or driver below a tap.
- A ``clkbuf_16`` at the pin feeds the branches of the north region and a second one that drives
  the trunk 950 um down the B5 and B6 channel to the root, where the branches of the central
  channel, the east strip and row A start. The north region is cut into the north-west corner
  with the FFT buffers and four quarters of the lane array. A branch has a ``clkbuf_16`` repeater
  every 1,000 um and ends in one ``clkbuf_16`` tap at the centre of its region (ten taps). Trunk
  and branches are on a double-width, double-spacing rule.
- The tree builder builds below the taps and the drivers. Taps and then drivers whose latest
  sink is more than 0.1 ns early take delay cells, chosen by the delays that the trials measured
  ahead of a light load (``clkdlybuf4s50_1`` 1.0 ns, ``clkdlybuf4s25_1`` 0.56 ns,
  ``clkdlybuf4s15_1`` 0.47 ns, ``clkbuf_2`` 0.28 ns). The routed repair balances the drivers once
  more on the extracted wires, leaving 0.15 ns of each gap unfilled.

Trials
------

Each trial ran placement and the tree stage from the same netlist. Figures are the clock check's
insertion delay over every register and SRAM clock pin at ss with derates off, on the placement's
wire estimate unless marked routed. Routed figures use sign-off's maximum RC unless marked.

.. csv-table::
   :header: "trial", "change", "insertion delay (ns)", "skew (ns)"
   :widths: 5, 55, 20, 10

   "1", "eight regions, one tap each, all branches from one root over row B", "taps reached at 1.20 to 2.17", "n/a"
   "2", "taps and drivers balanced by delay cells", "4.379 to 5.086", "0.706"
   "3", "a branch from the roots to each of 46 small taps", "5.085 to 5.559", "0.474"
   "4", "nine regions, north branches from the pin", "2.887 to 4.861", "1.974"
   "5", "the gates' original nets given to the builder too, no balance", "1.604 to 3.855", "2.252"
   "6", "one branch a region feeding taps of 12 drivers; parts of 100", "1.773 to 3.726", "1.953"
   "7", "repeaters every 1,000 um, taps of 8 drivers within 400 um, taps balanced", "2.639 to 3.457", "0.818"
   "8", "drivers balanced too", "2.825 to 3.222", "0.396"
   "8", "routed, the flow's extraction rules", "2.752 to 3.196", "0.444"
   "8", "routed", "2.874 to 3.358", "0.484"
   "9", "pin over the B6 and B7 channel", "not routed: global route overflow", "n/a"
   "10", "tolerance 0.05 ns and ``clkbuf_1`` as the smallest cell, routed", "2.954 to 3.547", "0.593"
   "11", "parts of 64 registers, taps of 12, no balance", "1.938 to 3.318", "1.380"
   "12", "parts and taps within 300 um, no balance", "1.809 to 3.391", "1.582"
   "13", "at most five taps a branch (18 branches), no balance", "1.487 to 3.410", "1.923"
   "14", "at most eight taps a branch, balanced", "3.115 to 3.506", "0.391"
   "15", "trial 8 with the routed balance, routed", "3.011 to 3.358", "0.347"
   "16", "builder clusters up to 400 um, routed", "3.055 to 3.434", "0.379"
   "17", "repeaters every 700 um, routed", "3.447 to 3.770", "0.324"
   "18", "trial 15 with the builder from each branch end to its taps, routed", "3.491 to 3.964", "0.473"
   "19", "trial 15 with hubs of four taps on the routed branch ends, routed", "3.144 to 3.583", "0.440"
   "20", "trial 19 with a repeater at each region's centre, routed", "3.513 to 4.151", "0.638"
   "21", "one tap a region, builder below, routed", "3.543 to 3.914", "0.371"
   "22", "trial 21 with the FFT corner a region of its own, routed", "3.349 to 3.713", "0.364"
   "23", "trial 22 with the structure built in the tree stage, routed", "3.602 to 3.948", "0.346"

Trial 1 failed for two reasons. A region tap over a 1.5 mm channel took two or three builder
levels of 0.5 to 0.6 ns with 0.4 ns of slew, and the branches to the north-east ran down to the
root over row B and back up. Trial 3 put 24 branch buffers on the trunk's end, which then took
1.14 ns from the pin. In trial 4 the check found 193 registers of one lane without a tree: the
nets that the synthesized gates drive were left out of the builder's list, because they are not
marked as clock nets, while the copies' nets were. Trial 9 moved the pin east, and the south
branches then ran down the B6 and B7 channel and the B2 and B3 channel, which overflowed by 645
tracks on 324 gcell edges where the row A write bus also runs.

Trial 15 was the fastest tree, with 63 taps of at most eight drivers fed from the branch ends, but
sign-off's electrical check failed it. A branch end that spread to 8 to 17 taps gave the far ones
up to 1.04 ns of slew at ss, against the 0.5 ns of the SDC::

    FAIL  electrical   13 of 19 items passed
            fail slew/func/ss_100C_1v60: 63 pins over; worst clock_delay_buffer22569/A 1.042 ns (at most 0.5)

Every way of buffering that spread cost about as much as the slew saved. Hubs of four taps
(trials 19 and 20) moved the spread to the hubs' inputs, and the builder on the branch ends
(trial 18) added a level of 0.4 to 0.6 ns. Trial 22, with one tap at each region's centre and the
builder below it, keeps every clock slew within limits and is the tree of the layout. Trial 23
built the same structure in the tree stage, so that the placed netlist would carry no clock cells.
It came out 0.24 ns slower and was taken back.

The levels of trial 22, on the routed layout with sign-off's maximum RC (``make check-clock``),
over the latest sink of each tap:

.. csv-table::
   :header: "tap", "pin and trunk", "branch", "tap to driver", "driver to register", "sinks (ns)"
   :widths: 20, 12, 12, 12, 12, 20

   "channel_east", "0.742", "0.742", "1.322", "0.847", "3.400 to 3.653"
   "channel_west", "0.742", "0.863", "1.717", "0.240", "3.410 to 3.561"
   "east", "0.742", "1.034", "1.016", "0.921", "3.461 to 3.713"
   "north_corner", "0.313", "1.332", "1.213", "0.807", "3.396 to 3.665"
   "north_lower_east", "0.313", "0.930", "1.290", "1.020", "3.353 to 3.554"
   "north_lower_west", "0.313", "0.900", "1.724", "0.627", "3.372 to 3.564"
   "north_upper_east", "0.313", "0.823", "1.771", "0.641", "3.349 to 3.549"
   "north_upper_west", "0.313", "0.941", "1.635", "0.654", "3.385 to 3.543"
   "south_east", "0.741", "1.890", "0.662", "0.263", "3.460 to 3.556"
   "south_west", "0.741", "1.948", "0.550", "0.236", "3.473 to 3.475"

Result
------

.. csv-table::
   :header: "figure", "builder's tree (0cead39)", "drawn tree"
   :widths: 40, 25, 25

   "insertion delay, flow's extraction rules (ns)", "3.237 to 3.644", "not measured"
   "insertion delay, sign-off's maximum RC (ns)", "not measured", "3.349 to 3.713"
   "skew, sign-off's maximum RC (ns)", "not measured", "0.364"
   "spread within a tap (ns)", "n/a", "0.00 to 0.27"
   "clock gates", "10", "138"
   "delay cells", "0", "301"

The clock check now extracts with the maximum RC rules that sign-off takes at ss, where it used
the flow's own rules before; trial 8 read 3.196 ns with the one and 3.358 ns with the other. With
sign-off's rules the tree meets the skew target of 0.45 ns, and misses the specification's 3.5 ns
by 0.21 ns and the 3.3 ns that it was built for by 0.41 ns. The misses stand in the pending list.
The cause is the distance from the pin to the east strip, the north-west corner and the central
channel (1.5 to 1.9 mm) together with the builder's levels below one tap a region. The drawn top
(pin and trunk, branch) takes 1.2 to 2.7 ns of it.

The routed repair's leaf splitting was kept. It split two leaves below search-gate copies whose
clock pins reached 0.246 and 0.240 ns at ss, above the 0.225 ns that keeps them under sign-off's
150 ps at typical. It now takes any net into register clock pins, not only those the builder
names as leaves, and never a clock gate. The ``make`` stamps also missed the second line of a
setting written over two lines, so a change there did not restart its stage. They now read every
line. The drawn cells were named like their nets at first, which stopped sign-off's netlist
reader; instances and nets are now named apart (``clock_tap_buffer_east`` drives ``clock_tap_east``).

Continuous integration proved the placed netlist equal to the RTL. With the gate copies and clock
buffers that detailed placement now adds, the equivalence check ran out of its 30 minutes with
1,298 compare points undecided, so it now proves the netlist of global placement, with scan
stitched. The sign-off command's own equivalence check proves the final netlist.

Timing, power and the other checks of this layout are in the whole sign-off (run
``signoff-closure``).
