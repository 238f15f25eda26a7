Project checks
==============

These runs exercise the project's own checks (scripts/checks.mk) on the
databases and netlists that existed when the checks were written, and on a bad
input for each check. The latest real input is the channel after global
placement and scan stitching (3_3_place_gp.odb). No database after clock tree
synthesis existed yet, so the clock insertion figures below come from
unbuffered clock nets and judge nothing about the design.

Four-state reset simulation
---------------------------

scripts/reset_xcheck.py simulates a level in Icarus Verilog 13 with every
register and the score memories at X, rst_n low for 16 cycles and every other
input idle, and then checks every control output in each of 200 cycles
(partition) or 240 cycles (cluster) after reset. The kit's Verilog cell models
serve the clock gate and clock mux cells, so no behavioural cell model was
written.

Icarus cannot read the RTL as written, so the script converts it with yosys
(read_slang, proc, opt_clean) and simulates the converted Verilog with the
macro model as written. A mux from the conversion gives X where the RTL's if
would take its else branch, so the converted run is more pessimistic than the
RTL. The constructs that Icarus refuses are:

===================================  ====================================================
Place                                Construct
===================================  ====================================================
rtl/cluster/actsched_cluster.sv:52   unpacked array localparam (SPINE_STAGES)
rtl/channel/pause_control.sv:74      enum state assigned from a ternary without a cast
rtl/channel/picker.sv:36, 63         bit select of a packed 2-D array element by loop index
rtl/channel/reorder_queue.sv:227     bit select of a packed 2-D array element by loop index
rtl/channel/reorder_queue.sv:298     packed 2-D arrays indexed by two loop indices
rtl/channel/reorder_queue.sv:299     packed 2-D arrays indexed by two loop indices
===================================  ====================================================

========================================================  ===========================================================
Run                                                       Result
========================================================  ===========================================================
``reset_xcheck.py channel`` (RTL)                         pass, req_ready first high in cycle 130, 40 s
``reset_xcheck.py cluster`` (RTL)                         pass, fab0_ready and fab1_ready high in cycle 4, about 4 min
``reset_xcheck.py channel build/channel/synth.v``         pass, req_ready first high in cycle 130, 40 s
``reset_xcheck.py cluster`` top and channel synthesis     pass, fab0_ready and fab1_ready high in cycle 4, 3 min
``reset_xcheck.py channel --patch`` lost reset            fail, ``cmd_paused is x in cycle 1 after reset``
========================================================  ===========================================================

The bad input is tests/cases/reset_xcheck_lost_reset.patch, applied to a copy
of the RTL under build/checks. It removes the reset of cmd_paused in
pause_control.sv, and the check fails in all 200 cycles. Both PREA commands of
the reset sequence fall inside the window, so cmd_data is checked with
cmd_valid high in two cycles at each level. scan_out is not checked, since in
a stitched netlist it is chain data without a valid.

The Icarus 12 at /usr/bin leaves the delayed timing-check nets of the kit's
models undriven, so every flop reads X there. Both simulation scripts refuse
an Icarus older than 13.

SLVT share and utilization
--------------------------

scripts/vt_share.tcl counts standard cells whose master ends in _SL, leaving
out tap, fill and decap cells, and gives utilization as cell and macro area
over core area. At the top each placed copy of the partition adds the
partition's own cells.

==================================================================  ==================================================
Run                                                                 Result
==================================================================  ==================================================
channel floorplan database                                          pass, 10,535 of 52,088 cells SLVT (20.2%), 49.6%
channel after global placement (3_3_place_gp.odb)                   pass, 6,786 of 54,714 cells SLVT (12.4%), 51.0%
cluster placement (3_place.odb) with the channel floorplan          pass, 19.6% of 431,250 cells, top alone 2.7%
cluster placement with every third cell made SLVT (bad input)       fail, ``SLVT share 35.16% is over 28.0%``
channel floorplan with every third cell made SLVT (bad input)       fail, ``SLVT share 46.82% is over 28.0%``
text file in place of a database                                    fail, ``is not an OpenDB Database``
==================================================================  ==================================================

