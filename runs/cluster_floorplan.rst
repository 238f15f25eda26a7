Cluster floorplan, grid and placement
=====================================

The top (actsched_cluster) was synthesized, floorplanned, given its power
grid and placed with ``make cluster-place`` on 4 cores. The channel flow had
no database with a clock tree yet, so every run here uses a preliminary
partition abstract: scripts/channel_abstract.py writes its Liberty views from
the RTL ports of actsched_channel, and takes the outline and pins from the
channel flow's placed database once that exists. Every timing and drop figure
on this page rests on that abstract and is an estimate.

Partition abstract
------------------

=======================  ==========================  ==========================
Item                     First runs (planned)        Last run (channel placed)
=======================  ==========================  ==========================
outline                  91.152 x 136.080 um         114.480 x 171.720 um
pins                     M5, 111 on the spine edge,  M5, from the channel
                         51 on the command edge      flow's pins.tcl
supply pins              M6 straps, 5.4 um pitch     M6 straps, 5.4 um pitch
=======================  ==========================  ==========================

The Liberty views are the same in both: 300 ps of clock insertion at SS,
scaled by the kit's buffer delay at TT and FF, a flop behind every input and
in front of every output with one buffer to the pin. At SS an input needs
-210 ps of setup and 279 ps of hold against the clk pin, and an output comes
400 ps after it at 2.88 fF.

Floorplan
---------

flow/cluster/die.tcl sizes the die from the partition master and the top's
own cell area. The top's 2,085 um2 of cells fit the spine and a west column
of the minimum width at 45% utilization, so the partitions alone set the
size. With the channel's measured outline the die grew from the planned 420
by 320 um to 517 by 392 um.

==========================  ====================  ====================
Dimension                   First runs            Last run
==========================  ====================  ====================
die                         423.360 x 320.760 um  516.672 x 392.040 um
core margin                 1.08 um               1.08 um
front end (west column)     19.872 um             19.872 um
spine                       30.24 um              30.24 um
channel between partitions  10.8 um               10.8 um
gap to the command edges    8.1 um                8.1 um
==========================  ====================  ====================

The north row (u_channel0 to u_channel3) is placed MX, the south row R0, both
with place_macro. The 408 command ports stand on the die edge straight across
from their partition pins, and the 369 west ports run north to south in this
order: notice lanes 0 to 3, scan chains 0 to 7, fabric port 0, the clock,
reset and test pins on the spine's centre line, fabric port 1, scan chains 8
to 15, notice lanes 4 to 7.

Bumps and grid
--------------

The bump map (signoff/cluster_bumps.csv) is centred on the die at a 50 um
pitch with its outer bumps at least 10 um inside the edge, VDD and VSS in a
checkerboard, each with a 16 um pad. On the last die that is 10 by 8 bumps,
40 of each net. signoff/cluster_sources.toml places a feed point every 3.2 um
along each M9 strap of the bump's net under its pad (500 on each net).

=====  =====================  =========  ==================================
Layer  Width                  Pitch      Use
=====  =====================  =========  ==================================
M1 M2  0.018 um               0.54 um    rails
M5     0.12 um                5.4 um     spine, front end and channels
M6     0.288 um               10.8 um    spine, front end and channels
M7     0.544 um, tight pairs  10.44 um   whole die, one pair on each
                                         partition's centre line
M8     1.6 um                 6.4 um     whole die
M9     1.6 um                 6.4 um     whole die, pins
=====  =====================  =========  ==================================

M8 and M9 were sized on the planned die with scripts/cluster_ir_estimate.py,
which solves the two layers as one sheet per net at 35 mW per partition and
15 mW for the top at 0.70 V (TT), with the partitions at the plan's
2.8 W/mm2. A pitch of 6.4 um gave 0.71% at peak. Pitches of 12.8 and 25.6 um
gave 1.29% and 2.26%, and the last fails the check (exit 1).

The drop was then solved on the placed grid by scripts/cluster_ir_grid.tcl
(OpenROAD's analyze_power_grid, the kit's sheet resistances, M8 and M9 as M7,
the committed feed points). On the planned die two faults of the grid showed
there.

