First hand-off views
====================

The views were built by ``make views`` (commit a746a7b) from the routed database of run
``route-no-useful-skew`` (layout of commit b014e14). The flow's early stages were being rebuilt
from a newer netlist at the time, so make was given ``-o build/pnr/6_final.odb -o
build/pnr/final.gds`` to keep it from rerouting the block. The build took 49 s with ``-j4``.
Each corner's session took about 30 s, half of it in extraction.

Every check passed on the first complete build::

    gds: met2 87 pin shapes, 0 pieces not drawn on datatype 20
    gds: met3 117 pin shapes, 0 pieces not drawn on datatype 20
    gds: met5 167 pin shapes, 0 pieces not drawn on datatype 20
    abstract: 3445.40 x 2303.84 um, 204 signal pins for 204 ports, supply VDD (POWER, 83 straps),
      VSS (GROUND, 84 straps), obstructions on met1, met2, met3, met4
    corner         group    clock        late    early  ports
    ss_100C_1v60   trk_out  smp_clk     4.990    4.185     65
    ss_100C_1v60   trk_in   smp_clk    -1.035    2.625     18
    ss_100C_1v60   reg_out  reg_clk     4.019    2.861     33
    ss_100C_1v60   reg_in   reg_clk     1.365    0.361     48
    tt_025C_1v80   trk_out  smp_clk     2.708    2.303     65
    ...
    ff_n40C_1v95   trk_out  smp_clk     1.797    1.538     65
    ff_n40C_1v95   reg_out  reg_clk     1.392    1.029     33
    views: timing models of ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95 passed

For outputs, late and early are the largest and smallest clock-to-output. For inputs they are
the largest setup and hold. The full table is in the hand-off notes (Port timing).

Abstract and netlist
--------------------

``write_abstract_lef -bloat_occupied_layers`` blocked every layer in use over the whole die,
met5 and the wells included. A met5 obstruction covers the supply straps that the top level
must reach, so the script now keeps the obstructions on met1 to met4 only. The plain netlist
first kept every fill and tap cell, because ``-remove_cells`` was given library cells found by
pattern and dropped nothing. It now gets the names of the masters without a signal pin.

========================  ================================  ==============
item                      first try                         as committed
========================  ================================  ==============
obstruction layers        nwell, pwell, li1, met1 to met5   met1 to met4
plain netlist instances   652,789                           52,762
========================  ================================  ==============

The GDS check first compared shape counts on datatypes 16 and 20. On sky130, datatype 20 is the
drawing layer, so the counts never match. The check now requires every pin shape on datatype
16 to be covered by drawing on datatype 20, which the pin copy of the flow provides.

Derates and corners
-------------------

An ss model written with the derates set to 1.0 gave the same clock-to-output, and setup and
hold figures without the 5% margin:

============  ==================  ==================
figure        with derates (ns)   without (ns)
============  ==================  ==================
trk_out late  4.990               4.990
trk_in setup  -1.035              -1.262
trk_in hold   2.625               2.443
reg_in setup  1.365               1.242
reg_in hold   0.361               0.292
============  ==================  ==================

A trial ff model written in a session with both ss and ff loaded gave 1.795 ns for
``trk_out``, against 1.797 ns from its own session, with and without ``-corner``. The slow
clock-to-output of a several-corner session did not appear here. The views are still written
one corner a session.

Failing inputs
--------------

``make views-check-fails`` gave each check a broken input, and each failed on its fault::

    FAIL: met2: 133 pieces of pin shapes on datatype 16 are not drawn on datatype 20
    FAIL: port trk_handoff_valid has no pin in the abstract
    FAIL: 203 signal pins for 204 ports
    FAIL: obstructions on met1 met2 met3, not on met1 to met4
    FAIL: trk_out clock-to-output at tt_025C_1v80 (2.708 ns) is not below ss_100C_1v60 (1.797 ns)

The SDC copy also refused its own stripped output, which holds no ``set_driving_cell`` line.

Not checked
-----------

The LVS netlist was not compared with the GDS, the views were not read into a top level, and
flat timing was not compared with the models. The mode SDCs were not run through sign-off. The
database predates the netlist that the flow was rebuilding from, so the views must be made again
from the next routed database. The views of the ECO revision are not made yet.

Views of the final layout
-------------------------

``make views`` was run again on the layout of commit 0cead39 (run ``views-review-fixes``). Every
check passed::

    views: GDS passed
    abstract: 3445.40 x 2303.84 um, 204 signal pins for 204 ports, supply VDD (POWER, 83 straps), VSS (GROUND, 84 straps), obstructions on met1, met2, met3, met4
    views: abstract passed
    views: timing models of ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95 passed

The port figures of the hand-off notes are from this run.
