Sign-off with the inverting clock tree
======================================

The layout of commit d24f07f has the ``smp_clk`` tree of ``runs/clock_tree_inverting.rst``.
``build/`` was emptied and ``make gds north`` built both revisions at that commit. The sign-off
command then renewed the record of each revision with ``--record`` on the checks that give its
figures (size, placement, routing, power, slack, constrained, exceptions and bench, with frozen
and goals on the north revision; run ``record-inverting``). ``make signoff
SIGNOFF_FLAGS=--release`` at commit 0f7bd92, whose layout sources are those of d24f07f, found
every stage up to date and ran the whole sign-off of each revision with the release bars, the
power and drop over the search window and the own checks (runs ``release-base-1.1`` and
``release-north-1.1``). The base passed::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS quail_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults

Nothing stands in the pending list. A whole run of the base with ``--record`` was made
afterwards on the same build (run ``record-base-whole``) and wrote the same figures to
``runs/signoff.csv``::

    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS quail_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

No whole ``--record`` run of the north revision was made on this layout. Its record comes from
the partial runs, and its whole run with the release bars compared it (21 of 21 items).

Classes
-------

.. csv-table::
   :header: "figure", "signoff-closure (83082cb)", "release-base-1.1 (d24f07f)"
   :widths: 40, 25, 25

   "``smp_clk`` insertion delay, clock check", "3.349 to 3.713 ns", "2.697 to 3.016 ns"
   "``smp_clk`` skew, clock check", "0.364 ns", "0.319 ns"
   "setup at ss, functional", "+0.527 ns", "+0.712 ns"
   "hold at ff", "+0.002 ns", "+0.068 ns"
   "hold at ff, tracking sample inputs", "+0.002 ns", "+0.097 ns"
   "setup at ss, shift mode", "+11.402 ns", "+12.431 ns"
   "clock-pin slew at typical", "123.6 ps", "130.6 ps"
   "port-register skew at ss", "0.300 ns", "0.182 ns"
   "power over the record", "181.8 mW (clock tree 28.7 mW)", "188.0 mW (clock tree 35.0 mW)"
   "power over the search", "151.1 mW", "156.7 mW"
   "static drop, record and search", "0.046%, 0.046%", "0.046%, 0.046%"
   "utilization (cells, taps, macros)", "45.1%", "45.3%"
   "timed endpoints", "94,365", "94,857"
   "coverage, lines and branches", "99.4%, 98.6%", "99.7%, 98.9%"
   "mutants, all and control", "29 of 30, 16 of 20", "29 of 30, 16 of 20"
   "DRC, LVS, antennas, routing", "clean", "clean"

Setup at ss rose by 0.19 ns. The worst paths are the dechirp and FFT paths of before, and the
tree no longer clocks the realignment registers late against their neighbours. Hold at ff on the
tracking sample inputs, +2 ps before, is +0.097 ns. Its cause was the port registers' clock,
0.3 ns after the mean arrival that the minimum input delay counts from, and the new tree clocks
them 0.066 ns before to 0.025 ns after it. The first routed trial still failed one of these inputs
at ff by 12 ps, because sign-off and the flow refer the port budgets to different registers near
the mean arrival. The routed repair now puts a delay cell ahead of each tracking port register
whose hold reads below 0.1 ns in its own timing (10 registers). The worst hold of the block is now
a lane's shadow-to-ring scan input, +0.068 ns.

Electrical and clock-pin slew pass: 130.6 ps at typical against 150 ps, and every pin within the
SDC's 0.5 ns at ss. Hold repair had made tracking output buffers delay cells, which the north
revision could not size up, and a repair of the whole block's hold on the routed layout put a
scan-enable pin at 0.68 ns. The output buffers are now held through hold repair and only the
tracking port registers are repaired on the routed layout. The port-register skew fell from 0.300
to 0.182 ns. Power rose by 6.2 mW over the record, all in the clock tree: 292 gate copies, 482
drivers, 277 drawn stages and 1,151 delay cells, against 128, 123, 30 and 301. DRC, LVS,
antennas and routing are clean, and the drop is 0.046% of the supply over both windows
(estimates with typical SRAM views).

Worst endpoints
---------------

The ten worst setup endpoints at ss and hold endpoints at ff of the functional mode, from
sign-off's timing of run ``release-base-1.1``:

.. csv-table::
   :header: "setup at ss (ns)", "endpoint", "class"
   :widths: 12, 60, 20

   "+0.712", "``u_realign.chirp_phase[23]`` from ``u_realign.chirp_phase[0]``", "dechirp"
   "+0.719", "``u_realign.product_is[16]`` from ``u_realign.chirp_sin[5]``", "dechirp"
   "+0.750", "``u_realign.load_data[31]`` from ``u_realign.product_ic[0]``", "dechirp"
   "+0.769", "``u_fft.sum_word[30]`` from ``u_fft.data_word[16]``", "FFT"
   "+0.784", "``g_bank[0].u_bank.u_sram/csb1`` from ``u_realign.drift[12]``", "realignment address"
   "+0.812", "``u_code.code_acc[26]`` from ``u_reg_file.cfg_code_freq[1]``", "code NCO"
   "+0.814", "``u_fft.partial_q_high[22]`` from ``u_fft.factor_q[8]``", "FFT"
   "+0.820", "``u_realign.product_is[14]`` from ``u_realign.chirp_sin[5]``", "dechirp"
   "+0.851", "``u_realign.load_data[15]`` from ``u_realign.product_is[1]``", "dechirp"
   "+0.873", "``u_fft.partial_i_low[25]`` from ``u_fft.difference_i[1]``", "FFT"

