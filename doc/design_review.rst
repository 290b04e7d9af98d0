Quail-ACQ design review
=======================

The implementation plan was reviewed before design work, against the requirements alone, by
reviewers who had no part in it (R1 to R9). A second reading of the plan against the requirements,
after the first layout, gave R10 to R14; nothing was run for it. A reading of the plan's section on
closure and the north revision, against the requirements and the landed layout, gave C1 to C4.
A reading of the plan's section on the fourth clock structure, against the requirements, the
Liberty tables of the ss and typical corners, the run records and the flow's clock scripts, gave
D1 to D4. A reading of the plan's section on power recovery, against the requirements, sign-off's
power table of release 1.1, the Liberty tables of the ss and typical corners and the flow's clock
and repair scripts, gave E1 to E5. A review of clock gates on the SRAM ports, proposed during the
recovery, against the requirements, the specification, the RTL and the macros' views and netlists,
gave P1 to P4. A reading of the ABORT command and the START after it through every phase,
against the requirements, the specification, the interface document, the RTL and the bench, gave
F1 to F3; nothing was run for it. Each finding came with a failing case. The plan and this specification were corrected for each.
The table records the findings, their fixes, and the test or run that covers each. A test named
here that has not passed yet stands in the pending list.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Port register, two wipeoff stages, two broadcast stages and four lane cycles put the last
       accumulator write of a sample on edge 9, against a limit of 8.
     - high
     - The carrier phase and its table value are computed one sample ahead, so the wipeoff is one
       stage. The count runs from the port register's capturing edge (edge 1) to the last
       accumulator write (edge 8).
     - The sample latency check (``make check-latency``), which follows a marked sample from the
       port to the fourth accumulator write of lane 0 and of the last lane. It passes: both write
       on edges 5 to 8 (run ``sample-latency``).
   * - R2
     - At fewer than 32 lanes the combine unit never writes the top rows of each 32-row group, yet
       a drifted phase inside 0 to 63 read them, so unknown SRAM contents reached the FFT.
     - high
     - A phase outside 0 to ``2*LANES-1`` reads as zero. Lane rows, groups and the transform count
       derive from ``LANES``.
     - Bench run ``test=drift`` at 32 lanes, the dwell run at 24 lanes (``make bench-lanes24``),
       and the gate-level runs, which start the SRAMs from random contents. All pass (run
       ``signoff-routed``).
   * - R3
     - A sample-domain reset between the access and the request's fall made the sample side see a
       new request, perform START again and send a second acknowledge, which the register side
       took for the next access.
     - high
     - A register-side state machine raises the crossing request once per access and takes an
       acknowledge only while its request is outstanding and after seeing it low. Both
       synchronizers that could mistake a reset for an edge start high. An access in flight at a
       sample-domain reset is acknowledged with read data 0.
     - Bench runs ``test=reset_smp`` and ``test=reset_reg``, which reset each domain alone at many
       offsets within an access and issue an access in the first cycle after the reset. Both
       pass.
   * - R4
     - The H-tree drawn from the die centre crossed six banks, where met1 to met4 are blocked.
     - high
     - The clock pin is on the north edge above the B5/B6 channel and the trunk and branches run in
       the channels. No clock cell is placed over a macro.
     - The floorplan check (no cell over a macro or its halo) and the insertion and skew script
       after the clock tree. Both pass: 2.73 to 3.12 ns and 0.39 ns skew at ss over every sink,
       SRAM clock pins included (run ``signoff-routed``).
   * - R5
     - A start count that passed during arming matched again only after 2^32 samples, and at the
       dwell's first sample the code delay line still held the previous dwell's chips.
     - medium
     - The start compare is a signed difference, and a start count not ahead when arming ends sets
       ``late_start`` and returns to idle. The generators start ``LANES`` chips early and fill the
       delay line for ``2*LANES`` samples.
     - Bench runs ``test=start`` (1 behind, 100 ahead, 3,000 ahead) and ``test=b2b`` (two dwells
       with different codes, compared with the model). Both pass.
   * - R6
     - Asynchronously cleared port outputs changed inside the tracking bank's setup window when a
       reset arrived with a handoff pending.
     - medium
     - ``trk_handoff``, ``trk_handoff_valid``, ``reg_ack`` and ``reg_rdata`` are cleared
       synchronously.
     - Bench runs ``test=reset_smp`` and ``test=reset_reg`` (outputs change only on clock edges) and
       the four-state run (``make bench-four-state``). All pass.
   * - R7
     - The dump chain ended at the lane array's east end while the combine unit sat at its
       south-west corner, 1.8 mm away.
     - medium
     - The combine unit sits at the south-east corner of the lane array, where both chain ends meet.
     - The placed layout picture and the placed timing of the dump path at the slow corner
       (``make review-paths``): +0.99 ns into the combine unit on the placement of commit
       77c2e79.
   * - R8
     - Only part of each bank's port-1 address faced the central channel, and the macros' 0.04 ns
       address-pin transition limit failed at the slow corner.
     - medium
     - The pin map is stated, the port-1 address bus runs in the channel east of each bank, and the
       address and mask pins are held to the SDC's limit as listed macro pins.
     - The placed address nets' lengths (longest 799 um, run ``place-halo-adoption``), the address
       path at the slow corner, and the slew report. On the placement of commit 77c2e79 the path
       to ``csb1`` of B4 reads -0.81 ns with ideal clocks (``make review-paths``), and the routed
       layout meets it with the tree's own latency (setup +0.80 ns at ss). The 216 listed pins
       are within the SDC's 0.5 ns limit (run ``signoff-routed``).
   * - R9
     - The utilization estimate left out the well taps, and the flop-to-flop budget left out the
       scan flop and the clock derates.
     - medium
     - The core is sized from measured areas at RTL freeze. The flop-to-flop budget is about 10 ns,
       and every multiplier is checked against it at the first placement.
     - The utilization figure of the floorplan check on the placed design (44.5% routed), and the
       placed timing of the dechirp multiply (+0.44 ns) and the FFT butterfly (+0.92 ns) at ss
       (``make review-paths``).
   * - R10
     - The plan joined the sidebands as E5a plus E5b. The E5b carrier turns 1.5 cycles against E5a
       for each half-chip of delay, so with the sidebands in phase at one code phase a satellite at
       the next phase reached the combine unit as S and -S and cancelled in every block. A model
       that gave both sidebands one common phase agreed with the RTL and hid it.
     - high
     - E5b is subtracted at odd phases, and CARR_PHASE gives each carrier NCO a start phase, so
       the CPU can put the sidebands in phase at phase 0 of the window. The model delays one
       composite E5 signal. The loss left for a fraction of a half-chip and for code drift is
       stated in the specification.
     - Model tests of the join at an even and an odd phase, with a plain sum as the failing twin.
       Every bench dwell compares against cases made from the composite signal, with satellites
       at odd phases (37, 33, 5) and even ones. All pass, and the RTL of the frozen join fails
       every dwell's handoff word against the new cases.
   * - R11
     - The power figure came from a workload whose lanes were idle in the search that made up
       most of it, while in use the lanes record for 512 ms of every dwell. Their switching power
       was understated about sevenfold, so the 2% drop limit could pass while the drop in
       recording exceeded it.
     - medium
     - The workload records without gaps at the full sample rate from noise-like samples, and
       marks the record and the search. Power and static drop are taken over each window, and
       the limit holds for both.
     - Sign-off's power and drop checks over the record window, and the same checks over the
       search window. Both pass: 173.8 mW and 0.046% over the record, 143.9 mW and 0.046% over
       the search (run ``signoff-review-fixes``, estimates with typical SRAM views).
   * - R12
     - With a synchronized reset reaching the sample side late, the sample side could leave reset
       while the CPU's request was still high, take it for a new rising edge and repeat an access
       that had been acknowledged, such as START.
     - high
     - Already handled by the fix of R3: the request synchronizer and its edge detector start high
       after a reset, so a request raised before the reset ended is never taken.
     - Bench run ``test=reset_ack``, which pulses ``smp_rst_n`` at 1 ns steps from -100 to +119 ns
       around the acknowledge of a START, a write and a read (1,320 cases). It passes on the RTL
       of the frozen design and of commit bdac2a9. On commit 8a9ddc7 it lost about 10 accesses
       raised just after a short reset, which the alive flag on the captured reset fixed.
   * - R13
     - The port output registers were cleared synchronously, but by a reset asserted
       asynchronously. A reset falling just before an edge could clear part of a handoff word and
       not its valid bit, and the tracking bank would take the broken word. Simulation clears
       every bit on one edge and static timing cannot bound the path, so neither showed it.
     - medium
     - Each reset is captured asynchronously but asserted and released on clock edges. The port
       registers clear from the first clocked stage, and the logic behind them one edge later.
     - The reset-order timing check (``make check-reset-order``): in the functional mode a reset
       pin reaches only the flops of its own synchronizer and the alive flag. It passes with 17
       endpoints; the netlist of the frozen RTL fails with 12,683.
   * - R14
     - The plan did not say how ``reg_req`` separates accesses. A CPU that kept the request high
       and a block that took a request still high after the acknowledge would each be right by
       one reading and still repeat an access together.
     - medium
     - Already stated in the interface document as a four-phase handshake. It now says that a
       request still high after ``reg_ack`` is not a new access, that ``reg_ack`` stays high until
       the request is seen low, and that a reset counts as low.
     - Bench run ``test=handshake``: a fast CPU, a slow CPU that changes address and data while
       the request stays high, and a request held across a register-domain reset. It passes.
   * - C1
     - The plan gave 0.5 ns to pin and trunk and 0.6 ns from gate to register, while the landed
       trunk took 0.84 ns a millimetre and a gate of 192 scan flops needs a leaf level. With the
       plan's other figures the tree came to 3.35 to 3.55 ns against the 3.5 ns limit, and the
       north revision cannot repair a frozen tree.
     - high
     - The budget is taken from a built tree, measured per level before routing. Clock gates are
       split by location into parts of at most 100 registers within 400 um, and every group of
       ungated registers gets a buffer in place of a gate. A drawn trunk feeds the north region
       from a buffer at the pin and the rest from a root over the row B channel, with one branch
       and one tap a region. The tree builder builds only below the taps.
     - ``make clock-levels`` on the built tree and ``make check-clock`` on the routed layout with
       sign-off's maximum RC: 3.349 to 3.713 ns with 0.364 ns of skew. The skew limit and target
       are met. The insertion delay misses the specification's 3.5 ns and the 3.3 ns target after
       23 trials of three structures, and stood in the pending list. Faster trees of small taps
       (3.358 ns) failed sign-off's slew limit at the taps (run ``signoff-closure``). The fourth
       structure (D1 to D4) meets it: 2.697 to 3.016 ns (run ``clock-tree-inverting``).
   * - C2
     - Taps matched in length are not matched in delay. A lane tap needs more levels below it
       than a tap of ungated registers or of SRAM clock pins, so sink arrivals would spread by
       0.6 ns or more, the port registers would arrive early, and early row A SRAM clocks would
       shorten the realignment address path.
     - high
     - Taps, and then the gates and group drivers below them, are balanced by measured arrival:
       each one whose latest sink is more than 0.1 ns early takes the largest delay cell that fits
       the gap, in up to four rounds. The routed repair balances the drivers once more on the
       extracted wires. Ungated registers sit one group driver below their tap, as gated ones sit
       one gate below theirs.
     - The per-tap arrival spread of the clock check (at most 0.27 ns within a tap, latest sinks
       3.48 to 3.71 ns across the ten taps), the port-register skew of sign-off, and the
       realignment address path (run ``signoff-closure``).
   * - C3
     - The 83 new pin nets of the north revision cross the clock leaves of the port region, and the
       router also moves wires of nets that it was not asked to route, clock wires included,
       whatever their wire type or dont_touch. The port registers' clock latency and slew could
       change while no clock cell may change, with the worst clock-pin slew at 143.7 ps against
       150 ps. The frozen comparison of sign-off covers clock cells, places and sinks, not wires.
     - medium
     - The revision's script routes the changed nets in a session of their own, in which every
       other net is held as special wires, clock nets first, and splices their wiring into the
       patched DEF. The held clock wires are counted before and after routing. The changed nets
       keep double spacing from the held wires, because at the minimum spacing their coupling
       moved port-register clock arrivals of the closed base by 10.5 ps.
     - The clock comparison (``make check-north-clock``): every clock sink's arrival and clock-pin
       slew at ss, derates off, on extracted wires, within 10 ps of the base. It passes on the
       trial on the layout of commit 0cead39, over 15,499 sinks, with a largest difference of
       4.1 ps in arrival and 5.5 ps in slew at the port registers, and on the layout with the
       drawn tree with 4.9 ps and 0.9 ps. On the closed base it failed on 46 port-region sinks
       (up to 10.5 ps) until the changed nets kept double spacing, and then passed with 2.2 ps in
       arrival and 0.2 ps in slew (run ``signoff-north``). It fails on a base with two sinks moved
       by 11 ps (runs ``eco-north-trial`` and ``eco-north-latest-base``).
   * - C4
     - With ``scan_en`` free in the shift mode the functional inputs of the flops are live while
       the chains shift, so the first stage of each register-port synchronizer sees the other
       domain. Sign-off held ``scan_en`` in both modes, so that mode's crossings were never
       searched and the scan-enable tree was timed nowhere.
     - medium
     - ``scan_en`` is held low in the functional mode only. In the shift mode it is free and
       timed at the shift clock, with the test budget as input delay on both clocks.
       ``scan_mode`` stays held. The crossings of the shift mode (register-port synchronizers and
       held words, resets behind the bypass) all fall under entries that the configuration
       already had.
     - A partial sign-off of timing, electrical and crossings, on the old and the new constraints
       (run ``scan-enable-timing``). Both pass. After the change 15,497 scan-enable pins are
       timed, the worst at +10.51 ns setup (ss) and +1.35 ns hold (ff), and the shift mode's
       1,249 crossings have no unlisted one.
   * - D1
     - The first budget of the inverting tree read ``clkinv_16`` at 0.2 ns of input slew, where a
       stage driving 0.3 pF gives the next about 0.31 ns, and put repeaters 1.2 mm apart. The far
       route to the south end of the east strip needs six inverters, so pin to gate came to 1.9
       to 2.3 ns against the 1.65 ns budgeted.
     - high
     - The levels are restated from a stage count at 0.31 ns of input slew. No drawn stage drives
       more than four drawn stages or 0.3 pF, so repeaters stand at most 1.05 mm apart. Gates and
       drivers of the latest groups drive their registers directly, and SRAM pins hang on last
       stages. Early groups are padded.
     - The per-level table of the routed tree against the budget, and the clock check on the
       routed layout: pin to last stage 1.60 to 2.15 ns, gate or driver to register 0.40 to
       0.42 ns where driven directly, insertion delay 2.697 to 3.016 ns with 0.319 ns of skew
       (run ``clock-tree-inverting``).
   * - D2
     - A placed trial is judged on estimated wires. Trial 8 of the drawn tree read 3.222 ns placed
       and 3.358 ns routed with the maximum RC, so a placed trial at 3.3 ns could miss once
       routed.
     - medium
     - A trial is judged on routed, extracted clock nets at the maximum RC, or on the placed
       estimate less 0.14 ns.
     - Every trial of the inverting tree that was kept was routed. The tree of d24f07f reads
       2.681 to 3.011 ns placed and 2.697 to 3.016 ns routed, side by side in the run record
       (run ``clock-tree-inverting``).
   * - D3
     - A clock gate sized to about 0.05 pF already gives 159 ps of rise slew at typical before any
       routed wire, against sign-off's 150 ps at the register pin, and neither the routed repair
       nor the north revision can split a gate's net.
     - medium
     - Loads of at most 0.04 pF on a gate copy and 0.11 pF on a ``clkbuf_16`` that drive their
       registers directly, estimated with the leaf wire that the routed nets of the first trials
       read (0.22 fF/um).
     - The clock check on the extracted wires: 0.002 to 0.038 pF on 110 gate copies and 0.012 to
       0.101 pF on 482 drivers (run ``clock-tree-inverting``). Trial 6, at 0.16 fF/um, read up
       to 0.130 pF. Clock-pin slew at typical and sign-off's electrical check are in the whole
       runs of ``runs/signoff_inverting.rst``.
   * - D4
     - The project's own equivalence run ran out of its 30 minutes on a netlist with gate copies
       and drawn clock cells, and the inverting tree adds inverter pairs, so a check on the trial
       netlist would not finish.
     - medium
     - The own run stays on the globally placed netlist, as in continuous integration, and the
       sign-off command's equivalence check proves the trial's netlist and the final one.
     - The sign-off command's equivalence check on the netlists of the tree stage of trial 6 and
       of d24f07f, before routing (``--only equiv``, 6 of 6 items each), and in the whole runs.
   * - E1
     - The 414 ``clkbuf_16`` drivers of the ring carry 0.011 to 0.088 pF, and 400 of them exceed
       the 0.04 pF that a ``sdlclkp_4`` may drive directly. A gate copy in a driver's place gives
       150 to 264 ps at typical before any wire, and no later repair can split a gate's net.
     - high
     - The ring's gate comes first, split into copies of 0.04 pF or less that drive their
       registers directly, and the lane array's last stages are drawn again. Sizing and balancing
       follow on what remains.
     - The clock check on the routed trial: 847 ring copies at 0.016 to 0.036 pF, every direct
       gate within 0.04 pF, at most twelve loads on a last stage (``make check-clock``, trial 20,
       ``runs/power_recovery.rst``), and sign-off's clock-pin slew of the release runs.
   * - E2
     - A ``clkinv_16`` input is 38 fF, and the ``clkdlybuf4s`` cells of size 1 give 0.56 to
       0.62 ns of slew into it at ss, over the 0.5 ns that sign-off's electrical check holds.
     - high
     - Ahead of a drawn stage only ``clkdlybuf4s50_2``, ``clkdlybuf4s25_2``, ``clkbuf_2``,
       ``clkbuf_8`` and ``clkbuf_16`` stand, each timed at its load.
     - Sign-off's electrical check, with no pin over its limit (trial 20 and the release runs),
       and the per-level table of the clock check.
   * - E3
     - The routed repair splits a leaf whose sink slew exceeds 0.225 ns at ss, so a driver sized
       to 150 ps at typical becomes two ``clkbuf_16`` and its last stage can pass twelve loads.
     - medium
     - Drivers and leaves are sized to 0.18 ns at ss on the placed estimate, the builder's
       leaves hold at most 24 sinks, and the routed repair sizes a ``clkbuf`` leaf up one step
       before it splits one.
     - The routed repair split no leaf in trial 20 (six in release 1.1), and no last stage holds
       more than twelve loads.
   * - E4
     - The tolerance applies to the latest sink below each input, sinks below one input spread
       by about 0.08 ns, and the routed trim leaves gaps that it cannot fill, so 0.40 ns gives
       about 0.48 ns of skew. Unpadding the ring moves the mean arrival.
     - medium
     - A tolerance of 0.30 ns, with the skew and the tracking port registers' offset from the mean
       read on the extracted tree, and hold at ff before and after.
     - The clock check on the routed trials (trial 20: skew 0.386 ns, port registers -0.070 to
       +0.067 ns; trial 14 read 0.513 ns and was fixed in the routed trim), and hold at ff of the
       release runs against +0.068 ns in release 1.1.
   * - E5
     - A smaller buffer cuts a driver's internal power by three quarters only as a ``clkbuf_4``,
       which meets the slew below about 0.035 pF. The 26 mW tree target needed nearly every delay
       cell removed.
     - medium
     - The tree's share is restated from Liberty and the first trial, near 30 mW. The goal stays
       on sign-off's total, at most 176 mW.
     - The project's table by class: the ``smp_clk`` tree 34.6 mW in release 1.1, 34.3 mW in
       trial 5 and 30.8 mW in trial 20 (runs ``power-r11``, ``power-t5``, ``power-t20``).
   * - P1
     - With an AND-type gate the macro's clock is parked low after the last selected edge. The
       macro's control logic builds the wordline enable from the inverted clock and a chip
       select that only a rising edge clears, so the last row read keeps its wordline on, with
       precharge off, while the port is idle. In the FFT the row read last in a stage is written
       on port 0 six edges later, and a bank's read port stays parked through the next record. The
       simulation model cannot show it.
     - high
     - Each port would need one trailing deselected edge, enabled by the select or its copy one
       edge later. The change is withdrawn from release 1.2.
     - Trial 17 (133.6 mW, run ``power-t17``) is not part of the release. A later attempt needs an
       assertion that every selected edge is followed by another, and a circuit check of the
       macro's control logic.
   * - P2
     - The read gates' enable is the realignment unit's bank decode, whose path to the chip
       select had +0.784 ns at ss. At the gate's latch, with the gate's earlier clock and its
       setup, about +0.07 ns would remain.
     - medium
     - The read gates would take an enable from registers only. Withdrawn with P1.
     - Not run.
   * - P3
     - An ABORT in the search phase stops the search clock while the bank and FFT-buffer selects
       are high, so they stay high into the next record window. A gate would then pass every edge
       there, and a bank's read port reads a word that the combine unit writes on the same edge.
       The selects already stay high this way without the gates.
     - low
     - The search units' selects would be qualified by a search flag on the free-running clock.
       Withdrawn with P1, and the held selects remain as in release 1.1.
     - Run ``aborts-released``: the port checks fail on the RTL of release 1.2 after the ABORT of
       run ``strobe`` and in runs ``abort_read`` and ``abort_transform``. The selects are now
       qualified as proposed here (finding F2), and every run passes the port checks on the RTL
       of release 1.3 (run ``aborts-fixed``).
   * - P4
     - The saving comes from the macros' typical views, which charge every edge the same energy
       (13.81 pJ a bank pin, 9.59 pJ an FFT-buffer pin), while the macros' netlists do far less
       on a deselected edge.
     - low
     - Any figure from the change is stated as an estimate on the macros' views.
     - Run ``power-t17``: the macros' Liberty power fell from 42.60 to 0.44 mW.
   * - F1
     - An ABORT moves only the sequencer's phase, and the code unit's arming counter keeps
       counting. A START taken on the edge where the aborted arming ends, or the edge after, sees
       that end in the arm phase and leaves it while its own arming still steps. With the fill
       sample inside the new arming, fill and arming share the code unit's steps, and the dwell
       offers a word with ``late_start`` clear where a late start is required.
     - high
     - An ABORT ends the code unit's arming. The specification states it (Dwell).
     - The arming sweep of runs ``abort_arming`` (start chip 140, 108 chips of arming) lands the
       second START on every edge from 104 to 114 edges after the aborted one, with the fill
       sample inside and after the new arming. On the RTL of release 1.2 the STARTs 109 and 110
       edges apart offered word 0x000000b2_01fa403c with STATUS 0x1000 (run
       ``aborts-released``). On the RTL of release 1.3 every sweep point ends in a late start or
       in the model's dwell (run ``aborts-fixed``). ``make bench-aborts-fails`` keeps the failure
       on the RTL without the fix.
   * - F2
     - An ABORT stops the search clock with the realignment unit's bank select and address held,
       and the banks run on ``smp_clk``. A bank reads one word on every edge through idle and the
       next record, and on one edge of that record the word is read and written together.
     - medium
     - The memories take the search units' selects only while the search clock runs and not on
       the first edge of a search. The specification states the phases of each memory port.
     - Port checks bound into the top in the own simulator runs (``make bench-ports``): no port
       selected outside its phase, no word read and written on one edge. On the RTL of release
       1.2 run ``strobe`` read bank 7 word 224 from edge 39542 in idle and read and wrote it on
       edge 57998 of the next record (run ``aborts-released``). Every run passes on the RTL of
       release 1.3 (run ``aborts-fixed``).
   * - F3
     - The FFT's held busy, read and write flags keep the buffer selects high after an ABORT in
       the search, so each buffer rewrites one word on every edge until the next search.
     - low
     - As F2.
     - The port checks of F2: FFT buffer 0 written on every idle edge after the ABORTs of runs
       ``strobe`` and ``abort_transform`` on the RTL of release 1.2, none on that of release 1.3.
