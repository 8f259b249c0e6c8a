Clock gating and the 12.0 ns trial of release 4.0
=================================================

Release 3.0 drew 63.99 mW on the workload at 12.0 ns, 8.23 mW of it clock
power, and release 4.0 has to come within 61.7 mW and 7.72 mW. The power
parts record of release 3.0 put half of the 2,907 flops on a free-running
clock into four register groups, so we measured the write duty of those
groups and of the enables a gate could take for them, gated the two that
paid, and took the result through the layout at 12.0 ns with the repair
margins of release 1.3.

Survey
------

``make gate-candidates`` binds ``scripts/gate_candidates.sv`` into the units
and counts, on the workload run with seed 1, the ``clk`` edges after reset at
which each condition is high. The figures below are from the RTL of release
3.0 (a copy of 7eaa9fc, ``build/gates_40/survey30_12.0``), 7,531 edges at 12.0
ns. The run at 13.33 ns gives the same counts over 7,524 edges, and the
present RTL gives the same counts again, since no candidate term changed.

====================================================== ======== ====== ==============
Group and condition                                    Enabled  Duty   Outcome
====================================================== ======== ====== ==============
VLC ring (672 flops), written (``to_ring``)            3,479    46.2%  gated by entry
VLC ring, head full (``out_count != 0``)               7,041    93.5%
VLC ring entry 0, head full and pointer on it          304      4.0%
VLC ring entry 5, the same                             215      2.9%
VLC ring entries 0 to 3 together                       1,072    14.2%
Prediction columns and rows (672 flops), written       900      12.0%  gated by kind
Prediction column kind 0, ``fin_ok & f_intra``         827      11.0%
Prediction column kind 1, the same                     840      11.2%
Prediction column kind 4, the same                     298      4.0%
DC registers (72), written                             900      12.0%  free-running
DC registers, ``final_live``, set up and intra         6,656    88.4%
Scan output data (96), written (``out_free``)          7,531    100%   free-running
Control ``job_cmd`` (43), gate on ``cmd_ready``        1,803    23.9%  free-running
Control entry 1 (34), gate on ``queue_count != 0``     5,324    70.7%  free-running
Control entry 2 (34), gate on ``queue_count[1]``       2,008    26.7%  free-running
Control results (96), gate on a count or a pop         2,282    30.3%  free-running
====================================================== ======== ====== ==============

The ring is written in under half the cycles as a whole and each entry in
about 3%, so each entry got a gate of its own (21 flops after synthesis).
Four entries to a gate would have held 84 flops open at 10 to 14% for eight
gates fewer. The columns got one gate a kind, with the kind 0 and 1 gates
also clocking ``row_y0`` and ``row_y1``. A gate on ``fin_live`` instead of
``fin_ok`` was open 10 to 23% and read unknown at the first edge after reset,
since ``f_intra`` has no reset. The scan output data loads ``row_built`` in
every cycle its output is free, and it is the ``coef_data`` output itself,
so a narrower enable would change an output. The DC registers' only gate from
registered state would be open 88% of the cycles, and the control groups are
under 100 flops at 24 to 71%. The prediction slot arrays were written in
12% of the cycles, but each field has its own slot pointer and write cycle,
and no single registered enable per group was tried.

Gates
-----

The gates went into the RTL at 03ce6c4. Each enable is decoded from
registers (``out_count`` and ``ring_write``; ``fin_ok`` from the job count,
``dc_ok``, ``fin_sel``, ``need_v`` and ``v_done``, with ``f_intra`` and
``f_kind``), and the late terms (``to_ring`` and ``edge_fire``, which follow
``sym_ready`` and ``edge_valid``) stay the flops' own enables. The bench
passed unchanged at both grades, and synthesis kept 102 gates with no gate of
its own behind ours.

Layout trials at 12.0 ns
------------------------

Each trial is a full build by ``make route``, read by sign-off's ``slack``,
``power`` and ``clocks`` checks of ``signoff/puffin_vld_83.toml`` where a
figure is given. Flow figures are the final stage's own report.

