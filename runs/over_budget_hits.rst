Urgent over-budget row hits and the top's register offset
=========================================================

An over-budget row hit was not urgent, so it never led its sub-channel's
direction and lost every pick to younger urgent requests, while a younger
urgent request of its bank, whose PRE waits for older hits, waited behind it
(design review R41). In this round a row hit is urgent whatever its budget,
and only a miss loses its urgency while it is blocked
(rtl/channel/reorder_queue.sv, commit 3b23886). The partition was laid out
again from synthesis (channel run 15), and the top on its views with its
registers clocked earlier (the sixteenth top).

Waits
-----

The partition bench gains test=over_budget_hit. Bank 29 activates four rows of
row group 16, the threshold goes to 2, and at the next epoch step the row
group stays over budget with row 0x4003 open. WR hits to banks 0 to 3 are
offered in every cycle, then a RD hit A to bank 29's open row and a WR R to
another row of bank 29, in a row group that is never over budget.

==============================  ======================  ======================
Wait from allocation            Commit 9f47794          Commit 3b23886
==============================  ======================  ======================
A (RD, over budget)             912 cycles              77 cycles
R (WR, never over budget)       947 cycles, over the    112 cycles
                                bound of 512
==============================  ======================  ======================

On the old RTL the stream's urgent WRs lead sub-channel 0, so A is held, and
between them the stream keeps A's WR-to-RD turnaround from ending. A's RD and
R's WR follow the next epoch step, which brings row group 16 under budget.
The sign-off bench of channel run 15 reads the same 77 and 112 cycles. The
partition bench's other wait figures change only in the configuration runs
(config_storm 218 cycles, 216 before; config 185, 199 before). make
check-wait-depths and check-wait-random give 197 and 277 cycles as before.

The command model (make model) follows the new rule. Its longest wait for
the oldest request that was never over budget falls from 19 to 17 cycles, so
WAIT_LIMIT is now 17, a limit of 16 fails, and the old rule put back as
fault 7 stops on the bound.

Layouts
-------

``make signoff SIGNOFF_FLAGS=--record`` at commit 243ba3c built both levels
from synthesis, ran sign-off at both levels with ``--record`` and the
project's own checks (2 h 12 min, 03:23 to 05:35 UTC on 2026-12-30, with the partition kept up
to its route ECO; every step passed). The partition's stages up to the route ECO
had run at commit 687466f, whose layout inputs are the same, and were kept;
the final stage ran again at 243ba3c, which empties the final stage's hold
swap list (below).

Channel run 15 (about two hours to the route ECO). The flow's own figures:
the repair at global route ended at -51.3 ps before the clock balance, on
SE pins that the flow times against clk from the 60% input budget (sign-off
times scan_en in shift mode only); the clock balance took 258 delay buffers
to its target of 278.4 ps, the repair after it ended at +0.17 ps, and the
stage's closing figure, after its hold repair, reads -53.9 ps with hold
+20.0 ps (that path was not read). Detailed
routing ended with no violation; the route ECO moved 32 cells and routed 71
nets again (0 markers before and after), and the final Vt swaps left setup +5.8 ps at SS in the flow.
``signoff run --record signoff/channel.toml``: SIGNOFF PASS, 28 passed, setup +5.8 ps at SS, hold +12.1 ps at FF, IR 0.211% VDD and 0.230% VSS, power 27.71 mW, 53,955 placed cells.

The sixteenth top, on run 15's views: ``make cluster-final`` took 62 minutes from
synthesis. The flow read setup +13.7 ps and hold +38.9 ps at global route
(against its 40 ps hold margin), and the final stage's flat Vt ECO swapped
8 top cells for setup and 1 for slew (9 in all) and left setup +5.8 ps
on the flat cluster at slow.
``signoff run --record signoff/cluster.toml``: SIGNOFF PASS, 29 passed, levels included, setup +45.5 ps at SS, hold +10.6 ps at FF in both modes, IR 0.945% VDD and 0.861% VSS, power 228.11 mW, 29,899 placed cells.

The final stage's hold swap
---------------------------

