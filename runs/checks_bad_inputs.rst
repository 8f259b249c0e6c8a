Checks on damaged inputs
========================

``make ci-place`` ends with two checks that read the placed database:
``flow/check_place.tcl`` (constraints, endpoints, macros, supplies, cell
legality) and ``scripts/check_floorplan.tcl`` (the floorplan and scan
targets). Both pass on the design of ``place_full_rtl.rst``. We ran each on
damaged copies of the placed database of the RTL at 18c1bfc, made in a
scratch folder, to see it fail.

CI check
--------

The copy had FIFO macro ``u_scan.u_mem_fifo.u_sram1`` moved 100.003 um west,
``VPWR`` of one cell disconnected, and an SDC with two delays on ports that
do not exist and without the output delays of ``coef_*``. The check exited 1::

    FAIL endpoints constrained: 138
        There are 138 unconstrained endpoints. coef_data[0]
    FAIL constraints match: 2
        get_ports no_such_port
        get_ports nothing*
    FAIL macros legal: 2
        u_scan.u_mem_fifo.u_sram1 is off the manufacturing grid
        u_scan.u_mem_fifo.u_sram1 overlaps u_scan.u_mem_fifo.u_sram0
    FAIL supplies connected: 1
        u_bpl._2698_/VPWR is not on VDD
    FAIL cells legal: 1
    check_place: 5 checks failed

The first run of this check also failed on the good design, on the
``clk1`` pins of the six SRAMs whose port 1 is unused. The RTL ties those
clocks low, so the check now passes over clock pins that a tie cell holds.

Floorplan check
---------------

On the same moved macro::

    FAIL macro places: u_scan.u_mem_fifo.u_sram0 and u_scan.u_mem_fifo.u_sram1 are -39.74 um apart
    FAIL keep-outs: no soft blockage between u_scan.u_mem_fifo.u_sram1 and u_scan.u_mem_fifo.u_sram2;
         u_scan._08229_ stands in the halo of u_scan.u_mem_fifo.u_sram1; ...
    check_floorplan: 2 checks failed

On a second copy, with pins ``bs_data[3]`` and ``bs_data[4]`` swapped and
``scan_out[0]`` driven from the first stage of the APB reset synchronizer::

    FAIL pins: bs_data[4] is out of order on the south edge
    FAIL scan chains: chain 0 ends on the first stage u_rst_apb.u_sync.stage1$_DFF_PN0_;
         first stage u_rst_apb.u_sync.stage1$_DFF_PN0_ feeds more than its second stage; ...
    check_floorplan: 2 checks failed

While it was written, the floorplan check also failed on good designs: on
two FIFO macros 59.80 um apart (the settings were then moved to 60.26 um),
and on chains that repair had moved onto equal nets behind inverter pairs
and ``bufinv`` cells, which the check now follows.

Not checked here: the utilization and routing-layer items were not damaged
on purpose. The utilization item did fail on the skeleton RTL (38.8% against
46%).

Port record check
-----------------

``make check-port-record`` writes the macro and clock-gate list again from
the netlists of the fourth sign-off and the IHP synthesis, and compares it
with the committed ``doc/port_record_instances.rst``. It passed on the
committed list and failed on four bad inputs, each given through the
target's variables.

An edited copy of the list, with the flop count of ``u_bpl.u_gate.u_cell``
lowered from 406 to 405 in both kits, exited 2::

    -     - 405
    +     - 406
    check-port-record: FAIL, build/port_record/edited.rst differs from the netlists (diff in build/port_record/check.diff); run make port-record

A copy of the routed netlist with the clock pin of ``u_bpl.x[0]`` moved onto a
leaf of the APB gate's tree changed the sha256, moved one flop from
``u_bpl.u_gate.u_cell`` (406 to 405) to ``u_apb.u_cg.u_cell`` (0 to 1), and
failed the same way. A missing IHP netlist, and a routed netlist with the
bitplane gate renamed to a cell that no Liberty file has, stopped the script
before it wrote anything::

    port_record: FAIL: [Errno 2] No such file or directory: 'build/port_record/missing.v'
    port_record: FAIL: build/port_record/bad/6_final_cell.v: no Liberty for sky130_fd_sc_hd__sdlclkp_9

The check compares text, so a netlist that gives the same list with another
sha256 fails too, and the list must be written again after every build.

View check
----------

``make check-views`` (``scripts/check_views.tcl``) compares the port arcs of
every hand-off Liberty view with the block's own timing in OpenSTA, and
passes on the views of the fourth sign-off's layout (``handoff_views.rst``).
In a copy of the hand-off folder we scaled one late ``cell_rise`` table of
``coef_data[5]`` in the func ss view by 1.01, took the hold arc of
``bs_valid`` out of the func tt view, cut the func ff view in half and
removed the shift ff view. The check of e120d87 exited 1::

    $ BUILD=build/handoff_dev TOP=puffin_vld HANDOFF=build/handoff_dev/handoff_bad \
        CHECK_LOGS=build/handoff_dev/handoff_bad_logs sta -no_init -no_splash -exit scripts/check_views.tcl
    view func ss_100C_1v60: ... 1 problems, first: coef_data[5] late on clk at rise: view 6.1134, block 6.0511 FAIL
    view func tt_025C_1v80: ... 2 problems, first: bs_valid has no hold arc on clk at rise FAIL
    view func ff_n40C_1v95: view not read: unclosed arguments of values FAIL
    view shift ss_100C_1v60: ... PASS
    view shift ff_n40C_1v95: view not read: couldn't open "build/handoff_dev/handoff_bad/puffin_vld_shift_ff_n40C_1v95.lib": no such file or directory FAIL
    check_views: 5 views in 65 s
    FAIL: 4 views

NPC notch check
---------------

``flow/npc_check.py`` builds the NPC layer of every placed cell from the
kit's cell layouts and lists the cell pairs between which it is closer than
0.27 um. The ECO stage runs it after its legalization, mirrors one cell of
each pair and runs it again. On the placement of the layout of 37dc932, where
the closure run's DRC found one npc.2 marker at (1287.46, 246.42), it found
the same marker and the same pair::

    $ python3 flow/npc_check.py --cells-gds $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
        --placement /tmp/placement.txt
    npc 1287.460 246.422 u_ctl._1653_ u_ctl._1654_
    npc_check: 469618 cells, 1 markers

On the layout of e5d935d the ECO mirrored ``u_ctl._1654_``, and the check
of the final placement, fill and taps included, found no marker. A line that
it can't read, an orientation it does not handle or a missing NPC layer
stops it, and a marker that falls between other than two cells stops the
ECO stage.
