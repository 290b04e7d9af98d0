Power recovery, release 1.2
===========================

Release 1.1 drew 188.0 mW over the workload's record window (run ``release-base-1.1``), where
the limits now ask for at most 176.0 mW. The project's table by class (``make power-classes``,
``checks/power_classes.py``) reads sign-off's power table of a ``--only power`` run in a folder of
its own. Each step below was judged on that table and on the clock check before the next. Power
is at typical, 1.80 V, 25 C. The totals add the 44 mW that the limits assume for the macros to the
Liberty power, as sign-off's ``power_mw`` does.

Release 1.1 against the final layout
-------------------------------------

Run ``power-r11`` is a ``--only power`` run on the layout of d24f07f (``build/`` of release 1.1,
at 68969c9). Run ``power-t20`` is the same on trial 20, whose flow is that of commit 3d8c804, and
a clean rebuild at that commit gave the same routed DEF.

.. csv-table::
   :header: "class", "instances, 1.1", "mW, 1.1", "instances, 1.2", "mW, 1.2"
   :widths: 34, 12, 10, 12, 10

   "lane ring flops", "6,144", "36.22", "6,144", "28.51"
   "lane shadow flops", "6,144", "12.67", "6,144", "12.59"
   "other flops", "3,191", "5.21", "3,191", "5.20"
   "combinational", "37,698", "12.37", "35,776", "11.97"
   "SRAM macros (Liberty)", "10", "42.60", "10", "42.60"
   "drawn stages", "277", "8.14", "425", "8.54"
   "clock gates", "302", "1.63", "1,165", "12.02"
   "group drivers", "482", "13.49", "83", "2.19"
   "clock delay cells", "1,151", "5.89", "628", "3.89"
   "tree builder's buffers on ``smp_clk``", "435", "5.46", "487", "4.12"
   "``reg_clk`` tree", "17", "0.36", "14", "0.16"
   "``smp_clk`` tree (five classes above)", "2,647", "34.61", "2,788", "30.76"
   "Liberty total", "", "144.04", "", "131.80"
   "with 44 mW assumed for the macros", "", "188.04", "", "175.80"

The clock gates of 1.2 are 847 ring copies and 318 other gates and copies (121 ``sdlclkp_2``,
1,044 ``sdlclkp_4``). The drivers are 51 ``clkbuf_16``, 26 ``clkbuf_8`` and 6 ``clkbuf_4``, in
place of 482 ``clkbuf_16``. The builder's leaves are 434 ``clkbuf_8``, 28 ``clkbuf_16`` and 25
``clkbuf_4``, in place of 434 ``clkbuf_16``. The drawn stages are 263 ``clkinv_8``, 84
``clkinv_16`` and 78 ``clkinv_4`` (parity stages). The routed repair split no leaf, against six in
release 1.1.

Steps
-----

The table by class after each step that had a power run, counts in parentheses. Trial 5 has the
ring's gate, the drivers sized to their load and the balance from the pin; trial 9 the parts cut
to their load and ``sdlclkp_2`` copies; trial 13 the lighter stages and the port stages; trial 20
the port stage sizes and the routed trim in two rounds. The routed repair split one leaf in
trials 5 and 9 and none in trials 13 and 20.

.. csv-table::
   :header: "class (mW)", "1.1", "trial 5", "trial 9", "trial 13", "trial 20"
   :widths: 30, 12, 12, 12, 12, 12

   "lane ring flops", "36.22", "28.53", "28.50", "28.51", "28.51"
   "combinational", "12.37", "11.96", "11.82", "12.01", "11.97"
   "drawn stages", "8.14 (277)", "11.51 (424)", "11.11 (428)", "9.13 (432)", "8.54 (425)"
   "clock gates", "1.63 (302)", "13.38 (1,351)", "12.12 (1,171)", "12.10 (1,171)", "12.02 (1,165)"
   "group drivers", "13.49 (482)", "2.25 (97)", "2.34 (95)", "2.31 (95)", "2.19 (83)"
   "clock delay cells", "5.89 (1,151)", "3.06 (396)", "3.79 (541)", "3.11 (436)", "3.89 (628)"
   "builder's buffers", "5.46 (435)", "4.11 (432)", "4.12 (437)", "4.12 (487)", "4.12 (487)"
   "``smp_clk`` tree", "34.61", "34.31", "33.48", "30.78", "30.76"
   "total", "188.04", "179.35", "178.35", "175.85", "175.80"

