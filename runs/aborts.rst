Aborts and test gaps, release 1.3
=================================

Release 1.2 left four gaps in the bench. No ABORT in the record or the search was followed by a
dwell, the combine unit's discard of a drain in flight was never reached, five mutants survived,
and the held memory selects after an ABORT in the search (P3) had only been found by reading. A
reading of the ABORT command through every phase then found two faults in the RTL (F1 to F3 of
the design review). This record covers the tests, the runs that failed on the RTL of release 1.2,
the fixes, and the layout and sign-off of release 1.3.

Tests
-----

The bench gained and lost nothing else. The workload run is unchanged, and its figures are the
same (941 cycles a transform, record from 148,173.8 to 548,484.3 ns).

Two of the sign-off bench's twelve runs took new cases, because the bench holds twelve runs at
most and only those runs count for sign-off's coverage and mutants. Run ``regs`` aborts an arming
and a wait, each followed at once by START, then aborts the record 12 edges after the last sample
of block 1, while that block drains, and starts the next dwell at once. Run ``strobe`` aborts the
search while the realignment unit reads a bank and runs a whole dwell after it. Each dwell is
compared with the model's dwell of the same case from reset.

The other cases run in the simulator with port checks bound into the top (``tb/port_checks.sv``),
which the sign-off bench cannot hold because it reaches the design through its ports alone. On
every ``smp_clk`` edge with ``scan_mode`` low they check that a bank's port 0 is selected only in
the record or while the block in flight drains after an ABORT there, that bank port 1 and both
FFT-buffer ports are selected only in the search, that no word is read and written on one edge,
and that the banks keep every word across an ABORT in the record except those of the drained
block. They also log the edge and phase that took each command.

.. csv-table::
   :header: "run", "what it does"
   :widths: 18, 70

   "``abort_arm``, ``abort_wait``, ``abort_fill``", "ABORT at three offsets in the phase, STATUS read, START in the next register access, a whole dwell compared with the model"
   "``abort_record``", "the same, each ABORT with a drain in flight, and the banks' words checked across it"
   "``abort_read``, ``abort_transform``", "the same in the search, in the realignment's read state and in the middle of a transform"
   "``abort_final``, ``abort_report``", "the same in the final and report phases"
   "``abort_arming``, two runs", "a START on every edge from 104 to 114 edges after an aborted START, with the fill sample inside and after the new arming"

``make bench-ports`` runs these ten runs and the twelve runs of the sign-off bench, all with the
port checks, and needs every aimed command taken on its aimed edge and in its aimed phase. The
arming sweep uses a start chip of 140 (108 chips of arming). With the review's start chip of 64
the aborted arming ends 33 or 34 edges after its START, and the fastest START, ABORT, START at the
register port takes 35 or 36 edges (72 trials at three register-clock phases), so that window
cannot be reached.

Failing runs on the RTL of release 1.2
--------------------------------------

Run ``aborts-released``: ``make bench-ports`` and ``make bench-aborts-fails`` on the RTL of commit
05fb885 with the bench of commit c225f61.

The arming sweep offered a word where a late start is required. The second START, 110 edges
after the first, took the aborted arming's end at edge 1046 and left the arm phase while its own
arming stepped on. The fill sample came 58 edges after that START::

    START aimed at edge 935, phase 0: arm_inside, aborted arming
    port checks: ABORT taken at edge 952, phase 1, realignment state 0, transform 0, drain 0
    START aimed at edge 1045, phase 0: arm_inside, 110 edges after the aborted START
    ERROR 2623918.310 ns abort_arming: arm_inside: late start gave a handoff
    ERROR 2624138.310 ns abort_arming: arm_inside: STATUS 0x00001000 after a late start

The STARTs 109 edges apart failed the same way. The word offered was 0x000000b2_01fa403c. Every
other sweep point passed, and ``arm_after`` (fill sample 186 edges after the START) passed at
every point, because there the old end only moved the engine into the wait early.

