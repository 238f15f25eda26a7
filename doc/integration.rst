Integration notes
=================

The cluster (actsched_cluster) is one hard block with eight channel partitions
inside. It takes requests and configuration packets on two fabric ports,
issues DDR5 commands on eight command ports, one per channel, and returns an
issue notice for every RD and WR. The processor places two clusters. Port
formats and timing rules are given in the interface chapter, and this chapter
adds what chip integration has to provide and can rely on.

Clocks
------

clk is the core clock at 850 MHz. scan_clk is the scan shift clock at
100 MHz, asynchronous to clk. A clock mux at the root of the block selects
scan_clk while test_mode is high and clk otherwise, and it drives the whole
tree, partitions included. The insertion from the clk port to any sink is
held under 595 ps so that the block balances with the data path and the PHY
blocks on the same clock, and the skew across the block is at most 100 ps.

The top's trunk runs along the spine from the clock mux to one tap buffer at each
partition column. A tap drives the clock pins of the column's two partitions
and the tree of the top's own registers nearest that column, so the registers
and partitions of a column share the trunk wire at every corner. The 595 ps
is shared out between the levels.

=================================  =====
Insertion                          Limit
=================================  =====
clk port to partition clock pin    310 ps
partition clock pin to any sink    350 ps
clk port to any sink               595 ps
=================================  =====

The top's share is 595 ps less the partition's measured insertion, 265.0 ps
at SS (channel run 9), and 20 ps of margin. A partition rebuilt with a longer
insertion lowers the top's limit by the difference. Every score macro clock
pin and clock gate counts as a sink.

The input and output budgets outside the block are these.

===========================  ==========  ===================================
Ports                        Direction   Budget outside the block
===========================  ==========  ===================================
fab0_*, fab1_*               in and out  530 ps
cmdN_valid, cmdN_data        out         590 ps
cmdN_paused                  out         590 ps
cmdN_pause                   in          590 ps
notice_valid, notice_tag     out         470 ps
scan_in, scan_out            in and out  50% of the clk period in func,
                                         30% of the scan_clk period in shift
scan_en                      in          30% of the scan_clk period in
                                         shift, held low in func
===========================  ==========  ===================================

Reset
-----

rst_n is active low and asynchronous at the port. It must be held low for at
least 16 cycles with clk running. It passes a two-stage synchronizer and
spine and partition registers. The fabric ports are not ready from the second
cycle after rst_n is first sampled low, the notice lanes are low from the
fourth and the command ports from the fifth, so no port takes a transfer
while the logic behind it is in reset. Words and requests that are inside the
block when the reset reaches them are lost, without a command or a notice.
There is one reset for the whole block. scan_clk drives the same registers
in shift mode and needs no reset of its own.

After release the fabric ports are ready first, each command port then
issues PREA to both sub-channels, and the partitions take requests once their
score memories are cleared, 133 cycles after the block first samples rst_n
high (the exact times are in the interface chapter, Reset). Requests accepted
meanwhile wait in the request buffers. A reset must follow every scan shift
before functional use, because shift leaves the score memories and the pause
state with arbitrary contents. Every cmdN_pause must be low during that
reset and during the reset at power-on.

Refresh and pause
-----------------

The block issues no REF and no other maintenance command. For each channel
the integrator's refresh logic raises cmdN_pause, waits for cmdN_paused,
issues its own commands to the DRAM, and lowers cmdN_pause once their timing
(tRFC included) has elapsed. When cmdN_paused is high every bank of the
channel is closed and tRP has elapsed. cmdN_paused rises 19 cycles after
cmdN_pause at the earliest, and later when a recent WR or ACT delays the
precharge (WR to PRE is 41 cycles). The refresh logic must allow for that
delay in its postponement budget. Each channel is paused on its own, and a
paused channel still accepts requests while its queue has room.

A reset does not end an acknowledged pause. While cmdN_pause stays high,
cmdN_paused stays high through the reset and after it, and nothing leaves
cmdN, so the refresh logic can finish its commands and tRFC. The channel's
reset PREA pair and the rest of its reset sequence wait until cmdN_pause
falls. A pause that is not yet acknowledged when the reset comes is dropped.
A pause raised during the reset sequence is served once the channel takes
requests again, with its own PREA pair after the reset's.

Commands and notices
--------------------

Each command port carries at most one command a cycle, without
back-pressure, and the command and pause ports have no registers between the
partition and the block's port. A notice for a RD or WR reaches lane n of
notice_valid and notice_tag 1, 2, 2 or 3 cycles after the command appears on
cmdN, for channels in columns 0 to 3 (channel n is in column n mod 4). A RD
or WR that leaves in the last cycles before a reset takes effect can have no
notice (interface chapter, Issue notice). The notice tags are 0 during reset.

