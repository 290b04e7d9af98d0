Clock tree and its trunk
========================

The tree was built on the placement of commit 694d413 and its successors (15,386 sinks on
``smp_clk``, 20 of them SRAM clock pins, and 93 on ``reg_clk``). Insertion delay and skew are
measured by ``make check-clock`` at ss on the routed database with extracted wires and without
the 5% derates. The figures marked as estimates come from the tree builder's own report on
placement wires.

Where the trunk ends
--------------------

The plan's trunk runs from the ``smp_clk`` pin down the channel between B5 and B6 to the central
channel. Built that way (three ``clkbuf_16``, all sinks on the last one), the tree below it came
to 4.17 to 4.45 ns. Three quarters of the sinks sit in the lane array north of row B, so every
branch to them first went 600 um south and came back. Tapping the sinks north of row B off the
trunk where it crosses the row B write channel did not help (3.44 to 3.91 ns), because the tree
is balanced to its slowest tap. A stock tree from the pin, for comparison, came to 3.30 to
3.77 ns, 13 to 18 levels deep.

The trunk now ends at the head of the B5/B6 channel, where that channel meets the row B write
channel, 950 um below the pin. It has two ``clkbuf_16`` and a double-width, double-spacing rule,
and reaches its end 0.80 ns after the pin edge::

    0.045    0.045 ^ smp_clk (in)
    0.351    0.396 ^ clock_trunk_0/X (sky130_fd_sc_hd__clkbuf_16)
    0.405    0.801 ^ clock_trunk_1/X (sky130_fd_sc_hd__clkbuf_16)

The tree below it reaches the central channel, the inter-bank channels, the east strip and the
north region. No clock cell lies over a macro or its halo (``check-floorplan``), and the soft
channel blockages of placement do not keep tree buffers out of the channels.

Skew spent on purpose
---------------------

The first routed tree missed both targets::

    smp_clk: 15386 sinks, insertion delay 3.307 to 4.249 ns, skew 0.942 ns
      latest   g_bank[3].u_bank.u_sram/clk0

The path to that pin carried five small cells (``buf_4``, ``bufbuf_8``, ``clkbuf_2`` and two
``clkbuf_1``), which the timing-driven tree had put there to delay the SRAM write clocks for the
setup of their data pins. The tree is now built with ``-useful_skew 0``, 32 sinks a leaf and a
skew bound of 0.3 ns, and repair after the tree leaves its cells alone::

    smp_clk: 15386 sinks, insertion delay 2.828 to 3.295 ns, skew 0.468 ns
    reg_clk: 93 sinks, insertion delay 1.059 to 1.067 ns, skew 0.008 ns
    clock check: passed

.. csv-table::
   :header: "tree", "insertion delay (ns)", "skew (ns)", "source"
   :widths: 40, 14, 10, 14

   "stock, from the pin", "3.30 to 3.77", "0.47", "estimate"
   "trunk to the central channel", "4.17 to 4.45", "0.28", "estimate"
   "trunk to the central channel, north sinks tapped", "3.44 to 3.91", "0.47", "estimate"
   "trunk to the B5/B6 channel head, timing-driven", "3.31 to 4.25", "0.94", "routed"
   "same, no useful skew, 32 sinks a leaf", "2.83 to 3.30", "0.47", "routed"

Two other settings were routed as well: a skew bound of 0.5 ns with a 0.2 ns slew aim reached
3.54 ns, and 24 sinks a leaf with timing-driven skew 3.41 ns. The tree builder's estimates
differed from the routed figures by up to 0.9 ns in both directions, so only routed figures
decided.

Leaf slew and a new placement
-----------------------------

The first whole sign-off run found clock pins slower than its limit at typical::

    fail slew/func/tt_025C_1v80: 162.61 ps (at most 150), u_realign.product_index[2]$_DFF_P_/CLK;
    266 of 15459 pins over

After the tree, every clock driver whose pins see more than 0.22 ns at ss on placement wires now
takes the next larger size of its kind. On the next placement (scan_en left free in the flow,
netlist of 00:43) the same tree settings then missed again, by 0.10 ns at a register-file
register behind its clock gate in the south strip. Trials on that placement:

.. csv-table::
   :header: "sinks a leaf", "skew bound (ns)", "other", "insertion delay (ns)", "skew (ns)"
   :widths: 10, 10, 30, 14, 10

   "32", "0.3", "leaf sizing at 0.22 ns", "3.02 to 3.60", "0.58"
   "32", "0.3", "no leaf sizing", "3.05 to 3.54", "0.49"
   "32", "0.4", "", "3.02 to 3.60", "0.58"
   "32", "0.25", "slew aim 0.22 ns", "3.63 to 3.90", "0.28"
   "24", "0.3", "", "3.79 to 4.09", "0.30"
   "32", "0.3", "built without timing", "3.57 to 4.30", "0.74"
   "32", "0.3", "gates not copied", "3.80 to 4.14", "0.34"
   "40", "0.3", "", "2.70 to 3.13", "0.43"
   "40", "0.3", "leaf sizing at 0.18 ns", "2.73 to 3.12", "0.39"

Leaves of 40 sinks gave a tree 9 to 13 cells deep and were kept. Sizing at 0.18 ns touched 772
drivers but left the worst pins near 0.16 ns at typical, because those leaves already had a
``buf_16`` and spread their sinks over about 150 x 200 um.

``reg_clk`` has its own tree of three levels. Setup slack after the tree was +0.49 ns and hold
slack +0.12 ns, both before routing.