.. csv-table::
   :header: "hold at ff (ns)", "endpoint", "class"
   :widths: 12, 60, 20

   "+0.068", "``g_lane[5].u_lane.ring_i[1][0]`` SCD from ``g_lane[5].u_lane.shadow_i[3][5]``", "lane scan input"
   "+0.068", "``g_lane[6].u_lane.ring_q[0][0]`` SCD from ``g_lane[6].u_lane.shadow_q[3][0]``", "lane scan input"
   "+0.073", "``g_lane[4].u_lane.shadow_i[0][19]`` from ``g_lane[4].u_lane.shadow_i[1][19]``", "lane shadow ring"
   "+0.074", "``g_lane[5].u_lane.ring_i[3][5]`` SCD from ``g_lane[6].u_lane.shadow_i[2][6]``", "lane scan input"
   "+0.080", "``g_lane[4].u_lane.shadow_i[0][20]`` from ``g_lane[4].u_lane.shadow_i[1][20]``", "lane shadow ring"
   "+0.081", "``g_lane[4].u_lane.shadow_i[1][12]`` from ``g_lane[4].u_lane.shadow_i[2][12]``", "lane shadow ring"
   "+0.081", "``g_lane[4].u_lane.shadow_i[1][14]`` from ``g_lane[4].u_lane.shadow_i[2][14]``", "lane shadow ring"
   "+0.081", "``g_lane[4].u_lane.shadow_i[2][13]`` from ``g_lane[4].u_lane.shadow_i[3][13]``", "lane shadow ring"
   "+0.082", "``g_lane[6].u_lane.ring_q[3][1]`` SCD from ``g_lane[7].u_lane.shadow_q[0][3]``", "lane scan input"
   "+0.082", "``g_lane[4].u_lane.shadow_i[1][15]`` from ``g_lane[4].u_lane.shadow_i[2][15]``", "lane shadow ring"

The lane endpoints are under ``u_lane_array``. The tracking sample inputs are no longer among the
ten worst (+0.097 ns at ``u_track_port.sample_data[3]``). The realignment address, from the drift
register through the bank decode to the chip select of bank 0, reads +0.784 ns routed at ss,
against +0.656 ns on the drawn tree. The row A SRAM pins are clocked with the realignment
registers, each behind its last stage and delay cells.

Own checks
----------

Every own check of ``make signoff`` passed on the base: the clock check (2.697 to 3.016 ns,
0.319 ns of skew, the drawn stages within their limits, no odd count of inverters), the floorplan
and its rules, the sample latency (edge 8 in lane 0 and lane 31), the reset order (17 endpoints,
all in the synchronizers), the scan flush of all 16 chains on the routed netlist, the four-state
run and the 24-lane run.

North revision
--------------

``make north`` remade the north revision on the routed base of d24f07f with its script, and its
whole run with the release bars passed (run ``release-north-1.1``)::

    PASS  frozen       4 of 4 items passed, 425 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS quail_acq_north: 31 passed; not applicable: rebuilt, levels, faults

.. csv-table::
   :header: "figure", "release-north (83082cb)", "release-north-1.1 (d24f07f)"
   :widths: 40, 25, 25

   "tracking inputs, setup at ss, 65%", "+2.031 ns", "+1.816 ns"
   "tracking outputs, setup at ss, 65%", "+2.106 ns", "+2.197 ns"
   "tracking inputs, hold at ff", "+0.003 ns", "+0.095 ns"
   "tracking outputs, hold at ff", "+0.261 ns", "+0.288 ns"
   "touched instances", "54 (35 resized, 19 moved)", "76 (51 resized, 25 moved)"
   "nets rerouted", "118", "132"
   "clock comparison, largest change", "2.2 ps arrival, 0.2 ps slew", "1.2 ps arrival, 0.7 ps slew"

More output drivers were sized, because the tracking output buffers now keep the size that hold
repair would have turned into a delay cell, and the revision sizes them for the north edge. Every
own check of the revision passed: the clock comparison within 10 ps over 15,499 sinks, the pin
order (83 pins on the north edge in order), the sample latency of 8 edges on its netlist and the
scan flush of all 16 chains. Power and drop over the search window are the base's (156.7 mW,
0.046%).

Views
-----

``make views`` at d24f07f wrote and checked the views of both revisions (run
``views-inverting``): the GDS pins, the LEF abstracts and the timing models at ss, tt and ff all
passed their checks. The ``smp_clk`` arrival at the 118 tracking port registers has a mean of
2.816 ns at ss, 1.621 ns at tt and 1.131 ns at ff in the base, and the north revision's agrees
within 1 ps (hand-off notes, Clock insertion delay).
