RTL freeze
==========

The RTL is frozen at commit b62cab9. The routed layout of commit 77c2e79, which the whole
sign-off judged, was built from it, and its bench, coverage, mutants, gate-level runs,
equivalence and RTL comparison pass on it. Later RTL changes each cite a report, a review finding
or a failing test.

At the freeze the design has 35,713 logic cells and 15,459 registers at 32 lanes (run
``synth-first``). The bench's ten runs cover 99.4% of the lines and 98.9% of the branches, and
catch 29 of 30 mutants over all modules and 16 of 20 in control logic. The survivors are a bit of
a carrier phase that only shows at an exact table boundary, the top bit of the port count, which
needs 2^31 samples, and three control mutants (``u_fft.fill_valid``, the reset of
``u_realign.load_valid`` and ``phase == WAIT`` in ``u_control.fill_start``) for which a better
test was written and still did not catch them. Their changes are not seen at the ports in any run
so far.

The outline was fixed from the measured areas of the routed block: 3,445.40 x 2,303.84 um for
the die and 3,425.16 x 2,282.08 um for the core, 44.5% utilized (integration notes, Outline and
floorplan).

Changes after the freeze
------------------------

The second design review changed the RTL (R10 and R13), and the bench run ``test=reset_ack``
then found a lost access that the alive flag fixed. Each change cites its finding, and the record
of the review fixes lists them. The RTL now stands at commit bdac2a9: 35,686 logic cells and
15,479 registers. On it the bench's twelve runs cover 99.4% of the lines and 98.6% of the
branches, and catch 29 of 30 mutants over all modules and 16 of 20 in control logic (run
``signoff-review-fixes``). Among the uncovered lines are the saturation arms of the combine unit's
scaling, which no case drives into saturation.
