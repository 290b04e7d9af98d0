Sample latency of the RTL
=========================

The latency check (``make check-latency``) runs the RTL of the design in a testbench of its own
and follows one marked sample from the port to the accumulators. The testbench writes
BLOCK_LEN = 64, CODE_START = ``LANES`` (arm target chip 0) and START_COUNT = 200 over the
register port, then START, while samples arrive every fourth cycle. Every sample is 0 except
record sample 5 (port count 205), which is ``0x1DE3``. Since the wiped value of a zero sample is
zero, each stage that holds a value other than zero holds the marked sample.

Edge 1 is the first rising edge of ``smp_clk`` after the mark is driven on ``trk_sample``. An
accumulator write of a lane is an edge at which its ``pair_enable`` is high with an operand
other than zero. The check fails unless the port register takes the mark on edge 1 and lane 0
and the last lane each see exactly four writes, the last of them on edge ``LATENCY_LIMIT`` (8)
or earlier.

Passing run
-----------

The run was made at commit 9d97a46 with ``LANES`` = 32 and took 1.3 s::

    lane  0  4 accumulator writes on edges 5 6 7 8, last on edge 8, limit 8
    lane 31  4 accumulator writes on edges 5 6 7 8, last on edge 8, limit 8
    sample latency: 3 passed, 0 failed

.. csv-table::
   :header: "register", "specified edge", "measured edge"
   :widths: 30, 10, 10

   "port register (``sample_data``)", "1", "1"
   "wiped sample (``wipe_a_i`` to ``wipe_b_q``)", "2", "2"
   "array root (``sample_root_*``)", "3", "3"
   "lane groups 0 and 3 (``sample_group_*``)", "4", "4"
   "accumulator writes, lane 0", "5 to 8", "5 to 8"
   "accumulator writes, lane 31", "5 to 8", "5 to 8"

Seen failure
------------

``make check-latency-fails`` writes a copy of the tracking port under ``build/checks/latency_bad``
with one more register on ``trk_sample`` and ``trk_sample_valid`` ahead of the port register, runs
the same testbench on it, and passes only if that run fails with the last writes on edge 9::

    sample latency: the port register took the mark on edge 2, not on edge 1
    lane  0  4 accumulator writes on edges 6 7 8 9, last on edge 9, limit 8
    lane 31  4 accumulator writes on edges 6 7 8 9, last on edge 9, limit 8
    sample latency: 0 passed, 3 failed

.. csv-table::
   :header: "", "RTL", "port with one more register"
   :widths: 30, 15, 15

   "port register takes the mark", "edge 1", "edge 2"
   "last write, lane 0", "edge 8", "edge 9"
   "last write, lane 31", "edge 8", "edge 9"
   "result", "passed", "failed"

``make check-latency LATENCY_LIMIT=7`` also fails on the unchanged RTL, on both lanes.

Not checked
-----------

Only ``LANES`` = 32 was run. The mark is one sample inside block 0, so the first and last
samples of a block and gaps longer than four cycles between strobes were not followed. The
check runs on the RTL and not on a netlist.
