Quail-ACQ hand-off views
========================

``quail_acq`` is handed to chip integration as one routed block. ``make views`` writes its views
into ``build/views/`` from the final routed database (``build/pnr/6_final.odb``) and the merged
GDS, then checks each of them in a fresh session. When the layout is out of date, make rebuilds it
first. A ``README`` in the same folder lists the files. The abstract and port figures below are
from run ``views-review-fixes`` (layout of commit 0cead39); the instance and net counts are from
run ``views-first`` (layout of commit b014e14) and were not counted again.

Views
-----

==============================  ============================================================
file                            contents
==============================  ============================================================
``quail_acq.gds``               layout, every pin shape on datatype 16 and drawn on datatype 20
``quail_acq.lef``               abstract: size, signal pins, supply straps, obstructions
``quail_acq.v``                 routed netlist without supply pins, fill or tap cells
``quail_acq.pg.v``              routed netlist with supply pins and every cell, for LVS
``quail_acq_CORNER.lib``        timing model of the block at one corner
``quail_acq_CORNER.spef``       parasitics extracted from the routed layout at that corner
``quail_acq_func.sdc``          functional-mode constraints as read on the layout
``quail_acq_shift.sdc``         shift-mode constraints as read on the layout
==============================  ============================================================

The plain netlist holds 52,762 instances, the ten SRAMs included. The LVS netlist holds all
652,789, fill and tap cells included. Each SPEF holds the 53,805 signal and clock nets with
their coupling capacitances.

Abstract
--------

The macro is of class ``BLOCK`` and measures 3,445.40 x 2,303.84 um. Its 204 signal pins lie
on the edges and layers given in the integration notes (Pins). Each is a stub 1 um deep, 0.14 um
wide on met2 and 0.30 um on met3, and carries the antenna areas of the block's own wiring. The
supply pins are the met5 straps, 83 for ``VDD`` and 84 for ``VSS``, each 1.6 um wide. The
abstract obstructs met1 to met4 over the whole block and leaves met5 open, so the top level can
strap to the supply pins there.

Timing models
-------------

Each model is written by ``write_timing_model`` in a session that loads only its own corner,
with the parasitics extracted in that session. With several corners loaded, the fast model
would take the slow corner's clock-to-output and hide hold misses at the top level.

================  ==================================  ==========  ================================
corner            cell library                        RC rules    files
================  ==================================  ==========  ================================
ss, 1.60 V, 100C  ``sky130_fd_sc_hd__ss_100C_1v60``   max         ``quail_acq_ss_100C_1v60.*``
tt, 1.80 V, 25C   ``sky130_fd_sc_hd__tt_025C_1v80``   nominal     ``quail_acq_tt_025C_1v80.*``
ff, 1.95 V, -40C  ``sky130_fd_sc_hd__ff_n40C_1v95``   min         ``quail_acq_ff_n40C_1v95.*``
================  ==================================  ==========  ================================

The RC rules are the PDK's OpenRCX tables derived from its Calibre extraction. The SRAMs have a
typical view only, which every corner uses with the constraints' 10% derate, so figures of
paths through an SRAM are estimates.

The models describe the functional mode, with ``scan_en`` and ``scan_mode`` held at 0. They are
written from a copy of the functional constraints without the ``set_driving_cell`` line,
because the model would otherwise count that driver into every arc. The clock ports carry the
block's clock tree, so every arc is measured from the clock port. The setup and hold arcs
include the constraints' on-chip variation derates (late 1.05, early 0.95). The clock-to-output
arcs came out the same without them (checked at ss). A top level that derates the block's cell
again counts the derate of the setup and hold arcs twice.

Port timing
-----------

The figures are read from the models with a transition of 0.1 ns on every input and the clock
ports, a load of 20 fF on every output, and the clock edge at the block's clock pin. Each is the
worst over the ports of its group. ``reg_addr[1:0]`` are not read and have no arcs.

=================  =====================================================  ================  ===========  ===========  ===========
group              ports                                                  figure            ss (ns)      tt (ns)      ff (ns)
=================  =====================================================  ================  ===========  ===========  ===========
tracking out       ``trk_handoff[63:0]``, ``trk_handoff_valid``           clock-to-output   5.311        2.900        1.913
                                                                          (max)
tracking out       same                                                   clock-to-output   4.578        2.511        1.661
                                                                          (min)
tracking in        ``trk_sample[15:0]``, ``trk_sample_valid``,            setup             -1.490       -0.975       -0.656
                   ``trk_handoff_ready``
tracking in        same                                                   hold              2.941        1.686        1.140
register out       ``reg_rdata[31:0]``, ``reg_ack``                       clock-to-output   4.147        2.229        1.458
                                                                          (max)
register out       same                                                   clock-to-output   2.756        1.517        1.012
                                                                          (min)
register in        ``reg_req``, ``reg_write``, ``reg_addr[15:2]``,        setup             0.911        0.367        0.185
                   ``reg_wdata[31:0]``
register in        same                                                   hold              0.552        0.375        0.288
=================  =====================================================  ================  ===========  ===========  ===========

The tracking figures are set by the clock tree. At ss the ``smp_clk`` registers sit 3.24 to 3.64 ns
after the clock port (run ``signoff-review-fixes``), so the setup at the inputs is negative and the
hold is large.
A top level that clocks the tracking bank at the block's insertion delay, as the integration
notes ask, sees both shifted by that delay.

Constraints
-----------

``quail_acq_func.sdc`` and ``quail_acq_shift.sdc`` are the block's constraints read on the
routed layout with ``SIGNOFF_MODE`` set to each mode, and written back flat by ``write_sdc``.
Clocks are propagated, and the port delays are referred to the register at the tree's mean
latency (``-reference_pin``), which was found on the ss parasitics. They describe the block
alone and serve to time it from its own netlist and SPEF.

Checks
------

``make views`` fails unless each check passes. ``make views-check-fails`` runs each check on a
broken input and fails unless the check reports the fault.

==============  ===================================================  ==================================
view            check                                                broken input
==============  ===================================================  ==================================
GDS             every pin shape on datatype 16 is drawn on           the flow's GDS before the pin copy
                datatype 20
abstract        read back with the technology LEF: one pin per       a pin and the met4 obstruction
                port of the netlist with its direction, on its       removed
                edge and layer; supply pins on met5 alone;
                obstructions on met1 to met4
timing models   read into a wrapper in OpenSTA: every port above     the ss and ff models swapped
                has its arc on its own clock at each corner, and
                clock-to-output falls from ss to tt to ff
constraints     the copy for the models must strip at least one      the stripped copy stripped again
                ``set_driving_cell`` line
==============  ===================================================  ==================================

Not checked: the LVS netlist against the GDS, the shift-mode SDC against sign-off, and the
models against flat timing of a top level. The views of the ECO revision, with the tracking
interface on the north edge, are not made yet.
