Lead direction of the column hold
=================================

The column hold kept a row hit behind every older urgent hit of the other
direction, so older urgent hits whose directions alternate with their age
went one at a time in age order, each after a turnaround. In this round the
oldest urgent row hit of each sub-channel leads its direction: row hits of the
other direction are held, and those of the lead's direction go in any order
(rtl/channel/reorder_queue.sv, commit ad2cd58). The partition was laid out
again from synthesis (channel run 14) and the top on its views (the fifteenth
top).

Waits
-----

The partition bench gains test=alternation_random: requests that alternate
WR, RD by arrival to 16 to 32 banks of sub-channel 0, 0 to 69% of them to a
new row, and 80 to 100% of the RDs in the bank group of the WR before them,
drawn from the seed, with the input full for 8,000 cycles. ``make
check-wait-random`` runs seeds 1 to 2,000 at every allowed depth.

==================================  ==============  ===================
Longest wait from allocation        Column hold     Lead direction
(partition bench)                   (commit         (commit ad2cd58)
                                    5059042)
==================================  ==============  ===================
test=alternation, 24 entries        411 cycles      197 cycles
test=alternation_random, seeds 1    430 cycles      277 cycles
to 2,000, 24 entries
test=alternation, 32 entries        522 cycles      229 cycles
test=alternation_random, seeds 1    seed 366: 520   294 cycles
to 2,000, 32 entries                cycles, over
                                    the bound
test=alternation, 40 entries                        248 cycles
test=alternation_random, seeds 1                    309 cycles
to 2,000, 40 entries
==================================  ==============  ===================

The figures at 32 and 40 entries are from builds of the bench with the
partition's QUEUE_DEPTH changed (the builds of ``make check-wait-depths``,
outside its range). With the old hold, 13 of seeds 1 to 3,500 at 32 entries
stopped on a wait past 512 cycles (513 to 521). The scoreboard models
allocation for 24 entries, so above 24 its figures are lower bounds. Every
test of the partition bench's sign-off list passes with the lead direction,
and its other wait figures are lower or equal, except the mixed run's (185
to 199 cycles).

The specification's count of the wait bound is replaced (design review
R44): it charged each older column command one turnaround and left out an
older request whose ACT makes it the lead while another hit waits out its
turnaround, the lead held while an older urgent miss of its bank waits to
close its row, and tCCD_L. The derivation now charges every command of an
older entry at most 42 cycles, which gives 3,361 cycles at 24 entries, and
lists older requests that fall over or under budget during the wait as a
case without a bound.

Layouts
-------

``make signoff SIGNOFF_FLAGS=--record`` at commit ad2cd58 built channel run
14 from synthesis (channel-final, 84 min) and the fifteenth top from
synthesis on its views (cluster-final, 57 min). Channel run 14 took 205 delay
buffers in the clock balance (target 281.4 ps; run 13 took 560 to 304.3 ps),
read +0.04 ps of setup and +2.0 ps of hold at global route (run 13: -57.8 and
+10.6), and +5.7 ps of setup at SS after the final Vt swaps (464 cells;
the flow's own figure).

Its sign-off failed on one hold path at FF, in both modes: the scan hop from
u_queue.g_entry[7].payload_bank[5] (QN, a wire) to the SI pin of
u_queue.g_entry[21].hit_q, whose leaf the clock balance had delayed, at
-0.2 ps. Setup through the launching register read +27.8 ps at SS in
sign-off's timing. The final stage now gives the registers named in
CHANNEL_ECO_HOLD_SLOWER the next slower flavour of their cell and stops if
that leaves a setup path through them under the ECO margin
(flow/channel/eco_vt.tcl); the register went from SDFHx4 SLVT to LVT, with
+9.3 ps of setup through it on the flow's parasitics. ``make channel-final
channel-views`` repeated the final stage with the same swaps and this one,
and sign-off then passed with hold +5.4 ps at FF.

The top's sign-off of the same run failed on its levels item (the partition
had failed), and the one after the swap on LVS: the top's GDS still held the
partition as drawn before the swap. The top's GDS was merged again from its
final DEF and the new partition GDS (the flow's do-gds), and its sign-off ran
again with ``--record``: SIGNOFF PASS, 29 passed, setup +65.0 ps at SS and
hold +2.3 ps at FF in both modes. The own checks ran on these layouts after
the swap (``make -k check-flat-timing check-clock-insertion-flat
checks-beside-signoff check-ir``, as make signoff runs them); the IR check's
top part read the power table of the top's first sign-off, which was stopped
in its drc item once LVS had failed, on the same layout.

=====================================  ===================  ===================
Figure                                 Before (run 13,      This round (run 14,
                                       fourteenth top)      fifteenth top)
=====================================  ===================  ===================
partition sign-off                     PASS, 28 passed      PASS, 28 passed
partition setup / hold (sign-off)      +0.5 / +6.4 ps       +5.7 / +5.4 ps
partition skew, own check, SS/TT/FF    73.3 / 53.4 / 50.1   58.0 / 48.7 / 44.5
partition insertion, SS                304.9 ps             267.9 ps
partition IR, VDD / VSS                0.245 / 0.252%       0.239 / 0.215%
partition power                        27.95 mW             27.81 mW
partition placed cells                 55,396               52,603
top sign-off                           PASS, 29 passed      PASS, 29 passed
top setup / hold (sign-off)            +62.4 / +20.1 ps     +65.0 / +2.3 ps
root to partition pin, SS              286.7 ps             303.7 ps
top's own skew, SS / TT / FF           63.9 / 47.7 / 39.6   84.2 / 73.2 / 67.7
flat skew, slow / typical / fast       78.3 / 65.1 / 72.8   113.6 / 83.7 / 73.7
flat insertion, slow                   535.3 ps             543.9 ps
flat timing, func setup / hold         +5.0 / +13.1 ps      +5.7 / +1.7 ps
flat timing, shift hold, fast          +6.4 ps              +1.7 ps
top IR, VDD                            0.953%               0.948%
top power                              230.16 mW            229.38 mW
=====================================  ===================  ===================

The flat skew at slow fails: the top's latest register (gen_port[0]'s ingress
register, 543.9 ps) against u_channel6's score gate copy (430.2 ps). Run 14's
sinks come about 37 ps earlier than run 13's, and the top still clocks its
registers 215 ps after the partition pins. The flat hold minimum at fast is in
the top's notice pipeline of gen_spine[3].

Not done
--------

- The top was not rebuilt with a register offset that matches run 14, so the
  flat skew at slow stays over its limit.
- The top was not built again after the partition's hold swap; it rests on
  the views written before the swap, which differ only inside the partition.

- The wait bound is still not derived within 512 cycles at any depth. The
  count charges each older command a whole stretch of 42 cycles; a count
  that follows the overlap of commands of different banks and of one
  direction was not made.
