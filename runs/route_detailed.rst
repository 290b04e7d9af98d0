Detailed route
==============

Detailed routing of the final layout (commit 77c2e79) converged in five passes and took about
10 s on 8 threads::

    [INFO DRT-0199]   Number of violations = 917.
    [INFO DRT-0199]   Number of violations = 94.
    [INFO DRT-0199]   Number of violations = 15.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

The router's check on the drawn wires then counted 390 antenna violations, against one left on
the global routes (``wmask0[3]`` of FFT buffer 0, a side-area ratio of 401.7 on met4 against
400). 34 diodes and five load gates cleared them, and the second pass of detailed
routing left no violation and no antenna fault. The design has 2.80 m of signal wire and 428,411
vias. Filler cells were placed after routing, and the routed repair found nothing to repair
(see the record of that stage).

The final report gave the figures below, from the platform's extraction rules and not from
sign-off's. The earlier column is the layout of commit b014e14, before ``scan_en`` was left free
in the flow and the leaves were resized.

.. csv-table::
   :header: "figure", "b014e14", "77c2e79"
   :widths: 30, 14, 14

   "setup WNS (ns)", "+0.442", "+0.328"
   "TNS (ns)", "0", "0"
   "hold WNS (ns)", "+0.102", "+0.109"
   "router violations", "0", "0"
   "antenna violations", "0", "0"
   "clock insertion delay at ss (ns)", "2.83 to 3.30", "2.73 to 3.12"
   "clock skew at ss (ns)", "0.47", "0.39"
   "standard cells, taps aside (um2)", "738,890", "758,535"
   "taps (um2)", "82,582", "82,582"
   "macros (um2)", "2,657,733", "2,657,733"
   "utilization", "44.5%", "44.8%"

The 19,600 um2 more of cells are the scan-enable buffer tree, the hold buffers of the shift paths
and the larger clock leaves.