=================================================  ===========  =============
Run (planned die)                                  VDD at peak  VSS at peak
=================================================  ===========  =============
partition halo 1.08 um all round, M7 at 10.8 um    7.78%        8.35%
halo 0.27 um along y                               1.91%        1.73%
M7 pair on each partition's centre line            1.28%        1.44%
=================================================  ===========  =============

With a halo of 1.08 um the spine's M5 straps stopped short of the first row
beside each partition, so that row's rails hung off their far ends (54 mV at
u_notice, y = 146.07 um). The halo along y is now 0.27 um.

The solver draws a partition's current from the middle of each of its M6 pins.
With M7 every 10.8 um, up to 1.4 mA ran 4.2 um along a 0.288 um M6 pin
(``M6 372.168 -> 376.380``, 1.417e-03 A in the current file), which made
u_channel7 the worst point. A tight M7 pair now straddles every partition's
centre line, and the M7 pitch is the partition step divided by a whole number.

=====================  ===========  ===========  ===========
Drop, last run         1.00 x peak  1.25 x peak  Limit
=====================  ===========  ===========  ===========
VDD (u_channel5)       1.09%        1.37%        2.0 / 2.5%
VSS (u_channel7)       1.06%        1.33%        2.0 / 2.5%
=====================  ===========  ===========  ===========

The last die spreads the same 35 mW over a larger partition (1.8 W/mm2), so
the margin is wider than on the planned die. Sign-off's drop analysis uses the
workload's power per instance, not this even spread, so these figures cannot
replace it. The check was seen to fail with CLUSTER_IR_LIMIT=1.7 on the
planned die (FLW-0971 at 1.78% on VSS).

Placement
---------

=============================  =========================================
Figure                         Last run
=============================  =========================================
top cells after synthesis      14,013 (4,397 flops, 100 clock gates)
top cells after placement      14,630 (14,828 taps not counted)
top cell area after synthesis  2,085 um2
SLVT cells after synthesis     780 (6%)
WNS / TNS (ideal clocks, SS)   -225 ps / -3,503 ps, 16 endpoints
worst register to register     +262 ps
worst hold (ideal clocks)      -264 ps, 478 endpoints
slew and capacitance           0 violations
=============================  =========================================

All 16 setup misses are scan_out ports in functional mode. The partitions'
chain outputs go straight to the west edge, so u_channel3's scan_out[6]
arrives at 778 ps (430 ps in the abstract, 348 ps of spine wire and buffers)
against 553 ps. The hold misses are all at partition inputs, where the
abstract asks for 279 ps of hold against its clk pin. Both follow from ideal
clocks against a block with 300 ps of internal insertion. Once the top's
registers are clocked as late as the partitions' sinks, as the clock plan
has it, the port budgets count from that later arrival, which leaves about
75 ps on the scan_out path. They stay open until the tree is built.

test_mode first showed a slew of 571 ps (limit 320 ps) at the clock mux,
because repair_design passes over a net under case analysis.
flow/cluster/test_mode.tcl lifts the case analysis for the resize step only,
and 9 buffers in 5 nets cleared it. On the last die one request buffer net
still ended 5.6 ps over after legalization, and SLEW_MARGIN = 10 cleared it.

``signoff run signoff/cluster.toml --early
build/cluster/orfs/results/asap7/cluster/base/3_place.odb --out
build/cluster/early`` gave SIGNOFF PARTIAL: lock, placement, sdc,
constrained and exceptions passed in both modes (11,222 timed endpoints, 8
exceptions). Before the cmd*_pause entry was added to signoff/cluster.toml,
sdc failed on those inputs (no [[timing.port]] gives input_ns).

Global placement took 10 of the 16 minutes from synthesis to placement.

Not checked
-----------

The top has no scan replacement or stitching yet, so its flops are not in the
chains and shift mode was judged only for its constraints. Clock tree,
routing and sign-off's timing, drop and layout checks were not run. The
timing figures move once views written from the channel's clock tree replace
the estimated Liberty.

.. image:: cluster_placed.png