The port checks failed after every ABORT in the search. In run ``strobe``::

    port checks: ABORT taken at edge 39541, phase 5, realignment state 2, transform 0, drain 0
    ERROR  483118.047 ns port checks: bank 7 read at word 224 on edge 39542, phase 0
    ERROR  483118.047 ns port checks: FFT buffer 0 written on edge 39542, phase 0
    ERROR  708613.455 ns port checks: bank 7 word 224 read and written on edge 57998, phase 4

Runs ``abort_read``, ``abort_transform`` and ``regs`` failed the same way. The bench's own
comparisons passed in all of them, because nothing reads the held data, and the sign-off bench,
which cannot see the memory pins, passes run ``strobe`` on this RTL.

Fixes
-----

Commit 581d7b2 ends the code unit's arming at an ABORT, so that the arming raises no end of its
own afterwards (F1). The memories take the search units' selects only while the search clock
runs and not on the first edge of a search, whose units still hold the state of an aborted one
(F2, F3). The first form of the fix left that edge open, and the port checks found bank 7 read
and FFT buffer 0 written with the held address there, in the search phase. The specification now
states what an ABORT does to an arming, to the memory ports and to a drain in flight, and the
interface document gives the three outcomes.

``make bench-aborts-fails`` keeps the failures in CI: it removes both fixes from a copy of the
RTL by ``sed`` and needs exactly the two late starts of the sweep and the three kinds of port
error of run ``strobe``.

.. csv-table::
   :header: "run", "RTL of release 1.2", "RTL of release 1.3"
   :widths: 30, 40, 20

   "``abort_arming``, two runs", "FAIL at 109 and 110 edges", "pass"
   "``abort_read``", "FAIL: bank read and buffer write in idle, 3 words read and written on one edge", "pass"
   "``abort_transform``", "FAIL: buffer write in idle", "pass"
   "``strobe`` with port checks", "FAIL", "pass"
   "``regs`` with port checks", "FAIL", "pass"
   "other abort runs", "pass", "pass"
   "other ten runs of the sign-off bench", "pass", "pass"

Run ``aborts-fixed`` is ``make bench-ports`` and ``make bench-aborts-fails`` at commit 920a61c:
all 22 runs pass, and the failing-input check fails as it must.

Layout
------

The block is not taped out, so the RTL change went through the whole flow rather than an ECO on
the routed database. Each layout below was built from an empty build folder, except the second,
which restarted at the placement stage that its change touched, and was judged by sign-off's
timing, clock and power checks (``--only slack,clocks,electrical`` and ``--only
power``) before the next.

The first layout of the fix (run ``layout-abort-fix``, commit 40869a3) met timing (+0.408 ns at
ss, +0.065 ns at ff) but failed the clock-pin slew at typical, 169 ps on 299 ring flops against
150. All of them hung on copies of the second group's ring gate. The flow sizes a direct copy
whose part is within 0.02 pF as ``sdlclkp_2``, and here the first part, which keeps the gate
itself, was that small, so the gate became ``sdlclkp_2`` before its other 211 copies were made
from it. Copies now take the gate's size as it was before the split (commit f0a9235). The routed
repair then found no slow leaf, and sign-off read +0.736 ns, +0.076 ns, 115.3 ps and 175.0 mW.

The select qualifier of the first search edge then changed synthesis, and the next layout (run
``layout-1.3-trim``, commit 74c585d) read +0.199 ns at ss, below the release's +0.25 ns. The path
runs from ``u_realign.product_qc[0]`` through a carry chain with five ``fa_1`` cells (0.87 to
0.93 ns each) to ``u_realign.load_data[14]``, launched 0.35 ns late through three delay cells that
the routed trim had added. The routed repair measured setup before that trim (+0.345 ns in its
own view) and repaired only below 0. It now measures setup again after the trim and repairs it
up to 0.3 ns (``ECO_SETUP_MARGIN``, commit 2ae9069): +0.106 ns after the trim and +0.307 ns after
the repair in the flow's view, and +0.403 ns at sign-off on the same endpoint.

