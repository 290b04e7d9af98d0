First synthesis and the lane count
==================================

The RTL at commit 6937167 was synthesized with ``make synth`` against the slow-corner library
(ss, 1.60 V, 100 C) and the functional-mode SDC, with every register kept as written and the
unit names kept in the cell names. The netlist holds 35,713 logic cells (buffers and ties
aside), 15,459 registers and 3,183,696 um2 of cells, the ten SRAMs included.

Cells by unit
-------------

.. csv-table::
   :header: "unit", "logic cells", "planned"
   :widths: 30, 12, 12

   "``u_lane_array``", "21,983", "26,000"
   "``u_fft``", "2,817", "3,000"
   "``u_realign``", "2,193", "2,200"
   "``u_wipeoff``", "1,908", "1,500"
   "``u_peak``", "1,641", "1,500"
   "``u_reg_file``, ``u_reg_port``, ``u_control``", "1,329 + 894 + 452", "2,300"
   "``u_combine``", "987", "800"
   "``u_code``", "802", "900"
   "``u_track_port``", "269", "600"
   "top, bank and buffer wrappers, synchronizers, clock gate", "438", ""
   "total", "35,713", "38,800"

Lane count
----------

The same RTL was synthesized at fewer lanes. Each lane costs about 680 cells, and the rest of
the design stays within a few cells.

.. csv-table::
   :header: "LANES", "logic cells", "lane array"
   :widths: 12, 12, 12

   "24", "30,289", "16,508"
   "28", "32,950", "19,279"
   "30", "34,409", "20,631"
   "31", "35,098", "21,305"
   "32", "35,713", "21,983"

37,000 cells would need about 34 lanes, beyond the accepted range, so ``LANES`` stays at 32,
1,287 cells (3.5%) below the target. The counts move by a few hundred cells as the RTL is
edited (35,540 at the first synthesis of the complete RTL), which does not change the choice.

Timing before placement
-----------------------

The first netlist was timed by ``make synth-timing`` at the slow corner with the SDC, ideal
clocks and no wires, after buffering the high-fanout nets that synthesis leaves to layout. No
path needed more than 10.0 ns of logic after the launching flop's clock-to-output, but the
magnitude estimate of the peak unit came to 9.99 ns::

    u_peak.absolute_i[1]$_DFF_P_/Q (sky130_fd_sc_hd__dfxtp_1)       0.66
    u_peak._2116_/COUT (sky130_fd_sc_hd__fa_1)                      1.73
    ...  eight more full adders of about 0.9 ns in a ripple chain
    u_peak.magnitude[15]$_DFF_P_/D (sky130_fd_sc_hd__dfxtp_1)      10.65
    slack                                                           0.89

Synthesis cannot see the scan flops that layout swaps in, which cost each path about 0.18 ns.
The synthesis script now adds that to the setup uncertainty (0.55 ns in place of 0.37 ns) for
synthesis alone. It cost 598 cells (1.7%) and 0.04% of area, and gave these path families:

.. csv-table::
   :header: "unit", "path", "logic before (ns)", "logic after (ns)", "slack after (ns)"
   :widths: 12, 40, 10, 10, 10

   "``u_fft``", "``upper_word`` to ``sum_word`` (butterfly sum)", "9.80", "9.54", "+1.17"
   "``u_fft``", "``data_word`` to ``difference_i``, ``difference_q``", "9.66", "9.30", "+1.28"
   "``u_realign``", "``chirp_freq``, ``chirp_phase`` to ``chirp_phase`` (chirp accumulator)", "9.39", "9.55", "+1.43"
   "``u_realign``", "``product_qc`` to ``load_data`` (dechirp sum)", "9.50", "9.56", "+1.46"
   "``u_peak``", "``divisor``, ``quotient`` to ``remainder`` (metric divider)", "9.69", "9.54", "+1.55"
   "``u_peak``", "``absolute_i`` to ``magnitude``", "9.99", "9.25", "+1.67"
   "``u_wipeoff``", "``freq`` to ``phase`` (carrier NCO)", "9.56", "9.17", "+1.77"

These seven leave 0.4 to 0.8 ns of the 10.0 ns budget for wire, so they are the first to watch
in placed timing. The realignment address, which the plan fixes to one cycle, reaches
``addr1`` of every bank at 7.49 ns and ``csb1`` at 9.41 ns, with no wire yet on the way to banks
up to 2 mm from the hub. The bank read paths reach their flops 1.9 ns after the falling edge,
against about 5 ns of budget.

Not checked here: wires, the clock tree, hold and the shift mode. Placed timing is in the
placement records.