The final stage gave u_queue.g_entry[7].payload_bank[5] its LVT flavour for
hold (CHANNEL_ECO_HOLD_SLOWER), a swap read from channel run 14's sign-off,
where the register's scan hop to g_entry[21].hit_q missed hold by 0.2 ps at
FF. A first build of run 15 with the swap (commit 687466f, stopped after
the partition's sign-off had written its parasitics) was read in sta with
the FF libraries, the final netlist, sign-off's FF parasitics and each
mode's partition SDC, before and after putting the register back to SLVT
(replace_cell). In run 15 the register's chain goes to
g_entry[15].tail_q through a hold buffer: the hop reads +45.8 ps with the
swap and +37.3 ps without, and the worst hold of the partition stays +12.1
ps (sign-off's figure for that build) in both modes. The list is therefore
empty from commit 243ba3c on, and the swap mechanism in
flow/channel/eco_vt.tcl stays for a layout whose sign-off needs it.

Clock
-----

The partition's own clock check at SS reads its sinks from 205.2 to 262.1
ps, 5 ps earlier than run 14's (210.0 to 267.9). On the fifteenth top, read
flat at slow, the top's own sinks ran from 459.2 to 543.9 ps and the
partitions' from 430.2 to 519.0 ps; at fast the top's came 2.8 ps ahead of
the partitions'. The top's registers now go 186 ps after the partition pins
(CLUSTER_REGISTER_OFFSET, 215 before), which puts the slow and fast corners
about 90 ps apart each.

The partitions' own split comes from the top's trunk. On the fifteenth top
at SS the clock pins of u_channel0, 1, 4 and 5 arrive at 301.6 to 303.7 ps
and those of u_channel2, 3, 6 and 7 at 273.4 to 274.1 ps, although the tree
stage's estimate had the four columns within 2.4 ps. Both halves of the trunk
run 118.8 um on M6 from the midpoint buffer, but the west half takes 36.1 ps
(116.2 ps of slew at clock_trunk_west) and the east half 19.6 ps (76.0 ps).
The west half runs beside the front end's signal routing, so the cause is
most likely coupling, which the tree stage and global routing do not see.
It was not changed in this round.
On a first build of the sixteenth top from the same inputs (2026-12-29),
the west columns' pins arrived at 284.5 to 285.9 ps and the east columns' at
271.0 to 275.3 ps (the west half 29.3 ps, the east half 24.9 ps), so the
split varies from one routing of the top to the next. In this build the
per-column split was not read again; the top's own clock check gives the
latest pin, u_channel4's, at 285.9 ps at SS, as in that first build, whose
sign-off figures this build repeats.

=====================================  ===================  ===================
Figure                                 Before (run 14,      This round (run 15,
                                       fifteenth top)       sixteenth top)
=====================================  ===================  ===================
partition sign-off                     PASS, 28 passed      PASS, 28 passed
partition setup / hold (sign-off)      +5.7 / +5.4 ps       +5.8 / +12.1 ps
partition skew, own check, SS/TT/FF    58.0 / 48.7 / 44.5   56.9 / 45.6 / 39.9
partition insertion, SS                267.9 ps             262.1 ps
partition IR, VDD / VSS                0.239 / 0.215%       0.211 / 0.230%
partition power                        27.81 mW             27.71 mW
partition placed cells                 52,603               53,955
top sign-off                           PASS, 29 passed      PASS, 29 passed
top setup / hold (sign-off)            +65.0 / +2.3 ps      +45.5 / +10.6 ps
root to partition pin, SS              303.7 ps             285.9 ps
top's own skew, SS / TT / FF           84.2 / 73.2 / 67.7   79.3 / 60.4 / 50.7
flat skew, slow / typical / fast       113.6 / 83.7 / 73.7  78.9 / 69.2 / 70.2
flat insertion, slow                   543.9 ps             503.8 ps
flat timing, func setup / hold         +5.7 / +1.7 ps       +5.8 / +15.6 ps
flat timing, shift hold, fast          +1.7 ps              +11.0 ps
top IR, VDD                            0.948%               0.945%
top power                              229.38 mW            228.11 mW
top placed cells                       30,337               29,899
=====================================  ===================  ===================

The top's worst setup path at SS in sign-off runs between two of its own
registers, from gen_port[0]'s ingress register to a steering register of
channel 6 (+45.5 ps).

Own checks
----------

make signoff ran every own check on these layouts, and all passed: reset
simulation of both levels on RTL and netlists, SLVT share (17.94% of 53,955
partition cells, 17.01% of the cluster's 461,539), scan shift (8 chains and
5,573 flops; 16 chains and 48,981 flops), flat timing (func setup +5.8 ps at
slow, hold +15.6 ps at fast; shift hold +32.9 ps at slow and +11.0 ps at
fast), the clock checks in the table above, pin order of both levels, and
IR at 1.25 times peak (sum 1.254% VDD, 1.174% VSS, limit 3.0%).

Not done
--------

- No ``signoff run --release`` against the new record.
- The top's trunk was not changed; its routed west half stays slower than its
  east half.
- The wait bound is still not derived within 512 cycles; the count charges
  each older command a whole stretch of 42 cycles.
