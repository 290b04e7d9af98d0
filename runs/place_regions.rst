Unit regions between the bank rows and in the south strip
=========================================================

Without regions the placer put the realignment unit north of row B, about 900 um from the read
pins of row A, and the register file and register port beside the sequencer in the north half.
The plan puts the realignment unit in the central channel, where all eight banks' port-1 pins
face it, and the register file and port in the south strip.

Both as inclusive regions
-------------------------

With ``u_realign`` in the central channel and ``u_reg_file`` and ``u_reg_port`` in the east half
of the south strip, the first try failed legalization (``DPL-0034``, 2,063 cells) because the two
regions had the same box. With one region for both units it legalized, but slack fell::

    worst slack max -2.293
    tns max -67.059

    Startpoint: u_smp_reset_sync.second_stage$_DFF_PN0_
    Endpoint: u_peak.best_cell[17]$_DFFE_PP0P_ (recovery check against rising-edge clock smp_clk)
       7.145 ^ rebuffer18345/X (sky130_fd_sc_hd__bufbuf_8)
      14.502 ^ u_peak.best_cell[17]$_DFFE_PP0P_/RESET_B (sky130_fd_sc_hd__sdfrtp_1)

The register file is reset by the sample domain, so its 1,300 cells pulled the synchronized
reset net down to the south strip, and the repair strung about 50 buffers along it on the way to
the peak unit at the north. The wipeoff phase accumulators (-1.50 ns) and the peak unit's best
cell compare (-1.42 ns) also failed, as the rest of the north logic spread out to make room.

Realignment unit alone
----------------------

The register region was dropped, and only the realignment unit kept its region between the rows::

    [INFO FLW-0933] 2103 cells of u_realign in region realign
    worst slack max 0.414
    tns max 0.000
    worst slack min 0.377

The worst path is the one the architecture fixes: the block count plus the drift offset, then
the bank decode in the wrapper, to a bank's port-1 chip select in one cycle::

    0.77    0.77 v u_realign.drift[12]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
    1.01    2.44 v _1980_/COUT (sky130_fd_sc_hd__fa_1)
    0.80    5.71 v _1984_/COUT (sky130_fd_sc_hd__fa_2)
    1.53    9.08 v g_bank[4].u_bank._036_/X (sky130_fd_sc_hd__or4_1)
    0.04   11.33 v g_bank[4].u_bank.u_sram/csb1 (sky130_sram_2kbyte_1rw1r_32x512_8)
   -0.10   11.75   library setup time
            0.41   slack (MET)

.. csv-table::
   :header: "unit of the endpoint", "worst setup slack at ss (ns)", "path"
   :widths: 20, 12, 40

   "bank B4 chip select", "+0.41", "realignment address adder and bank decode"
   "u_realign", "+0.55", "dechirp product (8 x 10 multiply)"
   "u_wipeoff", "+0.67", "carrier phase accumulator"
   "u_fft", "+0.68", "butterfly partial products"
   "u_peak", "+0.78", "detection metric divider"
   "reg_clk domain", "+5.71", "scan_out[15] and the read data"

.. csv-table::
   :header: "", "no unit regions", "realign and register regions", "realign region"
   :widths: 30, 12, 12, 12

   "setup WNS at ss (ns)", "+0.889", "-2.293", "+0.414"
   "TNS at ss (ns)", "0", "-67.06", "0"
   "utilization placed", "44.5%", "45.0%", "44.5%"
   "design area (um2)", "3,460,340", "3,498,848", "3,461,177"

The slack is from placement parasitics with ideal clocks, and the SRAM arcs are the typical view
with the SDC's 10% derate, so these figures are estimates. The placement estimate also lets wires
cross the macros, which global routing will not.

Lane array region
-----------------

A third inclusive region held ``u_lane_array`` (21,808 cells) at the north, east of the FFT
buffers and above the row B write channel. The placer had already put the array there, and the
region only packed it tighter::

    worst slack max -0.446
    tns max -7.430
    u_lane_array.g_lane[20].u_lane.ring_q[0][12]$_DFFE_PP_/DE (sky130_fd_sc_hd__sedfxtp_1)   11.26   11.71   -0.45 (VIOLATED)

The failing endpoints are the enable pins of one lane's accumulator ring, whose enable net is
buffered out to all its flops, and in the packed array those buffers sat further from the loads. The region was dropped, and the rerun without it gave the same +0.414 ns and the
same picture, byte for byte.

Checks on this placement
------------------------

The CI checks passed on it: no unconstrained endpoint or unmatched constraint, ten legal macros,
legal placement and both supply nets one connected grid (``ci-flow``), and the floorplan and
scan rules (``check-floorplan``)::

    utilization 44.3% of a 3425 x 2282 um core, outline 1.50:1, 116754 instances
    chain 0: 1024 flops on smp_clk
    chain 15: 89 flops on reg_clk
    scan_en: 15466 enable pins, 47 loads on the widest net
    track_port region reaches 201 um to the east pins and 201 um to the north-edge span

The chains end on none of the six synchronizer first stages. The early sign-off run on the placed
DEF gave ``SIGNOFF PARTIAL`` with lock, exceptions, constrained, sdc and placement passed. Its
tap check took 370 s of the 490 s on a loaded machine.

The placed design has 50,752 standard cells (15,456 scan flops, 17,166 buffers and inverters,
10 clock gates) and 66,002 taps on a 3,445.4 x 2,303.8 um die.

Port-1 address nets and a first global route
--------------------------------------------

The design review asked for the length of every port-1 address net once placed. The nets to
``addr1`` and ``csb1`` of each bank, by half perimeter of their pins, and the worst setup slack
at those pins:

.. csv-table::
   :header: "bank", "longest net (um)", "worst slack (ns)"
   :widths: 10, 12, 12

   "B0", "422", "+0.83"
   "B1", "419", "+1.96"
   "B2", "799", "+2.71"
   "B3", "625", "+2.21"
   "B4", "686", "+0.41"
   "B5", "476", "+1.99"
   "B6", "512", "+2.80"
   "B7", "493", "+2.15"

A global route of this placement on met1 to met4, before the clock tree and with the stock
adjustment of 0.2, left two gcell edges over capacity on met2, both in the east strip beside B7,
where the tightest gcells near (3,050, 1,076) um were 94% full::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    met1           1254091        106595            8.50%             0 /  0 /  0
    met2           1095367        145956           13.32%             0 /  1 /  2
    met3            719051        129593           18.02%             0 /  0 /  0
    met4            496872         23317            4.69%             0 /  0 /  0

This route was a probe outside the flow. The tree, the routing adjustments and detailed routing
were not run.
