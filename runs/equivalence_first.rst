Equivalence of the synthesized and placed netlists
==================================================

``make equivalence`` proves a gate netlist equal to the RTL. The reference is the RTL itself as
word-level cells, without ``scan_out``, and the netlist is copied with ``scan_out`` turned into
a wire. Both clocks are listed, ``scan_en`` and ``scan_mode`` are held at 0, and registers may be
merged or moved as long as every output agrees. ``make equivalence-flow`` does the same for the
placed netlist, which has every flop swapped for its scan twin and 16 chains stitched, and
``NETLIST=`` names any other, such as the routed one.

Results
-------

.. csv-table::
   :header: "netlist", "RTL", "verdict", "time"
   :widths: 30, 10, 24, 10

   "synthesized", "6937167", "equivalent (exit 0)", "35 s"
   "placed, scan stitched", "786a758", "equivalent (exit 0)", "40 s"
   "routed, with clock tree and repairs", "6937167", "equivalent (exit 0)", "20 s"
   "synthesized, one FFT gate swapped", "786a758", "no answer (exit 2)", "16 min"
   "synthesized, one register-port gate swapped", "786a758", "not equivalent (exit 1)", "2 min"

Only exit 0 passes, so both broken copies fail the target.

Broken copies
-------------

The first broken copy had one ``nand2_1`` in the FFT address logic replaced by a ``nor2_1``.
The checker named the changed gate but found no input sequence that reaches it from an
arbitrary start, and ended without an answer::

    diagnosis: suspect: _1942_ (sky130_fd_sc_hd__nor2_1) net _1588_; a change here can mend all
    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found;
    name the reset, which may be reg_rst_n=0, smp_rst_n=0

The job now starts both designs from ``smp_rst_n`` and ``reg_rst_n`` held low. The same FFT
fault still ended without an answer after 26 minutes, because the gate only acts during a
search, thousands of cycles after the reset. A second copy had the ``o21ai_0`` before the
``reg_ack`` flop replaced by an ``a21oi_1``, which a single register access reaches::

    diagnosis: suspect: u_reg_port._1409_ (sky130_fd_sc_hd__a21oi_1) net u_reg_port._0705_
    Verdict: NOT-EQUIVALENT (exit 1)

With the resets named, the clean synthesized netlist still proves equal in 35 s.

Not covered
-----------

The shift mode and the scan chains themselves are not compared (``scan_en`` and ``scan_mode``
are held at 0), nor are glitches on clocks and resets. Where the RTL reads past the end of the
100-entry secondary codes, its x may take any value in the netlist.
