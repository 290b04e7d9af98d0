Channel blockages and the resized core
======================================

The second placement used the resized core (3,425 x 2,282 um) and added soft blockages over the
seven channels between side-by-side macros, as committed in 8e074e0 but still without the
realignment region. The netlist had been synthesized again in the meantime (15,456 registers).

Before the blockages the placer had put a column of register-port logic into the channel between
banks B2 and B3 and on through the channel between B6 and B7, from the south pins to the
sequencer at the north. Global routing would then have to pass the bank pins at both mouths of
those 40 um channels. With the blockages that logic moved into the east strip, and the channels
hold only the cells that the banks' own wrappers need at their pins.

::

    [INFO FLW-0935] 7 soft blockages in the channels between macros
    [INFO DPL-0009] Utilization: 44.5%
    worst slack max 0.889
    tns max 0.000

.. csv-table::
   :header: "", "planned core, no blockages", "resized core, blockages"
   :widths: 30, 15, 15

   "utilization placed", "46%", "44.5%"
   "setup WNS at ss (ns)", "+0.486", "+0.889"
   "global placement overflow", "0.10", "0.10"

Routing was not run, so the effect on congestion at the channel mouths is not measured yet.
