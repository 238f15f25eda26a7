Channel placement, runs 3 and 4
===============================

The partition was built by ``make channel-place`` from synthesis through
detailed placement with six threads, at QUEUE_DEPTH 24. Run 3 placed a
netlist of 44,158 cells and 5,621 flops. Run 4 placed the next RTL (43,672
cells, 5,597 flops), and after its first attempt (channel_place_supply.rst)
restarted from the saved floorplan. Stage times were 8 min for synthesis,
2.5 min for the floorplan, 7 to 13 min for global placement, 3 min for
repair_design and 6 to 8 min for detailed placement with its setup repair.
The picture, the checks and the early sign-off below are of run 4.

.. image:: channel_placed.png

The picture shows the placed partition with the spine edge at the top:
logic cells light blue, scan flops dark blue, score macros orange and the M6
supply straps (the partition's supply pins) green. The strips beside the
macro pin edges stay sparse for hold buffers.

Floorplan
---------

outline.tcl sized the die from the scan netlist's cell and macro area
(8,141 um2 in run 4) at 50% utilization and a height of 1.5 times the width,
so the outline is 108.0 by 162.0 um with a 2.16 um margin round the core
(108.86 by 163.62 um in run 3). The core is 157.7 um tall, so each macro column holds four macros (a column needs
134.4 um). The west column is mirrored (MY) so that every macro's pins face
the queue. 110 ports lie on the spine edge in the order of pins.tcl, with clk
at its middle, and the 51 command ports on the opposite edge, all on M5
between the macro columns.

Results
-------

Timing is at SS with the slow Liberty only, the functional SDC (5% derates,
10% on the score macro, 35 ps and 8 ps uncertainty), ideal clocks and wires
estimated from placement (scripts/report_placed.tcl). Hold before the clock
tree is shown for completeness and judges nothing.

==================================  =============  =============  =============
Figure                              Run 3 before   Run 3 placed   Run 4 placed
                                    setup repair
==================================  =============  =============  =============
worst setup slack                   -49.2 ps       +0.5 ps        -0.3 ps
worst functional setup slack                       +0.5 ps        +2.5 ps
total negative slack                -5.28 ns       0              -0.0003 ns
endpoints failing setup             368            0              1
worst hold slack, ideal clock                      +0.8 ps        -0.1 ps
global placement overflow                          0.0998         0.0986
design area (cells and macros)      8,306 um2      8,308 um2      8,273 um2
utilization, scan flops included                   49.9%          50.6%
standard cells                                     43,517         43,712
SLVT share                                         15.8%          15.0%
==================================  =============  =============  =============

Most of the 368 endpoints before run 3's repair were the scan enable pins,
which the flow times from scan_en at 60% of the period so that shift paths get
hold repair, and scan_out, whose lockup latches launch at mid-cycle. The
repair resized 37 cells (27 by Vt) and added one buffer. In run 4 the repair
started from -48.8 ps on 17 endpoints, all of them scan_out, and resized 18
cells. Its one failing endpoint is scan_out[0] at -0.3 ps, a test-only output
timed at the functional clock.

=========================================  ==========================================================
Check                                      Result
=========================================  ==========================================================
flow checks (flow/common/checks.tcl)       pass after global and after detailed placement
``make channel-check``                     pass, chains of 699 and 700 flops, hold buffer room
                                           beside the macros 9% to 18% full;
                                           also passes on global_placed.odb
floorplan_turned_macro.tcl case            fail: macro pins away from the queue, a row in its halo,
                                           ``port req_valid is on the south edge``
channel_m7.mk case                         fail: ``MAX_ROUTING_LAYER is M7, the floorplan wants M6``
SDC naming a missing port                  fail: ``port 'req_strobe' not found``
scan flop clock pin cut                    fail: ``There is 1 unclocked register/latch pin``
macro moved onto another                   fail: macros overlap, pins off the M4 tracks
macro VDD pin disconnected                 fail: ``... /VDD is not on a POWER net``
``signoff run ... --early``                SIGNOFF PARTIAL: lock, placement, exceptions,
                                           constrained and sdc pass in func and shift
=========================================  ==========================================================

The four flow-check faults are planted by tests/cases/flow_checks_fault.tcl
and run by ``make channel-check-cases`` with the two floorplan cases. The
first flow-check run left a disconnected macro supply pin passing, because
the check called global_connect and so repaired the fault. The call was
removed; new cells from repair are already connected.

Worst paths
-----------

The three tightest path families of run 3 after the repair all lie within
the partition's own pipeline stages:

==============================================  ===========================================  ========
From                                            To                                           Slack
==============================================  ===========================================  ========
u_input.input_data[27] (head request bank)      u_age.g_row[*].g_pair[*].first (age matrix)  +0.5 ps
u_picker.grant[*]                               u_queue.g_entry[*].eligible_q                +1.2 ps
u_input.input_data[27]                          u_queue.g_peer_row[*].g_peer[*].peer         +2.1 ps
==============================================  ===========================================  ========

The worst one, stage by stage (arrival in ps):

.. code-block:: text

     59  input_data[27]/QN        SDFHx1, head request bank bit
    105  BUFx3, fanout 2          then 31 ps of wire
    418  NAND2 OAI21 XNOR2 AND4 AND4   bank match against the queue entries
    492  BUFx3, fanout 14
    695  AOI211 AOI211 NOR2 AOI21 NOR3  bank tally against BANK_LIMIT, allocate
    790  BUFx6f, BUFx3, fanout 10 and 18
    880  NAND2 INVx3              allocate entry select
   1057  BUFx10, BUFx2, fanout 36 and 15, 43 ps of wire
   1117  AO21 into u_age.g_row[11].g_pair[14].first/D
   1141  required (1,176 less 35 ps uncertainty; setup 23.5 ps at the clock)

About 250 ps of it is fanout buffering of the allocation to the 32 age-matrix
rows. The same head-request bank feeds the same-address (peer) bits. In run 4
the worst functional path leaves the same register and ends at
u_queue.g_entry[11].slotted_q (+2.5 ps, 25 stages, arrival 1,102 ps against
1,104 ps): an INVx13 with fanout 31 at 242 ps, the bank match by 468 ps, an
OR4 and AO21 reduction to 697 ps, then buffers of fanout 10 and 28 and the
entry update logic. Before the RTL reached QUEUE_DEPTH 24, the worst path at
depth 32 (run 1) went from the same register to
u_queue.g_entry[*].eligible_q at -81.8 ps without repair. Registering the
bank-tally result, or computing the allocation one cycle ahead from the input
register, would give this stage the most margin.

Not checked
-----------

Clock tree, routing, parasitic extraction and the IR drop of the grid have
not been run on the partition. The hold figures above rest on ideal clocks.
The score macro has a typical view only, so its paths are estimates.
