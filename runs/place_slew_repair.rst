Slew misses after legalization
==============================

RTL at 05b4162 (37,061 cells). After the first placement of the full RTL,
``3_place_electrical.rpt`` held two slew misses on one net, although both
repair passes had ended clean::

    Pin                                    Limit    Slew   Slack
    u_pred._20245_/B                        0.75    0.91   -0.16 (VIOLATED)
    remap9992/Y                             0.75    0.91   -0.16 (VIOLATED)

Cause
-----

The net runs from a ``nor4_1`` to an ``or2_4``. After repair the two cells
stood 9 um apart, at (1147, 583) and (1156, 583), which is inside the
outline of flag plane 2. Global placement had put repair's cells over the
macro, and detailed placement moved them out by up to 171.5 um, so the
``nor4_1`` ended up 60 um from its load with a slew of 0.91 ns at ss.

Fix
---

Both repair passes now keep 20% of the slew and load limits in hand, and the
detailed placement stage runs the electrical repair once more on the legal
places and legalizes again. That last repair found one miss and put in one
buffer, with no displacement in the second legalization.

=================================== ============ ===========
Figure                              Before       After
=================================== ============ ===========
Slew misses after placement         2            0
Setup WNS                           +1.884 ns    +1.884 ns
Area                                2,567,870    2,567,873
=================================== ============ ===========

The real cure is to keep repair's cells off the macros during global
placement, which this flow does not yet do.
