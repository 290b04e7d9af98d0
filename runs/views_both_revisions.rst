Hand-off views of both revisions
================================

The views of the base and of the north revision were built by ``make views`` at commit 8372eb3,
from the routed databases of the build of commit 83082cb, whose layout sources are those of
39bf441. The base's stage stamps matched the sources, so no stage was redone. The north
revision's rules compare file dates, and a fresh checkout is newer than any copied build, so its
sources were given the dates of their last commits before make was run. Both revisions built and
passed every check in 3 minutes 20 seconds with ``THREADS=2``::

    views: quail_acq_north
    gds: met2 170 pin shapes, 0 pieces not drawn on datatype 20
    gds: met3 34 pin shapes, 0 pieces not drawn on datatype 20
    abstract: 83 tracking pins, each expected on met2 at the north edge
    views: abstract passed
    views: timing models of ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95 passed

``make views-check-fails`` failed each check on its broken input. The base's abstract checked as
the north revision's failed on all 83 tracking pins::

    FAIL: pin trk_handoff[0] lies on met3 at the east edge, not on met2 at the north edge

Cut resistances
---------------

The first build put the north revision's tracking port registers 25 ps later than the base's at
ss, where the revision's own clock comparison had found them within 2.2 ps. The base's database
carries the platform's cut resistances (via3 0.38 and via4 0.006 ohm), while the north revision's
database is read from DEF and carries none, so the extraction of the two differed. Extracting the
base from its DEF gave the north revision's figures within 1 ps. The views now set sign-off's cut
resistances before extraction, for both revisions.

Mean ``smp_clk`` arrival at the 118 ``u_track_port`` registers, in ns, derates off:

===============================  ======  ======  ======
parasitics                       ss      tt      ff
===============================  ======  ======  ======
base, database's cut values      3.431   1.891   1.265
north, no cut values             3.457   1.913   1.283
base, sign-off's cut values      3.461   1.916   1.287
north, sign-off's cut values     3.462   1.917   1.287
sign-off's own SPEF, base        3.413   1.914   1.288
sign-off's own SPEF, north       3.414   1.914   1.288
===============================  ======  ======  ======

The same change moved the base's ss clock-to-output of the tracking outputs from 5.162 to
5.190 ns and its tracking input setup from -1.881 to -1.907 ns.

Extraction of the views against sign-off's
------------------------------------------

Sign-off extracts the same layouts with the same rules and cut resistances, yet its ss SPEF holds
486.2 pF of net capacitance against 523.7 pF in the views' ss SPEF (450.9 against 471.3 pF at tt).
At ss the views therefore put the tracking registers' clock 48 ps later than sign-off does. At tt
and ff the two agree within 2 ps. The cause was not traced, and the views were not extracted
with sign-off's extraction tool.
