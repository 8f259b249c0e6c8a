Implementation runs
===================

Each row is one run of the sky130 flow through placement, on the RTL commit
named. Timing is at ss_100C_1v60 with ideal clocks, 0.4 ns of setup
uncertainty on ``clk`` and 5% OCV, on placement estimates of the wires. WNS,
TNS and hold are in ns, the area (cells, taps and macros) in um2. The
overflow is the density overflow at the end of the timing-driven global
placement. No run has been routed, so there is no DRC count yet.

=========================== ======= ====== ====== ===== ===== ===== ======== ==== ===================
Run                         RTL     Stage  Cells  WNS   TNS   Hold  Overflow DRC  Area (util.)
=========================== ======= ====== ====== ===== ===== ===== ======== ==== ===================
density 0.62                18c1bfc placed 34,541 1.497 0     0.230 n/r      --   2,543,791 (46.7%)
density 0.45                18c1bfc placed 34,541 1.906 0     0.325 n/r      --   2,539,723 (46.6%)
density 0.45, pins moved    18c1bfc placed 34,541 1.524 0     0.321 0.0993   --   2,538,231 (46.6%)
one repair pass             05b4162 placed 37,061 1.884 0     0.308 0.0998   --   2,567,870 (47.1%)
second repair after legal.  05b4162 placed 37,061 1.884 0     0.308 0.0998   --   2,567,873 (47.1%)
=========================== ======= ====== ====== ===== ===== ===== ======== ==== ===================

The last row is the present flow. n/r: not recorded.

Records
-------

* ``place_full_rtl.rst``: the placed design on the full RTL, with cell counts
  by unit, stage times, the worst paths and the early sign-off runs.
* ``place_density.rst``: the placement density and the south pin groups.
* ``place_slew_repair.rst``: slew misses left by legalization, and the
  second repair.
* ``equiv_placed.rst``: the equivalence proof of the placed netlist against
  the RTL.
* ``checks_bad_inputs.rst``: the CI and floorplan checks on damaged inputs.