The ring's gate (E1). The RTL change of 4c1fe73 gives each group of eight lanes a ring gate on
``pair_enable``, and its 6,144 flops became plain scan flops. ``pair_enable`` is high through the
record, so the ring's clock still runs there, and the saving is the flop's own: 36.2 to 28.5 mW.
The gate is split into copies that drive their registers directly within 0.04 pF. The group
drivers that the ring had (414 ``clkbuf_16``) are gone, but 847 gate copies draw 9.8 mW, where
the plan expected about 520 copies. The ring flops are interleaved with the lane's adders and the
shadow ring, so about seven of them share 0.04 pF (0.016 to 0.036 pF extracted, 0.025 pF on
average).

Drivers and leaves (E3, E5). Group drivers take ``clkbuf_4``, ``_8`` or ``_16`` by estimated
load, and the builder's leaves start at ``clkbuf_4``; both are sized up while their clock pins
read over 0.18 ns at ss on the placed estimate. The routed repair sizes a ``clkbuf`` leaf up one
step before it splits one. Trial 9 read 143 ps of clock-pin slew at typical at a builder leaf of
28 sinks, so the builder now makes leaves of at most 24.

Balancing (E2, E4). Delay goes at the highest input whose sinks are all early by more than
0.30 ns. Ahead of a drawn stage only ``clkdlybuf4s50_2``, ``clkdlybuf4s25_2``, ``clkbuf_2``,
``clkbuf_8`` or ``clkbuf_16`` stand, and last stages are formed per kind of load, so that a
stage whose loads are all early takes one cell. Delay cells fell from 1,151 to 628, of which
489 are ``clkbuf_2`` ahead of single gates whose stage is not early enough for a stage cell.

Lighter stages. The drawn stages' inputs were half of their switching power, so a stage whose
estimated load stays within 0.15 pF is a ``clkinv_8`` and a parity stage a ``clkinv_4``: drawn
stages 11.1 to 9.1 mW between trials 9 and 13.

Tracking port registers. With a tolerance of 0.30 ns the port registers' drivers landed up to
0.16 ns from the mean arrival, and a delay cell, about 0.21 ns in place, is too coarse for the
0.1 ns they keep. Their drivers now have last stages of their own and stay out of the tree's
balance. A pass before routing and again on the extracted wires tries each size of those stages
with the best driver size and delay cell for every driver below, and keeps the nearest.

Data path (step 5). ``repair_timing -recover_power 100`` with no setup margin after the tree
(trial x2, on the layout of trial 9) took the combinational class from 11.82 to 11.59 mW and
sign-off's setup slack at ss from +0.587 to +0.296 ns. A margin of 0.45 ns upsized 2,411 cells
(trial x1). Neither was kept, because 0.23 mW does not pay for 0.29 ns of the margin that the
plan keeps for later changes.

SRAM port clocks (trial 17, withdrawn). The macros' views charge each clock pin the same energy
on every edge, selected or not, and the banks' read ports and both FFT buffers are idle in the
record window. A clock gate on each macro port, enabled by its select, took the macros from 42.60
to 0.44 mW and the total to 133.6 mW (run ``power-t17``). The change was reviewed before it could
land (findings P1 to P4 of the design review): with the clock parked low the macro's wordline
stays on for the last row it read, which the simulation model cannot show, and the read select's
path into the gate left about 0.07 ns at ss. It is not part of release 1.2.

Trials
------

Each trial ran from placement to the routed repair. Clock figures are the clock check on the
routed layout with the maximum RC (``make check-clock``), port registers against the mean arrival.
Delay cells are the counts that the flow logged before routing and in the routed trim. Power is
sign-off's ``power_mw`` of a ``--only power`` run of the trial (runs ``power-t5`` to ``power-t20``),
where one was made.