.. csv-table::
   :header: "figure", "release 1.2", "first fix", "gate copies sized", "first-edge qualifier", "release 1.3"
   :widths: 28, 12, 12, 12, 12, 12

   "setup at ss (ns)", "+0.455", "+0.408", "+0.736", "+0.199", "+0.403"
   "hold at ff (ns)", "+0.041", "+0.065", "+0.076", "+0.056", "+0.056"
   "clock-pin slew at typical (ps)", "113.1", "169.1 (fail)", "115.3", "114.6", "114.6"
   "insertion delay, ``smp_clk`` (ns)", "2.501 to 2.887", "2.407 to 2.775", "2.406 to 2.771", "2.579 to 2.926", "2.579 to 2.926"
   "skew (ns)", "0.386", "0.368", "0.365", "0.348", "0.348"
   "tracking port registers from the mean (ns)", "-0.070 to +0.067", "-0.023 to +0.008", "-0.025 to +0.006", "-0.016 to +0.059", "-0.016 to +0.059"
   "power over the record (mW)", "175.8", "174.68", "175.0", "175.69", "175.69"

The power table by class of release 1.3 (run ``power-1.3``, ``make power-classes``) is within
0.2 mW of release 1.2 in every class: ring flops 28.48 mW, clock gates 12.00 mW (146
``sdlclkp_2``, 1,019 ``sdlclkp_4``), drawn stages 8.54 mW, delay cells 3.75 mW (592), and the
``smp_clk`` tree 30.66 mW. The routed repair split no leaf. The estimate at the specification's
block length is 159.0 mW (``make power-operation``).

Surviving mutants
-----------------

Run ``regs`` also ends with the carrier case, a whole dwell whose E5b phase lies 11,468 above the
boundary of table indexes 13 and 14 at record sample 6345, while bit 3 of the accumulator has
carried 28,552 into the upper bits by then. The generator picks the rate (0xAA8553) and solves
for CARR_FREQ_B (0xE286A738). With bit 3 stuck at 0 that one sample takes the lower index, and
with COMBINE_SHIFT 2 the handoff word and five result registers change::

    ERROR 3370911.550 ns regs: carrier: handoff 0x00000190045878d7, expected 0x00000190045878d6

A stuck bit 3 loses at most 65,536 over a record of 8,192 samples against a table step of 2^50,
so no setting within a record moves more than a few samples across a boundary. The model's tests
check that the case shows the lost bit and that a rate of zero hides it.

The other survivors of release 1.2 were examined with the RTL and a copy that carries the
mutant, compared as a miter of the units that the mutant reaches, with every other input of those
units free and shared, the scan inputs at 0, every flop starting at 0, and the search clock gate
taken as an enable on its flops. ABC's ``dprove`` and ``pdr`` ran on each.

.. csv-table::
   :header: "mutant of release 1.2", "result", "evidence"
   :widths: 30, 18, 52

   "bit 3 of the E5b phase stuck at 0", "caught", "run ``regs``, the carrier case"
   "constant that clears ``u_fft.fill_valid`` at a search start", "equal at every port", "proved in two parts: the outputs of the control, realignment and FFT units are equal with the FFT-buffer write pins compared outside the edge after a search start (24 s), and on the RTL every buffer read follows a write to that word since the search start, with no write on that edge (0.7 s). The same miter with the buffer pins compared everywhere fails in frame 196."
   "reset of ``u_realign.load_valid``", "equal at every port", "proved: the three units' outputs, bank and buffer pins included, are equal (induction, 42 s). The mutant keeps a 1 through a reset, and every reader gives the next ``search_start`` priority."
   "bit 31 of the port's sample count stuck at 0", "needs 2^31 samples", "the count starts at 0, counts accepted samples, at most one every four cycles, and has no load, so the first difference needs 2^33 = 8.6e9 ``smp_clk`` cycles. The simulator streams 134,000 cycles a cpu second with the engine idle, so about 18 hours."
   "``phase == WAIT`` stuck at 1 in ``u_control.fill_start``", "no proof", "A fill start outside the wait phase steps the code state, the replica and wipe registers, the fill counter and the delay line, and each is reloaded before it is used again. The only difference found at the ports needed the stale end of arming of finding F1: a START on the edge where an aborted arming ends, with CODE_START equal to LANES. On the fixed RTL that path ends in a late start. The proof stayed undecided (PDR at frame 71 after 2,000 s), and a version with the count and configuration left free fails, because a free count allows an arming that the real count cannot."