====================================== ========== ========== ========== ========== ==========
Figure (12.0 ns, ss unless noted)      A          B          C          E          D
====================================== ========== ========== ========== ========== ==========
Setup margin at placement and tree     0.3        0.6        0.3        0.3        0.3
Setup margin at global route and ECO   0          0          0.3        0.3        0.3
Clock tree slew aim                    0.17       0.17       0.17       0.13       0.15
Flow setup slack, final                +0.250     +0.829     +0.808     +0.676     +0.714
Sign-off setup slack                   +0.491     n/r        +0.948     n/r        +0.844
Placed cells                           47,813     48,693     47,805     47,355     48,281
Tree mean before delay cells, flow     3.768      3.368      3.771      3.745      3.310
Delay cells behind the ``clk`` pin     0          3          0          0          3
Mean ``clk`` arrival, sign-off ss      3.816      n/r        3.833      n/r        3.750
Mean ``clk`` arrival, sign-off ff      1.430      n/r        1.437      n/r        1.400
Power on the workload (mW)             58.875     n/r        58.953     n/r        59.686
Clock power (mW)                       6.320      n/r        6.325      n/r        6.933
====================================== ========== ========== ========== ========== ==========

A, the gated RTL with the flow of release 3.0, met the power goals at once
but signed off +0.491 ns of setup, under the grade's +0.6 ns. Its worst paths
ran from the window register, behind the window gate and so late on the
tree, to the VLC's symbol registers on the free-running tree::

    0.4908 u_win.window[58]$_DFF_P_ u_vlc.sym_value[0]$_DFFE_PP_
    0.4932 u_pred.setup_dc_step_left[2]$_DFF_P_ u_pred.g_lane[0].u_lane.factor_q[23]$_DFF_P_
    0.5680 u_bpl.height[0]$_DFF_P_ u_bpl.size[12]$_DFF_P_
    0.5686 u_win.window[58]$_DFF_P_ u_vlc.ring[17][3]$_DFFE_PP_

The flow's own reading of the same tree was balanced (free-running flops at
a mean of 3.82 ns, gated ones at 3.76 ns, every flop within 3.67 to 3.91 ns
in C), and the 5% of OCV on the tree below the common point gave those paths
0.37 to 0.49 ns of skew at sign-off. The flow had repaired setup to 0.3 ns
on placement estimates and then only to 0 on the routed wires, and the
routed paths were 0.06 to 0.5 ns shorter of slack than on the tree. The
window and VLC paths are the bit-pointer loop, which the gating does not
touch, and the ring's own data inputs came second.

B raised the placement and tree margins to 0.6 ns, which gave +0.829 ns in
the flow for 880 cells more. C kept them at 0.3 ns and repaired to 0.3 ns
at global route and in the ECO too, where the wires are known: +0.808 ns in
the flow and +0.948 ns at sign-off, with 8 cells fewer than A and 0.08 mW
more. C is the setup fix (bb4c166, Z1 of the release 4.0 review).

C's tree came out 0.057 ns above the flow's insertion aim at ss, and delay
cells can only add delay, so its means signed off 71 and 35 ps above the
window centres, the ff mean 15 ps under the window's upper edge. The gated
branches set the tree's depth, and the builder balances the free-running
flops to them. A tighter slew aim builds the tree of stronger stages: at
0.13 ns (E) the builder still came out above the aim, and at 0.15 ns (D)
0.40 ns below it, so that three delay cells brought the means to 3.750 and
1.400 ns, 12 and 2 ps under the centres. D costs 476 cells and 0.73 mW more
than C, 0.61 mW of it clock power, and is the release layout (4865e09).

New gate enables
----------------

No enable of a new gate came within 1.5 ns on the tree of D (``make
speed-paths``, ``4_3_cts_repair`` at 12.0 ns). On the routed layout the
SRAM and gate report gives, at ss:

============================ ============ ============
Enables                      12.0 ns      13.33 ns
============================ ============ ============
``u_vlc.g_ring[0..31]``      +4.410       +5.740
``u_pred.g_column[0..5]``    +5.045       +6.375
every gate (103)             +1.130       +2.460
============================ ============ ============

The worst is the control unit's active-set gate, as in release 3.0 (+1.200
and +2.530 ns there).

What was not run
----------------

* B and E were not signed off, and the trials have no 13.33 ns reading. The
  13.33 ns figures of D are those of the release sign-off.
* The survey counts the workload alone. The inter run and the stalls runs
  move other groups, and the duty check records the inter run for the new
  gates.
* The slot arrays and corner registers of the prediction unit (about 370
  flops) were not surveyed gate by gate.