The DFI adapter of each PHY must take a command in every cycle in which
cmdN_valid is high and pass it to the DRAM with the same latency for every
command, because the block counts the DDR5 timing at its own port. It must
pass on the PREA pair after reset and after each pause.

Configuration
-------------

The registers, their legal values and reset values (threshold 4095, decay
rate 1, window length 1024 cycles) are given in the interface chapter. A
packet with an illegal value or register code is dropped silently. There is
no read-back and no acknowledgement. A threshold or decay-rate packet applies
in every partition before any later word on the same fabric port, which is
held for the ring's round trip (about 20 cycles). The order in which packets
on different ports apply is free. A window length may be written at any time
and applies at once. A decay-rate change holds the partitions' epochs until
the score memories have been rewritten at the old rate, so frequent changes
delay decay.

Back-pressure
-------------

The fabric ports are in order. When throttled requests fill a bank or a
queue, that channel stops accepting, and each fabric port stalls as soon as
its head word is for that channel, until decay releases the throttled
requests. This is the intended back-pressure of the throttle. The cluster
bench's hammer run measures how long each port is held (see the
specification, Results).

Scan
----

The block has 16 scan chains on scan_in[15:0] and scan_out[15:0]. Chain k (0
to 7) runs through chain k of u_channel0 to u_channel3 and chain 8+k through
u_channel4 to u_channel7, with the top's own registers shared among them.
Every partition chain ends in a lockup latch. test_mode is static in each
mode (low in func, high in shift) and is not registered. scan_en is not
registered either and is timed in shift mode against scan_clk: it may change
up to 3 ns after a scan_clk edge at the port and reaches every scan enable
and clock-gate test enable, in the top and in the partitions, before the
next edge. In func it must be held low, and it is not timed there. Sign-off
covers the func and shift modes only. The chains exist in the netlist, where
the flow stitches them. In the RTL scan_out is 0.

Power
-----

Bumps lie on a 50 um grid over the whole die, alternating VDD and VSS in a
checkerboard. The bump map is signoff/cluster_bumps.csv (name, net, position
and pad size of each bump), written by ``make cluster-bumps``
(scripts/cluster_bumps.py) from the die of the floorplan, and it is the set
of supply sources that sign-off's IR item reads. On the die of 490.8 by
372.6 um it holds 80 bumps of 16 um, 40 on VDD and 40 on VSS, in 10 columns
(x = 20.376 to 470.376 um) and 8 rows (y = 11.3 to 361.3 um), the array
centred on the die; a bump's neighbours along a row or a column are on the
other net. The block takes its current from each bump's footprint on M9.

.. image:: ../runs/cluster_bumps.png
   :width: 480

The bumps over the placed floorplan of the release top (``make
cluster-bump-picture``): VDD red, VSS blue, the partitions in light blue, the
spine and front end with the top's registers (blue) and clock gates (orange). The top has vertical M7 straps
that land on the partitions' M6 supply straps through vias, and horizontal M8
and vertical M9 straps. Signals use M1 to M7, and M8 and M9 carry power only.

Peak power is that of the benches' peak runs (``+test=peak``). In the cluster
run both fabric ports accept a random row miss, one write in three, in every
cycle of a 2,000-cycle window, and the run fails if either port stalls. A
channel takes one request a cycle, so this holds only because the run sends
the two ports' words of each cycle to different channels and offers no bank
or queue more than it holds. The partition run offers one channel's share of
that stream. Sign-off's power item reads the window at TT in func, with each
score macro at 2 mW in place of the placeholder energies of its Liberty view.
The partition's abstract carries no power, so the block's peak is the top's
own cells from the cluster run plus eight times the partition's peak.

=============================  ========
Peak power                     mW
=============================  ========
partition, cells               10.09
partition, score macros        17.03
partition, total               27.12
cluster, eight partitions      216.98
cluster, the top's own cells   6.09
cluster, total                 223.06
=============================  ========