``make mutant-proofs`` reruns the proofs of the two control survivors that stay in the draw of
the fixed RTL, from miters that ``checks/mutant_proofs/generate.py`` makes out of the current RTL,
one job at a time on four cores (run ``mutant-proofs-1.3``, 8.6 minutes)::

    PASS       realign_load_valid       equivalent after 37.46 s, must be equivalent (i/o 530/1, latches 1628, and 40464), 51 s
    PASS       fft_fill_valid_pins      counterexample in frame 196, must fail (i/o 530/1, latches 1628, and 40467), 114 s
    UNDECIDED  control_fill_start       undecided after 322.75 s, open survivor, limit 120 s (i/o 484/1, latches 1896, and 23692), 335 s
    PASS       control_fill_unmatched   counterexample in frame 6, must fail (i/o 484/1, latches 1896, and 23691), 9 s

The target fails on a proof that must hold and does not, on a must-fail check without its
counterexample, and on a tool that stops or a log it cannot read. It was seen to fail on a copy
of the RTL whose FFT takes ``load_valid`` at a search start (undecided after 1,312 s), and on a
replacement text that is not found. The two-part proof of the fill_valid constant is not part of
it, because that mutant is not in the draw of the fixed RTL.

The fixed RTL has a new draw, because the code unit gained the abort's expressions. On it the
function run of CI at commit a973f5a catches 30 of 30 mutants over all modules and 17 of 20 in
control logic, with one proved equivalent (the constant that clears ``arm_done`` at an abort,
which no START can reach within 35 edges) and two set aside by sign-off's rule. The survivors are
the reset of ``u_realign.load_valid``, bit 31 of the port's sample count and ``phase == WAIT`` in
``u_control.fill_start``, with the evidence above. The fill_valid constant is not in this draw.
Lines and branches are covered at 99.91% and 99.03% (99.74% and 98.87% in release 1.2).

Unchecked
---------

The cases aim their commands with constants read from the RTL (the register port's latency, the
start of the search after the last sample, the start of a drain). Only the runs with the port
checks confirm each aim. The banks' words across an ABORT in the record are checked on the
macro models' memory, which changes only on a write. ``done`` is taken as 0 after an ABORT in the
final phase. The proofs cover the units that each mutant reaches, with free inputs at the cut,
and the two parts of the proof for the fill_valid constant are joined by the argument above,
not by a tool.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--release`` at commit a973f5a found every layout stage up to date
and ran the base's whole sign-off with the release bars, its power and drop over the search
window, and the own checks (run ``release-base-1.3``)::

    SIGNOFF PASS quail_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: ... synth_cells=35725 die_area_um2=7.9377e+06 ... power_mw=175.69 period_ns=12.219 setup_slack_ns=0.40276 hold_slack_ns=0.055929 ...
    search window: power_mw=120.55, drop 0.046% (VDD) and 0.042% (VSS)
    signoff: 0 failed

The record check compares every figure with ``runs/signoff.csv`` of release 1.2 and passes (setup
0.403 against 0.455 ns, power 175.69 against 175.8 mW, 35,725 against 35,666 cells). The north
revision's sign-off ran beside the base's last checks, with the same commands as ``make
signoff-north``: its whole run, then its search window and its own checks in a second process
(run ``release-north-1.3``).

The north revision::

    SIGNOFF PASS quail_acq_north: 31 passed; not applicable: rebuilt, levels, faults
    goals: touched_instances 53 (at most 1500), power_mw 175.69 (at most 176)
    frozen: 0 changes to ports, logic, clock tree and outline
    search window: power_mw=120.55, drop 0.046%
    signoff-north: 0 failed (search window and own checks)

Its change sized 44 drivers and spliced 127 routed nets, and every sink's clock stays within
2.8 ps in arrival and 0.7 ps in slew of the base's (``make check-north-clock``).
