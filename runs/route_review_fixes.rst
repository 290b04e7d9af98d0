RTL changes of the second design review
=======================================

Design review R10 and R13 changed the RTL after its freeze at commit b62cab9 (design review, R10
to R14):

- ``acq_combine`` subtracts E5b at odd phases, and ``acq_wipeoff`` starts each carrier NCO at its
  CARR_PHASE field (R10).
- ``acq_reset_sync`` keeps its asynchronous capture and asserts and releases the domain reset
  through two plain flops. The port output registers clear from the first, the logic behind them
  from the second (R13).
- The sample side's alive flag of the register-port crossing takes the captured reset, so it
  falls two edges before the sample logic resets (commit bdac2a9).

The last change answers a miss of the new bench run ``test=reset_ack`` on the RTL of commit
8a9ddc7: in about 10 of its 1,320 cases an access raised just after a short sample-domain reset
was acknowledged with read data 0 and lost, because the register side still saw the sample side
alive and raised its request into the coming reset. The RTL of commit e4aa817 passed the same
window. With the flag on the captured reset the run passes.

Synthesis of the new RTL (run ``synth-review-fixes``)::

    Note: [FLOW-040] 36074 cells, 15479 of them registers, area 3184929.7; the clock of 12.22 ns
    is met with 0.22 ns to spare, by an estimate of the layout

.. csv-table::
   :header: "", "b62cab9", "8a9ddc7", "bdac2a9"
   :widths: 30, 12, 12, 12

   "logic cells", "35,713", "35,721", "35,686"
   "registers", "15,459", "15,479", "15,479"

The reset-order check passes on the new netlist with 17 endpoints from both reset pins, all of
them in the synchronizers and the alive flag. On the netlist of the frozen RTL it finds 12,683
endpoints outside them.

The first layout of the new RTL (commit 2ca2aa0, run ``route-review-fixes``) met setup and hold
in sign-off's slack check and failed its electrical check on seven pins of one net behind
``scan_mode`` (see the record of that fix). The project's clock check read a slower tree than on
the frozen RTL, with the same flow settings::

    frozen RTL (e4aa817):   smp_clk: 15386 sinks, insertion delay 2.725 to 3.193 ns, skew 0.468 ns
    new RTL (748e4e1):      smp_clk: 15404 sinks, insertion delay 3.489 to 4.127 ns, skew 0.639 ns

The tree builder made a tree of 15 levels instead of 13 and no copies of clock gates, where it had
made three before. That is taken up in the record of the clock tree trials.
