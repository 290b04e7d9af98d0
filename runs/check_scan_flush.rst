Scan flush of the placed netlist
================================

The scan flush (``make check-scan``) simulates shift mode on a netlist with scan stitched and its
chain file, given as ``SCAN_NETLIST`` and ``SCAN_CHAIN_FILE`` (the placed netlist and chain file
of the flow by default). ``scan_mode`` and ``scan_en`` are held high, the resets are released,
and both clock ports carry one 40 ns clock. The cell models of the kit run with ``FUNCTIONAL``
and no specify paths, and the SRAM macros run on their kit models, which stay unselected in
shift mode.

Every ``scan_in[i]`` gets a walking one and then a 0011 stream, each segment 1,081 bits, which is
longer than the longest chain. Both segments are offset by the chain number, so that two chains
crossed at their ports do not deliver the same stream. A chain passes when its ``scan_out``
gives back every bit exactly as many cycles later as the chain file's length, and when every
flop holds, on every cycle, the bit that a shift register in the chain file's order would hold.

Passing run
-----------

The run was made on the placed netlist and chain file that the flow wrote from the sources of
commit 19577ff, with the checks of commit 9d97a46::

    chain  0  length 1025  flushed
    chain  3  length 1024  flushed
    chain 15  length   93  flushed
    scan flush: 3191 cycles, 16 passed, 0 failed

.. csv-table::
   :header: "chains", "clock", "length", "result"
   :widths: 20, 10, 10, 10

   "0, 2, 4, 6, 8", "smp_clk", "1,025", "flushed"
   "1, 3, 5, 7, 9 to 14", "smp_clk", "1,024", "flushed"
   "15", "reg_clk", "93", "flushed"

The 16 chains hold 15,458 flops. Building and running took 11 s the first time and 6 s with the
simulator's cache.

Seen failure
------------

``make check-scan-fails`` writes three broken inputs under ``build/checks/scan_bad`` from the same
netlist and chain file, runs the flush on each, and passes only if each run fails on chain 3:

.. csv-table::
   :header: "input", "chain 3 result"
   :widths: 40, 40

   "netlist with the scan inputs of positions 500 and 501 exchanged", "FAILED, the walking one took 1,023 cycles"
   "chain file with chain 3 one flop longer (1,025)", "FAILED, the walking one took 1,024 cycles"
   "chain file with positions 500 and 501 listed in each other's place", "FAILED, flops out of order"

The exchanged inputs leave flop 500 shifting into itself, so the chain loses one flop::

    scan flush: chain 3 cycle 501: flop at position 500 holds x, expected 0
    scan flush: chain 3 cycle 1040: scan_out is 1, expected 0
    chain  3  length 1024  FAILED, 544 wrong bits, the walking one took 1023 cycles
    scan flush: 3191 cycles, 15 passed, 1 failed

The misordered file delivers the stream at the port unchanged and is caught by the flops alone::

    scan flush: chain 3 cycle 518: flop at position 500 holds 0, expected 1
    scan flush: chain 3 cycle 518: flop at position 501 holds 1, expected 0
    chain  3  length 1024  FAILED, its flops were out of order in 544 cycles

Not checked
-----------

The flush runs with zero delay, so hold on the shift paths is left to the timing checks. Capture
mode and the SRAM chip selects in shift mode were not checked.

Routed netlist
--------------

The flush was run again on the routed netlist of commit 77c2e79, as the whole sign-off extracted
it, and on the flow's routed netlist after the repair of the routed database, with the chain file
of the placement::

    scan flush: 3191 cycles, 16 passed, 0 failed

``make signoff`` now flushes the routed netlist.
