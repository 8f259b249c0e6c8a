Placement density and pin groups
================================

RTL at 18c1bfc (34,541 cells), outputs in ``build/flow/head/build/puffin_vld/``
at the time. The first full run placed at a target density of 0.62. The
cells packed into the middle of the die, and most of the window logic sat
east of the ``bs_*`` pins, which then ran from x = 50 to 650 um. Most of the
520 um south band stayed empty.

Cause and fix
-------------

The band and the channels hold about 3.4 mm2 of free rows for 0.47 mm2 of
cells and taps, so a density of 0.62 left the placer free to crowd. We set the
target to 0.45, which spreads the logic over more of the band, and moved
the south pin groups over the units that read them (``bs_*`` from 450 um,
``cmd_*`` from 1150 um, ``res_*`` from 1500 um, ``coef_*`` from 2250 um).

======================= ====== ===== ======== =============================
Setting                 WNS    Hold  Overflow Window cells, x (10% to 90%)
======================= ====== ===== ======== =============================
density 0.62, old pins  +1.497 0.230 n/r      466 to 1264 um
density 0.45, old pins  +1.906 0.325 n/r      503 to 1202 um
density 0.45, new pins  +1.524 0.321 0.0993   n/r
======================= ====== ===== ======== =============================

The slack moves by a few tenths of a nanosecond with any change of this kind
and stays well clear of the limit, so the pin groups were chosen for the
floorplan and not for the last tenth. The prediction unit stays in the
channel under the top predictors at both densities.