The partition figures are sign-off's power item on channel run 10 with the
peak run (the macros at 2 mW each plus 1.03 mW of their views' leakage), the
cluster figures the same item on the tenth top.

The static IR limit of 3% per rail at 1.25 times peak power is shared between
the levels, because their drops add.

=========  =================
Level      Drop at 1.25 peak
=========  =================
partition  0.5%
top        2.5%
sum        3.0%
=========  =================

The whole limit is used inside the block, measured from the bumps, so the
package and anything above the bumps are outside it. The project's IR check
(``make check-ir``) takes sign-off's power of every instance at peak, with the
macros at 2 mW, and scales it by 1.25. Each partition is fed through the top's
vias onto its supply pins, and the top draws each partition's current at
those vias in the shares that the partition's own analysis found. The IR
check on the release layouts reads 0.429% and 0.420% in the partition,
0.858% and 0.711% at the top, and sums of 1.287% on VDD and 1.131% on VSS
(runs/release_1_0.rst; the tenth top read 0.859% and 1.288% on VDD).

Pin order
---------

doc/pins/channel_pins.csv and doc/pins/cluster_pins.csv give the pin order
of both levels, one row per pin.

==========  ==================================================================
Column      Content
==========  ==================================================================
block       level (actsched_channel, actsched_cluster) or partition instance
port        port name, one bit a row
edge        north, south, east or west
order       position along the edge, west to east on the north and south
            edges, south to north on the east and west edges
layer       pin layer
x_um, y_um  pin centre in the level's coordinates
pitch_um    distance from the previous pin on the same edge
==========  ==================================================================

The cluster file lists the top's 777 ports and the 162 pins of each of the
eight partitions as placed, and its comment lines give each partition's
orientation and origin. ``make pin-order`` writes both files from the final
databases (scripts/pin_order.tcl). ``make check-pin-order`` reads each
database against its file and fails on a pin that has moved or changed edge,
order, layer or pitch, and on a pin that is in only one of them.

Hand-off views
--------------

==========  ===================================  ===============================
View        Levels                               Corners or modes
==========  ===================================  ===============================
GDS         cluster, channel                     none
LEF         cluster, channel (abstract)          none
Liberty     cluster                              SS, FF and TT, func and shift,
                                                 one file each
Liberty     channel                              SS, FF and TT, one file each
netlist     cluster, channel (Verilog)           none
SPEF        cluster, channel                     one file for SS, FF and TT
SDC         cluster, channel                     func and shift
==========  ===================================  ===============================

``make views`` builds the views from the final databases and collects them
under build/views/channel and build/views/cluster: the GDS, the Verilog
netlist, the flow's extracted SPEF (one file: the kit has one set of RC rules
for every corner), the flow's final functional SDC, the abstract LEF and the
Liberty views below. Each Liberty view is written in a session of its own,
with only its corner loaded, from a mode's SDC without set_driving_cell
(scripts/channel_views.tcl for the partition, scripts/cluster_views.tcl for
the cluster, which times the partitions by their own view of the same
corner). The mode SDC files are constraints/cluster_func.sdc,
cluster_shift.sdc, channel_func.sdc and channel_shift.sdc. The partition's
GDS has no shapes for the score macro, whose kit view has no GDS.

=================================  ==================  ==============================
Liberty views                      Written from        Mode modelled
=================================  ==================  ==============================
actsched_channel_SS, _TT, _FF      channel_func.sdc    both, on clk, with scan_en and
                                                       test_mode free
actsched_cluster_SS, _TT, _FF      cluster_func.sdc    func, scan_en and test_mode
                                                       held at 0
actsched_cluster_shift_SS, _TT,    cluster_shift.sdc   shift, timed against scan_clk
_FF                                                    with test_mode at 1
=================================  ==================  ==============================

The partition has one clock pin, which carries scan_clk in shift mode, so
its views serve both modes. They carry the arcs of scan_en and scan_in by
which the top times its shift mode, and the top's functional timing holds
scan_en and test_mode at 0. The cluster's functional views carry no arc on
scan_clk, scan_en or test_mode, and chip timing of the shift mode uses the
shift views, which time scan_in, scan_out and scan_en against scan_clk.

The timing model that OpenROAD writes carries no limits at the pins, so each
Liberty view is given them afterwards (scripts/view_limits.tcl). Every signal
pin takes the tightest max_transition of the cells on its net inside the
level, 320 ps on the partition, and every output the max_capacitance that its
driver has left after the level's own wire and loads. The reserved command
bits (cmd_data[11:0] of the partition) are driven by tie cells, so they
carry the tie cell's slew limit and no capacitance limit. The level above is
judged against these limits at sign-off.

Estimates
---------

The score macro fakeregfile_128x64 has a typical view only. A view for each
corner is scaled from it at run time (``make macro-views``) by the ratios that
the kit's DFFHQNx1 shows between that corner and typical, and every level
still derates the macro by 10%. Its power is taken as 2 mW at full rate, and
the scaled views carry no switching energy, only the kit's leakage. Every timing, power and IR figure that rests
on the macro, and so every figure of the partition's Liberty views, is an
estimate.
