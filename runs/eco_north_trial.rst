North revision on the present layout
====================================

The north revision's script (``make north``, with the scripts of commit 96fcaa5) was tried on the routed
layout and constraints of the base at commit d89ce7e (the layout of commit 0cead39), before the
drawn clock tree and the free scan enable of the shift mode. The final run will be made on
the base with its new clock tree. Each trial was judged by a partial sign-off run of the
revision's configuration::

    signoff run signoff/quail_acq_north.toml --only frozen,goals,timing,routing,antenna -j 4

The script moves the 83 tracking pins, routes their nets in a session in which 733 clock nets and
about 54,800 other nets are held as special wires, and splices the new wiring into the patched
DEF. The whole revision, GDS included, takes about two minutes; the routing session takes 10 s.

First trial: pins only
----------------------

The first trial moved the pins and rerouted their 83 nets, and sized nothing. Frozen, antenna,
routing, slack and clocks passed, and no cell was counted as touched. The electrical check failed
at ss on four tracking outputs whose ``buf_2`` and ``clkbuf_2`` drivers now reach pins 200 to
280 um away::

    FAIL  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 8 pins over; worst trk_handoff[39] 0.5116 ns (at most 0.5),
                 output899/X 0.5115 ns (at most 0.5)

The patch step now sizes each driver of a tracking output until the slew that placement foretells
at ss is 0.40 ns or less. On this base that is 46 drivers: 29 ``buf_2`` became ``buf_4`` and 17
``clkbuf_2`` hold buffers became ``clkbuf_4``. The rows around the port region are full, so a
sized cell takes fill beside it in its own row or a nearby one, and 17 of them moved by up to
8.66 um. The fill left over is made up again with 61 fill cells. The 46 nets from the port
registers to these drivers are rerouted with the pin nets.

The spliced DEF of the first trial also lacked the supply connections of the two antenna diodes
and the fill that the router placed, because the splice kept the patched DEF's supply nets. The
splice now carries them over. The grid check, which would have shown it, was not run.

Second trial: drivers sized
---------------------------

All checks that were run pass but the goals check, which fails only because the bench's
throughput goal of the locked limits has no figure in a partial run::

    PASS  frozen       4 of 4 items passed
    PASS  electrical   19 of 19 items passed
    PASS  routing      6 of 6 items passed
    ERROR goals        1 of 2 items passed
            error bench_cycles_per_transform: this run measured no figure bench_cycles_per_transform
    figures: ... setup_slack_ns=0.67968 hold_slack_ns=0.083902 ... touched_instances=63

.. csv-table::
   :header: "figure", "first trial", "second trial"
   :widths: 40, 15, 15

   "tracking inputs, setup at ss (ns)", "+1.486", "+1.472"
   "tracking outputs, setup at ss (ns)", "+1.959", "+2.076"
   "tracking inputs, hold at ff (ns)", "+0.114", "+0.113"
   "tracking outputs, hold at ff (ns)", "+0.282", "+0.279"
   "design setup at ss, hold at ff (ns)", "+0.680, +0.084", "+0.680, +0.084"
   "tracking pins over 0.5 ns of slew at ss", "4 (and 4 drivers)", "0"
   "cells resized, moved, added, removed", "0, 0, 0, 0", "46, 17, 0, 0"
   "touched instances (limit 1,500)", "0", "63"
   "nets rerouted", "83", "125"
   "router violations, antenna violations", "0, 0", "0, 0"
   "clock-pin slew at typical, worst (ps)", "143.7", "143.7"
   "largest clock arrival and slew change at ss (ps)", "+0.2, +0.2", "+4.1, +5.5"

Slack figures are from sign-off's timing at ss and ff in the functional mode, on the paths that
start or end at a tracking port. The worst tracking path at ss is the input path of
``trk_sample[14]`` through its hold buffer, with 1.47 ns to spare against the 65% budget. The
slowest output driver reads 0.367 ns of slew at ss on the revision's own extraction. The frozen
figures count no fill cell or antenna diode, and a sized cell that moved counts twice.

The revision's own checks pass on the second trial's layout and netlist:

.. csv-table::
   :header: "check", "result"
   :widths: 30, 50

   "``make check-north-pins``", "83 pins in order on the north edge; fails with two pins swapped"
   "``make check-north-clock``", "15,499 sinks, largest change +4.1 ps in arrival (``trk_handoff[61]`` register) and +5.5 ps in slew (``trk_handoff[29]`` register); fails on a base with two sinks moved by 11 ps"
   "``make check-north-latency``", "last accumulator write on edge 8 in lanes 0 and 31; fails against a limit of 7"
   "``make check-north-scan``", "16 chains flushed, 3,194 cycles"

Of the 73 sinks that move by more than 0.5 ps, 72 are port registers, whose clock leaves now
have the rerouted nets from the registers to their drivers beside them. The changes stay inside
10 ps and sign-off's clock figures are unchanged, but they are larger than the 0.2 ps of the
first trial.

Base with the drawn clock tree
------------------------------