.. csv-table::
   :header: "trial", "change", "routed (ns)", "skew", "port registers", "delay cells, placed + routed", "mW"
   :widths: 5, 41, 13, 7, 14, 8, 8

   "1", "ring copies direct, drivers by load, balance from the pin", "not routed", "", "", "109 + 0", ""
   "2", "balance below inputs that are not early, last stages per kind", "2.501 to 2.915", "0.414", "-0.156 to +0.068", "599 + 4", ""
   "3", "tracking port pass, direct gate load 0.037 pF", "2.516 to 2.904", "0.388", "-0.088 to +0.035", "526 + 8", ""
   "4", "clock pins from Liberty, 0.038 pF", "global route overflow", "", "", "796", ""
   "5", "stage cells at no margin, ``clkbuf_16`` ahead of stages", "2.368 to 2.774", "0.406", "-0.036 to +0.097", "369 + 23", "179.35"
   "7", "gate leaf, leaf slew 0.16 ns", "2.334 to 2.791", "0.458", "-0.102 to +0.093", "416 + 32", ""
   "9", "parts cut to their load, ``sdlclkp_2``, port sizes", "2.454 to 2.797", "0.343", "-0.006 to +0.076", "444 + 92", "178.35"
   "10", "``clkinv_8`` last stages, ``clkinv_4`` parity", "2.422 to 2.778", "0.356", "-0.079 to +0.099", "370 + 113", ""
   "13", "port last stages, ports out of the balance", "2.580 to 2.979", "0.398", "-0.018 to +0.056", "306 + 118", "175.85"
   "14", "neighbouring parts joined", "2.479 to 2.992", "0.513", "-0.072 to +0.048", "344 + 118", ""
   "15", "routed trim in two rounds, 0.05 ns ahead of stages", "2.633 to 2.992", "0.359", "-0.076 to +0.045", "344 + 85", "175.74"
   "16", "light stages above the last ones ``clkinv_8``, ``sdlclkp_2`` to 0.02 pF", "2.643 to 3.016", "0.372", "-0.032 to +0.100", "386 + 181", "175.62"
   "17", "SRAM port gates (withdrawn)", "2.453 to 2.834", "0.381", "-0.084 to +0.058", "397 + 140", "133.63"
   "19", "half-perimeter floor on the load estimate", "2.498 to 2.888", "0.390", "-0.058 to +0.107", "383 + 242", ""
   "20", "port stage sizes tried with every driver below", "2.501 to 2.887", "0.386", "-0.070 to +0.067", "383 + 244", "175.80"

Trial 4 overflowed at the channel between banks 2 and 3 with 796 delay cells. Trial 8 ran while a
second make touched the same build and is not counted. Trial 14 lost a routed trim at two last
stages of lane 24, which the flow's extraction read 0.05 ns nearer the latest sink than the check
did, so the routed trim now runs two rounds with less margin ahead of drawn stages. Trial 19 left
three port drivers 0.104 to 0.107 ns late after the cells of the pass before routing; trial 20's
pass takes those cells out first and sizes the port stages.

Partial sign-off of trial 20 (``--only slack,electrical,clocks``): setup +0.455 ns at ss, hold
+0.041 ns at ff (a ring shift, ``ring_q[3]`` to ``ring_q[2]`` of lane 14), clock-pin slew
113.1 ps at typical, port skew 0.135 ns, no electrical violation.

Release runs
------------

``make signoff SIGNOFF_FLAGS=--release`` found the layout stages up to date (synthesis ran again
and wrote the same netlist) and gave ``SIGNOFF PASS quail_acq: 30 passed`` (run
``release-base-1.2``) with ``power_mw`` 175.8 mW against the goal of 176.0 mW. Over the search
window the base draws 120.7 mW (156.7 mW in release 1.1), because the ring's gate stops the
accumulators there, and the drop is 0.046% of the supply in both windows (estimates with typical
SRAM views). Shift setup is +13.723 ns and clock-pin slew 113.1 ps at typical.

``make north`` remade the north revision on the new base. Its whole run gave ``SIGNOFF PASS
quail_acq_north: 31 passed`` (run ``release-north-1.2``) with 54 touched instances against 1,500.
The change sized 42 tracking output drivers and spliced 125 routed nets. At 65% of the period the
tracking paths keep +1.753 ns (inputs) and +1.945 ns (outputs) at ss, and +0.089 ns and
+0.245 ns of hold at ff. The clock comparison passes with 8.0 ps of arrival difference at
``u_track_port.sample_data[11]`` (1.2 ps in release 1.1) and 0.9 ps of slew, against 10 ps. The
pin order, the latency of 8 edges and the flush of all 16 chains pass on its netlist. The north
revision's own limits did not yet hold the power goal when its whole run was made, so it was
added and checked in run ``north-goals`` (``--only bench,placement,frozen,power,goals``).