The bad database is written under build/checks by
tests/cases/vt_share_slvt_heavy.tcl, which make check-cases runs on the
channel floorplan. The partition's synthesized netlist has 52,088 cells,
twice the plan's 26,000.

Clock insertion and skew
------------------------

scripts/clock_insertion.tcl reads a database (or, for the flat cluster, both
levels' netlists and SPEF) with one corner's Liberty in one session, and takes
the late rising arrival at every flop, latch, clock gate and macro clock pin,
less the arrival at the clock port. Insertion and skew are judged over all of
them, and at the top the arrival at each partition clock pin is judged
separately. Without a SPEF the wires are estimated from placement.

========================================================  =========================================================
Run                                                       Result
========================================================  =========================================================
cluster 3_place.odb, slow corner, no tree                 fail, insertion 1,487 ps, skew 354 ps, partition pins 1,133 ps
channel 3_3_place_gp.odb, slow corner, no tree            fail, insertion 6,916 ps, skew 1,207 ps
channel 3_3_place_gp.odb, typical corner, no tree         fail, insertion 4,460 ps, skew 561 ps
a corner with no Liberty                                  fail, ``no Liberty matches``
========================================================  =========================================================

The channel run found all 6,825 flops, 8 lockup latches, 125 clock gates and
the 16 macro clock pins as sinks. The fast corner and the flat cluster run
have not been tried.

Scan shift
----------

scripts/scan_shift.py traces each chain from scan_in[k] through buffers and
inverters to SI pins, lockup latches and scan_out[k], counts the inversions,
and then shifts a random pattern through every chain at once in Icarus with
test_mode and scan_en high. Each chain must return its input after exactly
the traced number of cycles, with the traced polarity.

======================================================  ==========================================================
Run                                                     Result
======================================================  ==========================================================
tests/cases/scan_chain_small.v                          pass, chains of 3 and 2 flops, both inverted
tests/cases/scan_chain_broken.v (SI tied low)           fail, ``chain 0 is broken after \stage_reg[1]``
tests/cases/scan_chain_stuck_enable.v (SE tied low)     fail, chain 1 has 32 of 66 bits wrong
channel synthesized netlist, not stitched               fail, ``chain 0 is broken after scan_in[0]``
channel floorplan stitched by a copy of the flow hook   pass, 8 chains of 853 and 854 flops, 2 min 53 s
channel 3_3_place_gp.odb, stitched by the flow          pass, 8 chains of 853 and 854 flops, about 3 min
======================================================  ==========================================================

The rehearsal sourced flow/channel/scan_stitch.tcl on a run-time copy of the
channel floorplan database before the flow had placed it. The flow's own
stitched database then gave the same result. Its netlist is written from the
database by openroad (write_verilog) under build/checks. Chains 0 to 6 hold
an odd number of SDFHx1 and come out inverted, chain 7 holds 854 and comes out
true. The cluster's chains have not been tried, since its flow does not
stitch them yet.

Own checks on the final databases
---------------------------------

Run on the final databases of channel run 6 and of the routed top
(runs/cluster_route.rst), with sign-off's extracted parasitics for each
corner (copied from its parasitics folders), at commit 1ad42a8:

==========================  ======================================================
Check                       Result
==========================  ======================================================
check-vt-share              PASS: SLVT 13.2% of 461,183 cells (13.7% of the
                            partition's 54,663, 4.5% of the top's 23,879);
                            partition utilization 56.0% (6,904.7 um2 of cells
                            and 2,247.2 um2 of macros in 16,348.3 um2)
check-reset-xcheck-netlist  PASS at both levels on the final netlists
check-clock-insertion       FAIL: partition insertion 382.6 ps at SS at a score
                            macro's clock pin (limit 350), skew 243.5 / 212.5 /
                            195.9 ps at SS / TT / FF (limit 80); top registers
                            up to 556.1 ps (limit 595), top skew 121.4 ps at SS
                            (limit 100, 94.9 at FF), root to partition pins
                            246.7 to 270.8 ps at SS (limit 245)
check-ir                    FAIL: partition 1.194% VDD and 1.168% VSS at 1.25
                            times peak (limit 0.5%); top 1.665% and 1.507%
                            (limit 2.5%); sums 2.859% and 2.675% (limit 3%)
check-flat-timing, func     FAIL at slow: setup -39.2 ps (the partition's
                            picker-to-queue path in every copy, TNS -3.74 ns),
                            hold -13.9 ps (u_channel3 notice_tag into the spine's
                            notice pipeline, TNS -72 ps)
check-scan-shift            partition PASS (8 chains, 5,597 flops, 764 cycles);
                            the top's simulation timed out at the 1,800 s default
                            and was started again with 5,400 s
==========================  ======================================================

The flat hold miss shows the cause of the top's hold misses: the partition's
output flops are clocked at 392 ps and the top's capture flops at 540 ps,
since the top's register tree was delayed by the mean insertion of the
partition's tree stage (240 ps, CLUSTER_REGISTER_OFFSET) while the
partition's port flops are clocked early. A missing SPEF now stops the clock
check (make check-clock-insertion-slow CHECK_CHANNEL_SPEF=build/nonexistent
failed with "cannot read build/nonexistent/SS.spef").

Own checks on the second top
----------------------------

On channel run 6 with the setup ECO (build/channel_run6eco: final database,
netlist, views, and sign-off's extracted parasitics of that run) and the
second routed top (build/cluster_r2), overriding CHECK_CHANNEL_ODB,
CHECK_CHANNEL_NETLIST, CHECK_CHANNEL_ABSTRACT and the SPEF folders on make's
command line:

==========================  ======================================================
Check                       Result
==========================  ======================================================
check-vt-share              PASS: SLVT 13.92% of 461,583 cells (7,893 of the
                            partition's 54,663, 1,086 of the top's 24,279); top
                            utilization 79.2% with the partitions
check-reset-xcheck-netlist  PASS at both levels on the final netlists (200 and
                            240 cycles)
check-clock-insertion       partition as on run 6 (FAIL: 382.6 ps at SS at a
                            macro's read clock, skew 243.5 ps). The recipe stops
                            at the partition's failure, so the top's part was run
                            by hand with the same script and limits: FAIL at SS,
                            skew 121.5 ps (limit 100), root to partition clock
                            pins 245.1 to 248.1 ps (limit 245), top registers up
                            to 468.7 ps (limit 595); PASS at FF (skew 91.9 ps)
                            and TT (95.4 ps)
check-ir                    FAIL: partition 1.194% VDD and 1.169% VSS at 1.25
                            times peak (limit 0.5%, run 6's grid); top 1.669% and
                            1.513% (limit 2.5%); sums 2.863% and 2.682% (limit 3%)
check-scan-shift            PASS at both levels: partition 8 chains, 5,597 flops,
                            764 cycles; top 16 chains, 49,173 of 49,173 scan
                            flops, 3,139 cycles, every chain returns its input
                            after its traced length (3,070 to 3,075 cycles,
                            inverted). The top's commands were those of the
                            recipe, run by hand on these two databases with a
                            7,200 s time-out, and its Icarus run took 48 minutes
                            beside both detailed routes (an earlier try was
                            stopped at cycle 2,672 when that session's runs
                            ended)
check-flat-timing, func     PASS at slow (setup +5.5 ps, hold +18.1 ps, 755 s)
                            and at fast (setup +203.7 ps, hold +4.0 ps, 807 s).
                            The first try at fast failed, as it should, on the
                            ECO's first netlist, which still held fill, decap and
                            tap cells (488,840 link warnings); eco_vt.tcl now
                            leaves them out, and the netlist was written again
check-flat-timing, shift    not run on these databases
==========================  ======================================================

Own checks on the third top
---------------------------

The checks ran on channel run 7 with its ECO (build/channel) and the third
routed top (build/cluster, a link to build/cluster_r3), with the SPEF
folders of their sign-off runs (CHECK_CHANNEL_SPEF=build/signoff/channel_run7/parasitics,
CHECK_CLUSTER_SPEF=build/signoff/cluster_r3/parasitics on make's command
line):

==========================  ======================================================
Check                       Result
==========================  ======================================================
check-vt-share              PASS: SLVT 14.03% of 456,095 cells (7,860 of the
                            partition's 53,926, 1,094 of the top's 24,687);
                            partition utilization 55.7%
check-reset-xcheck-netlist  PASS at both levels on the final netlists
check-clock-insertion       FAIL: partition insertion 348.6 ps at SS (limit 350,
                            pass), 278.4 at TT, 245.1 at FF; skew 170.8 / 143.1 /
                            130.7 ps at SS / TT / FF (limit 80), from
                            u_input.u_hold_gate's clock pin. The top's part, run
                            by hand with the recipe's script and limits: skew
                            131.7 / 115.2 / 109.3 ps (limit 100), root to
                            partition clock pins 263.6 to 291.9 ps at SS (limit
                            245), top registers up to 490.8 ps (limit 595)
check-ir                    FAIL: partition 1.002% VDD and 1.118% VSS at 1.25
                            times peak (limit 0.5%); top 1.669% and 1.513%
                            (limit 2.5%); sums 2.671% and 2.631% (limit 3%)
check-scan-shift            partition PASS (8 chains, 5,597 flops, 764 cycles);
                            top PASS (16 chains, 49,173 flops, 3,139 cycles; 84
                            minutes of Icarus beside the drc deck)
check-flat-timing, func     FAIL at slow: setup -27.5 ps, TNS -98.5 ps over 7
                            endpoints, hold +18.6 ps (699 s); FAIL at fast: setup
                            +223.6 ps, hold -1.6 ps at scan_out[0] (678 s)
check-flat-timing, shift    PASS at slow (setup +1,127.5 ps, hold +43.2 ps,
                            593 s) and at fast (setup +1,151.1 ps, hold +1.9
                            ps, 601 s)
==========================  ======================================================

Six of the seven setup misses at slow are SI pins of the first flop of a
partition's chain (u_tracker.g_bank[27].row_q[6] of u_channel6 at -27.5 ps,
u_input.input_data[15] of u_channel2 at -26.8 ps), launched by the previous
partition's lockup latch on the falling clock edge. From the latch, run 7's
scan_out buffer takes 105 ps to drive the top wire and the receiving
partition's five hold buffers on scan_in take about 200 ps, against half a
cycle. scan_en is held low in func mode, so these pins capture nothing
there, but the func SDC times them, as it does inside the partition. The
seventh is a data path, gen_spine[2].u_request_buffer.read_pointer[1] to
u_channel2's input_data[43] (-8.5 ps), through eight fanout buffers that the
top's new fanout cap built on the read pointer's net (550 ps from the flop
to the first gate) and six hold buffers inside the partition. The second
top, without the cap and with run 6's partition, met setup there (+5.5 ps).

The hold miss at fast is at the scan_out[0] port. The SDC refers its output
delay to the clock pin at the mean clock arrival, which in the flat session
is a partition flop's (u_channel4/u_tracker.g_bank[56].u_timers.count[0],
307.1 ps), later than the top's own registers (263 ps at the launching
notice tag flop). Sign-off's hierarchical run of the same SDC passes.

Own checks on the signed-off partition
--------------------------------------

The checks ran on channel run 7 with its route and setup ECOs (build/channel)
and the third routed top (build/cluster), with the SPEF folders
CHECK_CHANNEL_SPEF=build/signoff/channel_eco/parasitics and
CHECK_CLUSTER_SPEF=build/signoff/cluster_r3/parasitics (the top's layout is
the third top's, unchanged):

==========================  ======================================================
Check                       Result
==========================  ======================================================
check-vt-share              PASS: SLVT 14.04% of 456,095 cells (partition 14.58%
                            of 53,926); partition utilization 55.7%
check-clock-insertion       FAIL: partition insertion 327.2 ps at SS (limit 350,
                            pass; 348.6 before the ECO), 256.6 at TT, 222.0 at
                            FF; skew 150.0 / 121.7 / 107.9 ps at SS / TT / FF
                            (limit 80), from u_input.u_hold_gate's clock pin.
                            The recipe stops at the partition's failure, so the
                            top's part was not run again; its figures above
                            stand (the top's layout did not change)
check-ir                    PASS: partition 0.431% VDD and 0.457% VSS at 1.25
                            times peak (limit 0.5%; 1.002% and 1.118% before the
                            ECO); top 1.669% and 1.513% (limit 2.5%); sums
                            2.100% and 1.970% (limit 3%). Maps were
                            runs/ir_channel_VDD.png, ir_channel_VSS.png,
                            ir_cluster_VDD.png, ir_cluster_VSS.png (replaced
                            by the seventh round's, runs/signoff_seventh.rst)
check-scan-shift            not run again: the ECO's final netlist equals run 7's
                            (the one that passed above) character for character
                            once the cells' Vt suffixes are set aside, so every
                            chain is wired as before; the same holds for
                            check-reset-xcheck-netlist
==========================  ======================================================

Own checks on the top with its setup ECO
----------------------------------------

Recorded in runs/signoff_fifth.rst. The flat check's functional mode now also
reads constraints/flat_func_scan_in.sdc (paths into SI are false while
scan_en is held at 0, taken only where STA gives SE = 0 at each such flop);
with it, and with the top's setup ECO, check-flat-timing passes in both
modes at both corners (func at slow: setup +10.6 ps, hold +32.3 ps).
check-vt-share passes (14.04%). check-mutant-proofs (the stand-in for the
top's mutant proofs) passes on both survivors it covers, and
check-mutant-proofs-cases shows it refusing two mutants that change an
output.

Clock insertion and skew of the whole cluster, read flat
--------------------------------------------------------

``make check-clock-insertion-flat`` had never run: its session was OpenROAD,
whose link needs the technology's LEF, and it stopped at ORD-2010 ('no
technology has been read'). It now runs in sta, and since all_registers gave
only 64 of the 128 score-macro clock pins, the flat branch of
scripts/clock_insertion.tcl takes the macros' clock pins from the cells. On
the top with its setup ECO and channel run 7 with its ECOs, with sign-off's
parasitics (build/signoff/cluster_eco2 and channel_eco):

======  ==============================  ==================================
Corner  Root to any sink (limit 595)    Skew across the cluster (limit 100)
======  ==============================  ==================================
SS      560.5 ps, pass                  201.3 ps, fail
TT      461.2 ps, pass                  168.3 ps, fail
FF      410.7 ps, pass                  152.7 ps, fail
======  ==============================  ==================================

The latest sink is u_channel4's queue flop g_entry[8].payload_tag[6] at every
corner, and the earliest the top's ingress clock gate
gen_port[0].u_ingress.u_head_gate (359.1 ps at SS); 49,173 flops, 64 lockup
latches, 1,044 clock gates and 128 macro clock pins are counted. The sum of
the worst partition pin and the partition's own insertion (619.1 ps, the
fourth round's pending row) overstated root to any sink: the latest pin and
the partition's latest sink do not lie on one path.

Static IR at 1.25 times peak
----------------------------

``make check-ir`` now takes its power from sign-off's power item instead of
an estimate. scripts/ir_power.tcl reads the power of every instance from the
item's table (power/instances.tsv of the level's sign-off run), sets each
score macro to the specification's 2 mW in place of the table's figure, and
writes every instance at 1.25 times its power. At the top each partition
takes the peak of the partition's own run, because the abstract carries no
power. The script stops when the table is missing, has a line it cannot
read, or leaves more than 0.5% of its power or of the database's instances
unmatched. Before, the power was the larger of the specification's estimate
(35 mW a partition, 15 mW at the top) and a vectorless netlist figure, with
the difference spread over the cells by area.

scripts/ir_drop.tcl feeds the partition only at the top's vias from its M7
straps onto the partition's M6 supply pins, taken from the top's database,
and writes the current through each via. The top's run takes the
partitions' pins off the supply nets and draws each partition's current at
those vias in the same shares. Before, the partition was fed wherever a top
M7 strap lay across one of its pins, and the top set each partition's power
on the instance as a whole.

The check ran on channel run 9 with its ECOs and the ninth top (build/channel
and build/cluster), about 10 minutes on two threads. Neither level had a
sign-off run with the peak window yet, so the tables were those of the
existing sign-off runs of the two layouts (build/signoff/channel and
build/signoff/cluster_r8b_eco), taken over the whole workload run. They give
26.82 mW a partition with the macros at 2 mW (cells 10.83 mW, against 10.10
mW on the peak run in runs/power_peak.rst) and 6.55 mW for the top's own
cells (7.00 mW on the peak run). With eight partitions the top drew 221.14
mW, 276.43 mW at 1.25 times.

::

   IR DROP level=channel net=VDD drop_mv=3.117 drop_pct=0.445 limit_pct=0.500 scale=1.25 power_mw=33.530 sources=261 worst=clkbuf_3_6_0_clk at=60.3180,126.6300
   IR FEEDS level=channel net=VDD feeds=261 fed_ma=47.9004 drawn_ma=47.9005 min_ma=0.0002 max_ma=0.6466
   IR DROP level=channel net=VSS drop_mv=2.941 drop_pct=0.420 limit_pct=0.500 scale=1.25 power_mw=33.530 sources=261 worst=u_score.g_macro\[7\].u_pipeline.u_ram.u_macro at=101.6600,30.4320
   IR DROP NOTE: 8 partitions draw 268.240 mW through 4176 feed points
   IR DROP level=cluster net=VDD drop_mv=5.589 drop_pct=0.798 limit_pct=2.500 scale=1.25 power_mw=276.425 sources=500 worst=hold5673 at=305.3430,174.1500
   IR DROP level=cluster net=VSS drop_mv=5.809 drop_pct=0.830 limit_pct=2.500 scale=1.25 power_mw=276.425 sources=500 worst=clkbuf_3_4_0_core_clk at=297.9180,183.6000
   IR SUM net=VDD channel_pct=0.445 cluster_pct=0.798 sum_pct=1.243 limit_pct=3.000
   IR SUM net=VSS channel_pct=0.420 cluster_pct=0.830 sum_pct=1.250 limit_pct=3.000
   IR DROP PASS

The current through the 261 vias of each rail equals the current that the
partition draws, 47.90 mA, so no feed point was lost.

============================  =================  =================  ========
Drop at 1.25 times peak       VDD before, after  VSS before, after  limit
============================  =================  =================  ========
partition                     0.479%, 0.445%     0.420%, 0.420%     0.5%
top                           1.663%, 0.798%     1.508%, 0.830%     2.5%
sum                           2.142%, 1.243%     1.928%, 1.250%     3%
============================  =================  =================  ========

The before figures are the ninth round's check on the same two layouts
(runs/signoff_ninth.rst), on the earlier basis: 43.77 mW a partition (27.77
mW of cells from the vectorless figure and 16 mW of macros) and 365.16 mW at
the top, 15 mW of it the specification's estimate for the top's own cells.
The partition's drop moves little although its power fell by 39%, since it
is now fed only at the top's vias. The top's drop falls with the power and
with where the partitions draw their current. The top's run was also made
with the same 276.43 mW and only the partitions' loads changed:

==================================================  ======  ======
Partitions at the top                               VDD     VSS
==================================================  ======  ======
power set on each partition instance (earlier way)  1.018%  0.924%
drawn evenly at the top's vias onto its pins        0.818%  0.849%
drawn at those vias in the partition's shares       0.798%  0.830%
==================================================  ======  ======

``make check-ir-cases`` passed, that is every bad input failed with its
message (4 minutes): a partition without a grid ('VDD has no power grid'), a
missing table, a table with an unreadable line 4, a table of another design
('4 rows ... name no instance'), a top above a failed partition run, missing
feed points, a feed point where the top has no via ('u_channel0 takes VDD at
... where the top has no via'), and score macros at 50 mW, 25 times their
figure ('channel VDD drops ... over 0.500%', which scripts/ir_map.py also
fails).

Not run: the check on the peak run's tables and on the final layouts. The
maps in runs/ (ir_channel_VDD.png and the others) are still the seventh
round's.