After a rebase, the base was rebuilt with the flow of commit df2f889, which has the drawn clock
tree (1,608 clock nets in place of 733) and the free scan enable of the shift mode, and the same
script ran on it unchanged. It sized 27 drivers (19 ``buf_2`` and 8 ``clkbuf_2``), moved 10 of
them by up to 5.90 um, placed 32 fill cells and rerouted 110 nets. The partial sign-off run
passed antenna, electrical, slack, clocks and routing, but the frozen and parasitics checks failed
on the base itself::

    ERROR frozen       0 of 1 items passed
            error run: yosys exited with 1: .../frozen/start.v:655787: ERROR: Cannot add cell
            `\clock_branch_channel_east' because a signal with the same name was already created
    FAIL  parasitics   0 of 3 items passed
            fail ss_100C_1v60: 173 of 55855 loaded nets have no or partial parasitics (unrouted or
            open?): clock_branch_channel_east, clock_branch_channel_west, clock_branch_east, ...

That tree gave 197 of its cells the names of nets, and a run of the base's own configuration
(``--only parasitics``) failed on the same 173 nets. Commit 01a1917 has since named the drawn
cells apart from their nets.

On the base of commit b84cace (1,660 clock nets) the script again sized 27 drivers and rerouted
110 nets. Frozen, parasitics, antenna, slack, clocks and routing pass, with 37 touched instances
(27 resized, 10 moved). The electrical check fails on 63 input pins of the tree's delay buffers
at ss (worst ``clock_delay_buffer22569/A``, 1.042 ns against 0.5 ns), and a run of the base's own
configuration (``--only electrical``) fails on the same 63 pins with the same figures, so the
misses belong to the base's tree.

.. csv-table::
   :header: "figure", "base of df2f889", "base of b84cace"
   :widths: 40, 15, 15

   "tracking inputs, setup at ss (ns)", "+1.669", "+1.454"
   "tracking outputs, setup at ss (ns)", "+1.917", "+2.043"
   "tracking inputs, hold at ff (ns)", "+0.136", "+0.133"
   "tracking outputs, hold at ff (ns)", "+0.320", "+0.292"
   "design setup at ss, hold at ff (ns)", "+0.285, +0.037", "+0.281, +0.041"
   "touched instances", "not counted", "37"
   "router violations, antenna violations", "0, 0", "0, 0"
   "largest clock arrival and slew change at ss (ps)", "+4.9, +0.9", "+4.9, +0.9"

The own checks pass on both layouts: the pins are in order, the latency is 8 edges in both lanes,
all 16 chains flush, and the largest clock change is at the ``trk_handoff[46]`` register. The
goals check failed in each run for want of the bench and die-area figures, which a partial run
does not measure.

Not run
-------

No trial ran the lock, function, logic, placement, grid, power, drop, DRC or LVS checks, and no
hand-off view of the revision was written. The revision's limits are not in the lock. The
router's own last check in the routing session lists about 7,100 violations, all on the held
special copies (off-grid centre lines and notches), none on a changed net. Those copies are not
written back, and sign-off's routing check on the spliced layout finds none.

Final run on the closed base
----------------------------

The revision was made again by ``make signoff`` on the base of commit 83082cb, whose clock tree
has one tap a region. Its first clock comparison on this base failed on 46 sinks of the port
region::

    FAIL: u_track_port.trk_handoff[6]$_DFFE_PP_/CLK arrival 3.2816 ns, in the base 3.2712 ns (+10.4 ps)
    clock comparison: 46 failures against 10 ps

The arrival moved on the last two levels of the port registers' group net, whose buffers and wires
are unchanged: the new tracking wires ran beside them at the minimum spacing and added coupling.
The changed nets are now routed at double spacing from every held wire, and the comparison reads
+2.2 ps in arrival and +0.2 ps in slew at most.

Its whole run beside the base's was stopped by the kernel when memory ran out. Made alone
afterwards, it passed (run ``signoff-north``)::

    SIGNOFF PASS quail_acq_north: 30 passed; not applicable: rebuilt, levels, faults, record

.. csv-table::
   :header: "figure", "signoff-north (83082cb)"
   :widths: 50, 20

   "tracking inputs, setup at ss, 65% (ns)", "+2.031"
   "tracking outputs, setup at ss, 65% (ns)", "+2.106"
   "tracking inputs, hold at ff (ns)", "+0.003"
   "tracking outputs, hold at ff (ns)", "+0.261"
   "design setup at ss, hold at ff (ns)", "+0.527, +0.003"
   "touched instances (resized, moved, added, removed)", "54 (35, 19, 0, 0)"
   "nets rerouted", "118"
   "largest clock arrival and slew change at ss (ps)", "+2.2, +0.2"
   "power and drop over the record", "181.8 mW, 0.046%"

The release bars were applied in a run of their own on the same layout (run ``release-north``),
with the record compared::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS quail_acq_north: 31 passed; not applicable: rebuilt, levels, faults

Its own checks passed in the same make as its first whole run: the 83 pins are in order, the latency is 8 edges in lanes
0 and 31 of its netlist, all 16 chains flush, and the clock comparison passes. The lock check
passes on the project's copy of the locked limits. The revision's own limits file, which repeats
them with the tracking ports at 65%, is not in the lock.