The ten worst setup endpoints at ss and hold endpoints at ff of the functional mode, from the
base's run's timing:

.. csv-table::
   :header: "setup at ss (ns)", "endpoint", "class"
   :widths: 12, 60, 20

   "+0.455", "``u_fft.difference_i[15]`` from ``u_fft.data_word[16]``", "FFT"
   "+0.549", "``u_code.code_carry`` from ``u_reg_file.cfg_code_freq[0]``", "code NCO"
   "+0.626", "``u_realign.product_qc[16]`` from ``u_realign.word_window``", "dechirp"
   "+0.631", "``u_code.code_acc[26]`` from ``u_reg_file.cfg_code_freq[0]``", "code NCO"
   "+0.631", "``u_fft.partial_q_high[18]`` from ``u_fft.factor_q[9]``", "FFT"
   "+0.640", "``u_realign.load_data[31]`` from ``u_realign.product_qs[1]``", "dechirp"
   "+0.644", "``u_fft.difference_i[16]`` from ``u_fft.upper_word[16]``", "FFT"
   "+0.654", "``u_realign.product_qs[16]`` from ``u_realign.word_window``", "dechirp"
   "+0.668", "``u_fft.partial_i_low[24]`` from ``u_fft.difference_i[1]``", "FFT"
   "+0.669", "``u_fft.partial_q_high[19]`` from ``u_fft.factor_q[9]``", "FFT"

.. csv-table::
   :header: "hold at ff (ns)", "endpoint", "class"
   :widths: 12, 60, 20

   "+0.041", "``g_lane[14].u_lane.ring_q[2][9]`` from ``ring_q[3][9]``", "lane ring"
   "+0.047", "``g_lane[14].u_lane.ring_q[1][11]`` from ``ring_q[2][11]``", "lane ring"
   "+0.057", "``g_lane[31].u_lane.ring_q[2][10]`` SCD from ``g_lane[30].u_lane.shadow_i[1][23]``", "lane scan input"
   "+0.058", "``g_lane[27].u_lane.ring_q[2][9]`` from ``ring_q[3][9]``", "lane ring"
   "+0.058", "``g_lane[9].u_lane.ring_q[0][9]`` from ``ring_q[1][9]``", "lane ring"
   "+0.058", "``g_lane[11].u_lane.ring_i[0][11]`` from ``ring_i[1][11]``", "lane ring"
   "+0.060", "``u_reg_file.cfg_prn_a[7]`` SCD from ``u_reg_file.cfg_code_freq[7]``", "register file scan input"
   "+0.060", "``g_lane[30].u_lane.ring_i[1][0]`` SCD from ``ring_i[0][0]``", "lane scan input"
   "+0.062", "``g_lane[14].u_lane.ring_q[2][9]`` SCD from ``ring_q[3][9]``", "lane scan input"
   "+0.063", "``g_lane[27].u_lane.shadow_i[1][0]`` from ``shadow_i[2][0]``", "lane shadow ring"

The lane endpoints are under ``u_lane_array``. The ring's shifts now lead the hold list, because
two neighbouring words of a ring can hang on two gate copies: the worst launches from copy 183 of
group 1's ring gate and captures on copy 184, whose clock arrives 0.15 ns later at ff with
derates (from the run's hold report). Hold at ff fell from +0.068 to +0.041 ns. The tracking sample
inputs read +0.134 ns (+0.097 ns in release 1.1). The realignment address, from the drift
register through the bank decode to the chip select of bank 4, reads +0.981 ns at ss, against
+0.784 ns in release 1.1.

What was not done
-----------------

The data-path step was tried and not kept. Delay cells ahead of single gates remain (489
``clkbuf_2``), because the smallest cell that may stand ahead of a drawn stage takes 0.33 ns.
The SRAM port gates are withdrawn until their findings are fixed.
