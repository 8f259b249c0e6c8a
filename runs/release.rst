Release 1.0
===========

Release 1.0 is commit dc39ffd. Its layout is the one that the closure
sign-off built with ``make signoff`` from a clean checkout of 834e947, since
the commits between them change only records and notes: the same clone was
brought up to dc39ffd and judged again, without a new build, with::

    signoff run signoff/puffin_vld.toml --release -j 8

The run took 34.7 minutes (2,079 s) on 8 cores, while the landing checks ran
on the machine beside it. It ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 74 s
    PASS  equiv        6 of 6 items passed, 190 s
    PASS  slack        45 of 45 items passed, 309 s
    PASS  clocks       16 of 16 items passed, 576 s
    PASS  ir           2 of 2 items passed, 736 s
    PASS  rtl          7 of 7 items passed, 1103 s
    PASS  lvs          12 of 12 items passed, 1185 s
    PASS  drc          3 of 3 items passed, 2051 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS puffin_vld: 30 passed; not applicable: frozen, rebuilt, levels, faults

What differed from the closure sign-off:

* The record check ran and passed. The closure run wrote ``signoff.csv``
  with ``--record``, so it only wrote the figures there.
* The release bars applied. No item is open, and the configuration lists no
  fault that runs only at a release.
* Every figure of the report was the same as in the closure run, the
  surviving mutant and the rtl check's random compare points (2,368 of
  24,271) included.
* The run took 2,079 s against 1,754 s, with the landing checks beside it.

The IHP reference and the project's own checks were not run again for the
release. They passed in the closure run of ``make signoff`` on the same
build (*Closure sign-off*).
