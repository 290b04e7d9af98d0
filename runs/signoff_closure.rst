Sign-off of the closed base
===========================

``make signoff`` was run from an empty ``build/`` at commit 83082cb: synthesis, every stage to
the GDS, the north revision on the routed layout, then the sign-off command of each revision with
``--record`` and the project's own checks. The base passed::

    SIGNOFF PASS quail_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    N/A   record       18 figures were written to runs/signoff.csv, not compared

The north revision's whole run was started beside it and was stopped by the kernel when memory ran
out (both runs together and an equivalence run took the 47 GB of the machine). The revision's
search-window run and its own checks passed in the same make. Its whole run was then made on its
own (run ``signoff-north``). One whole run at a time is the rule from here on.

The release bars were applied in a run of their own on the same layout (run ``release-base``,
``signoff run --release``), with the record compared::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS quail_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults

Changes since the last whole run
--------------------------------

The layout of 0cead39 was signed with the tree builder's tree below a two-buffer trunk. Since then
the clock tree is drawn (``runs/clock_tree_drawn.rst``), ``scan_en`` is free and timed in the shift
mode (``runs/scan_enable_timing.rst``), and the routed repair balances the clock drivers once more
and splits any slow leaf.

.. csv-table::
   :header: "figure", "signoff-review-fixes (0cead39)", "signoff-closure (83082cb)"
   :widths: 40, 25, 25

   "setup at ss, functional", "+0.680 ns", "+0.527 ns"
   "hold at ff", "+0.084 ns", "+0.002 ns"
   "setup at ss, shift mode", "+15.350 ns (scan_en held)", "+11.402 ns (scan_en free)"
   "timed endpoints", "78,508", "94,365"
   "clock-pin slew at typical", "143.7 ps", "123.6 ps"
   "port-register skew", "0.327 ns", "0.300 ns"
   "``smp_clk`` insertion delay, clock check", "3.237 to 3.644 ns (flow's rules)", "3.349 to 3.713 ns (maximum RC)"
   "power over the record", "173.8 mW", "181.8 mW (clock tree 28.7 mW)"
   "static drop over the record", "0.046%", "0.046%"
   "utilization (cells, taps, macros)", "44.8%", "45.1%"
   "coverage, lines and branches", "99.4%, 98.6%", "99.4%, 98.6%"
   "mutants, all and control", "29 of 30, 16 of 20", "29 of 30, 16 of 20"
   "DRC, LVS, antennas, routing", "clean", "clean"

The power rose by 8 mW with the 128 gate copies, 123 group drivers and 301 delay cells of the
drawn tree. Hold at ff fell to +2 ps on the tracking sample inputs. Their minimum input delay of
zero counts from the mean clock arrival, and the port registers are clocked after the mean (0.300
ns of port-register skew at ss), so the sample reaches them early. The flow repairs hold with
0.12 ns of margin on its own extraction, which reads these paths a little slower than sign-off's.

Worst endpoints
---------------

The ten worst setup endpoints at ss and hold endpoints at ff of the functional mode, from
sign-off's timing report of this run:

.. csv-table::
   :header: "setup at ss (ns)", "endpoint", "class"
   :widths: 12, 60, 20

   "+0.527", "``u_fft.sum_word[30]`` from ``u_fft.data_word[16]``", "FFT"
   "+0.595", "``u_realign.product_is[16]`` from ``u_realign.chirp_sin[5]``", "dechirp"
   "+0.599", "``u_fft.partial_i_low[25]`` from ``u_fft.difference_i[1]``", "FFT"
   "+0.604", "``u_fft.partial_i_low[24]`` from ``u_fft.difference_i[1]``", "FFT"
   "+0.630", "``u_realign.product_is[15]`` from ``u_realign.word_high``", "dechirp"
   "+0.656", "``g_bank[0].u_bank.u_sram/csb1`` from ``u_realign.drift[12]``", "realignment address"
   "+0.707", "``u_realign.product_is[17]`` from ``u_realign.word_high``", "dechirp"
   "+0.712", "``u_realign.product_is[14]`` from ``u_realign.chirp_sin[5]``", "dechirp"
   "+0.723", "``u_peak.magnitude_sum[31]`` from ``u_peak.magnitude[0]``", "peak search"
   "+0.732", "``u_fft.partial_q_high[22]`` from ``u_fft.factor_q[8]``", "FFT"

.. csv-table::
   :header: "hold at ff (ns)", "endpoint", "class"
   :widths: 12, 60, 20

   "+0.002", "``u_track_port.sample_data[9]`` from ``trk_sample[9]``", "ports"
   "+0.003", "``u_track_port.sample_data[15]`` from ``trk_sample[15]``", "ports"
   "+0.004", "``u_track_port.sample_data[8]`` from ``trk_sample[8]``", "ports"
   "+0.007", "``u_track_port.sample_data[11]`` from ``trk_sample[11]``", "ports"
   "+0.011", "``u_track_port.sample_data[12]`` from ``trk_sample[12]``", "ports"
   "+0.032", "``u_track_port.sample_valid`` from ``trk_sample_valid``", "ports"
   "+0.033", "``u_track_port.sample_data[14]`` from ``trk_sample[14]``", "ports"
   "+0.036", "``u_track_port.sample_data[0]`` from ``trk_sample[0]``", "ports"
   "+0.047", "``u_track_port.sample_data[2]`` from ``trk_sample[2]``", "ports"
   "+0.047", "``u_track_port.sample_data[5]`` from ``trk_sample[5]``", "ports"

No lane path is among them. The macro read half-cycle paths are not among the ten worst.

Realignment address
-------------------

The realignment address runs from the drift register through five full adders, the bank decode
and a buffered wire of about 2 mm to the chip select of bank 0, the farthest bank. It read
-0.811 ns at one placement and +0.286 ns at the last one. On this layout it reads +0.936 ns at
placement with ideal clocks (``make review-paths``) and +0.656 ns routed at ss. It is held by the
placement of the realignment unit in the central channel and by the repair of long wires before
legalization, which put its wire to bank 0 behind a chain of buffers. The drawn tree clocks the
row A SRAM pins at most 0.18 ns before the realignment registers (latest sinks of the taps
``south_west`` and ``channel_east``, 3.475 and 3.653 ns), which the routed slack above includes.

Own checks
----------

Every own check of ``make signoff`` passes except the clock check, whose insertion delay stands in
the pending list (3.713 ns against 3.5 ns): the floorplan and its broken input, the reset order,
the sample latency, the scan flush of all 16 chains on the routed netlist, the four-state run and
the 24-lane run.
