Clock tree of the new netlist
=============================

With the flow unchanged, the tree builder made a different tree for the netlist of the second
design review than for the frozen RTL, and the project's clock check failed its insertion delay:

.. csv-table::
   :header: "netlist and tree settings", "tree levels", "builder's latency (ps)", "insertion delay (ns)", "skew (ns)"
   :widths: 40, 8, 16, 16, 10

   "frozen RTL, e4aa817, -max_skew 0.3", "13", "3023 to 3404", "2.725 to 3.193", "0.468"
   "748e4e1, -max_skew 0.3", "15", "4139 to 4383", "3.489 to 4.127", "0.639"
   "748e4e1, -max_skew 0.4", "11", "3154 to 3426", "2.737 to 3.387", "0.650"
   "bdac2a9, -max_skew 0.4, max_slew 0.22", "14", "4011 to 4253", "3.535 to 4.013", "0.477"
   "bdac2a9, -max_skew 0.4, split leaves clkbuf_8", "14", "3579 to 3705", "3.237 to 3.690", "0.452"
   "bdac2a9, -max_skew 0.4, split leaves clkbuf_16", "14", "3579 to 3705", "3.237 to 3.645", "0.408"
   "bdac2a9, -max_skew 0.3, split leaves clkbuf_16", "14", "3582 to 3704", "3.252 to 3.626", "0.374"

The builder's own latency moves by up to a nanosecond between netlists that differ by a few dozen
registers, and by its skew bound on one netlist but not on the other. It made three copies of clock
gates for the frozen RTL and none for the later netlists, and the gates then reach their registers
through deeper subtrees (2.07 to 2.17 ns from gate to last register, against 1.82 ns). The trials
above were not a search for settings: each followed from the one before, and none reached the
3.5 ns limit on the final netlist. The miss stays open in the pending list with its best figure.

Two faults of the routed repair came to light in these trials and were fixed:

- A split leaf whose driver was an inverter was given a ``clkbuf_16``, so its sinks took the other
  clock edge. The clock check read them half a period late (9.7 and 10.2 ns). An inverting leaf now
  stays inverting.
- A split leaf's parent could be a ``buf_1`` or ``buf_2``, which cannot drive two leaves: one gave
  2.3 ns of slew. Such a parent is upsized to ``clkbuf_8``.

The final layout (commit 0cead39, with the routed repair's design-rule pass freed of
``scan_mode``) reads, by ``make check-clock`` on the database that sign-off judged::

    smp_clk: 15404 sinks, insertion delay 3.237 to 3.644 ns, skew 0.407 ns
    reg_clk: 95 sinks, insertion delay 1.295 to 1.376 ns, skew 0.080 ns
