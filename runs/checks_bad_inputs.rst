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
