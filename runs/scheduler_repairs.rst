Scheduler and reset repairs
===========================

Release 1.0 broke the wait bound under two legal streams, took transfers in
the cycle in which its reset cleared them, and let the reset's PREA pair leave
inside the refresh logic's tRFC. Each was reproduced by a new bench test on the
release RTL (commit bce65bf) before the repair, and the same tests pass on the
repaired RTL (commits 1053ddf and 6787629).

Causes and fixes
----------------

Turnaround. The hold rules stopped younger row hits only for an urgent miss of
the same bank, and the picker ranks urgent requests only among eligible ones.
A RD row hit behind a stream of WR row hits to the other bank groups of its
sub-channel never became eligible, since each WR started the WR to RD
turnaround again. While a sub-channel has an urgent row hit, younger row hits
of the other direction there now take no column command.

Re-lookup order and urgency. Every threshold write makes every entry
lookup-pending and pauses lookups for eight cycles, and re-lookups went to the
lowest entry number first. With writes at the ring's pace an old request in a
high entry was passed over after every write. Re-lookups now go by class
(misses under budget, misses over budget, hits) and oldest first. A pending
request also lost its urgency in every window, so the hold rules did not
protect it while it waited for its re-lookup. It now stays urgent unless its
last result was over budget, and younger requests to the bank of an urgent miss
take no ACT.

Readies in reset. The partition registers rst_n, and req_ready was cleared only
by that register, so it was still high in the first cycle of the reset. At the
top, fab0_ready and fab1_ready were high in the first cycle in which the spine
register held the top's logic in reset. req_ready is now gated by the
partition's reset register and the fabric readies by the reset synchronizer's
output.

Pause kept across a reset. The pause state was cleared by the reset and the
reset sequencer sent its PREA pair at a fixed count. The cmd_pause boundary
register is now outside the reset, an acknowledged pause survives a reset
while cmd_pause stays high, and the sequence waits before its PREA pair.

Wait bound. With a turnaround counted for each column command of the bank,
BANK_LIMIT = 4 passes 512 cycles at every depth. BANK_LIMIT is now 3,
URGENT_AGE 48, and the allowed depth 24 to 32 (specification, Bank limit,
urgent age and the wait bound).

Bench results
-------------

Before: the release RTL with the new tests (tb-side commit 0e1b36a). After:
the repaired RTL, ``signoff run --only lock,design,bench`` at both levels
(partition 15 of 15 items, cluster 16 of 16).

===========================  ===================================  ==========================
Test (run)                   Release RTL                          Repaired RTL
===========================  ===================================  ==========================
channel turnaround           RD served 2,422 cycles after         RD 70 cycles, WR 52
(wait_bound,turnaround)      allocation, the mirror WR also
                             2,422; fails at 513
channel config_storm         longest wait 2,999 cycles; fails     longest wait 231 cycles
(config,config_storm)        at 516
channel reset_ready          req_ready high in cycle k+1 of 2     pass
(reset,reset_ready)          of 4 resets
channel pause_reset          cmd_paused fell 2 cycles after       pass; PREA at q+4 (q+13
(pause,pause_reset)          rst_n was sampled low; PREA pair     when the reset ends
                             at r+48 and r+49 with cmd_pause      later), req_ready at q+86
                             high                                 (q+95)
cluster config_storm         19 to 26 requests over 512, longest  longest wait 214 cycles
(config,config_storm)        1,329 to 1,393 cycles
cluster reset_ready          fab0_ready and fab1_ready high in    pass, low from k+2
(reset,reset_ready)          k+3 in all 4 resets
cluster pause_reset          cmd1_paused and cmd6_paused fell 5   pass; PREA at q+4
(pause,pause_reset)          cycles after rst_n; PREA pair with
                             cmdN_pause high
===========================  ===================================  ==========================

The partition's other figures moved with BANK_LIMIT = 3: the workload's
command rate fell from 846 to 811 per mille and the peak run's requests from
500 to 482, as a fourth request to a bank now waits at the input.

What the tests leave open
-------------------------

- A run names two tests, each from its own reset, because sign-off takes at
  most 12 runs a level. The partition bench stops at the first error, so a
  failure in the first test of a run hides the second.
- The cluster config_storm offers a request on port 1 only while its channel
  and bank have room, so it measures from allocation but does not reproduce
  the fully loaded case (906 cycles from the fabric handshake on the release
  RTL). Robust failures on the release RTL needed write paces of 44 to 52
  cycles and misses to even banks.
- The partition config_storm runs at the bench's QUEUE_DEPTH of 24; the bench
  cannot override the parameter.
- No test covers older column commands whose direction alternates with their
  age, or a pause that was not yet acknowledged when the reset came.

Mutants
-------

``signoff run --only mutants`` on the repaired RTL with the new tests. The
top's draw changed with the RTL. Its survivor 20 was bit 1 of the tally node
of entries 0 to 7 in u_channel6 (count[4][1], the "at least two" bit, written
count[10] in sign-off's note), which a legal input reaches. The cluster
scoreboard never checked how many requests a bank holds, so the new run
``+test=pause,pause_reset,bank_limit`` pauses each channel, places three
requests to one bank in set entries ({0,1,8}, {8,9,10}, {0,12,16}), offers a
fourth and counts the words the fabric port takes. It catches survivor 20 (by
hand: "channel 6: 26 requests taken while paused, more than 21").

=========  ========================  ========================
Level      Caught, all (bar 85%)     Caught, control logic
=========  ========================  ========================
partition  pass (2 of 2 items)       pass
top        26 of 30 (86.7%)          15 of 20 (bar 70%)
=========  ========================  ========================

The top's mutant item passes, so its pending row (tool: the proof of
survivors that change no output does not run at the top) is removed. The
remaining survivors of the top's draw change no output that a legal input
reaches, by the reasoning that row gave:

- 4, the update writes the whole word: it rewrites the other lanes decayed
  and restamped, which gives the same decayed value at every later epoch.
- 6, the sweep's late flag at an epoch wrap: it differs only when a wrap
  arrives during an active pass, which needs five epoch steps in a burst.
- 16, the '!allocate' term of hold_valid_next in u_channel2's input: implied
  by hold_load, proved at module scope by ``make check-mutant-proofs``
  (tests/cases/mutants/request_input_allocate.case).
- 27, the reset value of the spine's epoch stage into u_channel5: masked,
  because the partition's reset register forces epoch_q to 0 in the one cycle
  in which that value is visible.

Only survivor 16 has a proof. The other three rest on the reasoning above.

Survivors that no new test was written for in this round: the top's control
draw 96 (dependency match of u_channel6's entry 14), 101 and 105 (the loading
condition of entry 9's dependency register in u_channel4 and u_channel0), 107
(bit 1 of entry 20's age increment in u_channel5) and 108 (the absorbed-update
term of a lane write in u_channel6), and the partition's 2 (a bank timer's
decrement constant), 3 (the lane-write term), 16 (a score memory's read gate
under test_mode), 94 (a bank timer's reset value) and 96 (entry 22's slotted
flag on its column command).

Layouts
-------

Channel run 11 (commit 6787629's RTL, the flow as at release) sized its die
from the netlist at 50%, 110.592 by 166.320 um, since the repaired netlist
needs 8,525.2 um2 of cells and macros at synthesis against 8,212 at RTL
freeze. Its sign-off (``signoff run --record``) failed on five counts:

- The die, 18,394 um2 against the 17,500 um2 goal.
- Eight registers of u_tracker.g_bank[50] without a clock. The copies of
  g_bank[48]'s and g_bank[50]'s row gates had the same centre, and the tree
  builder left u_row_gate.u_icg_clone_1/CLK unconnected (CTS-0179 on its
  registers; equivalence, crossings, constraints and the gate-level runs
  failed with it).
- 56 SE pins at 553 ps of slew at SS (320 allowed), all on one BUFx10 of
  placement's repair that drove 80 SE pins across the queue.
- 17 register clock pins over the 60 ps clock slew bound at TT (67.2 ps): a
  copy of u_input's hold gate drove twelve registers spread over 67 um.
- Hold at FF, -3.1 ps on three scan hops into gated registers.

Channel run 12 fixes the outline at the frozen 108.0 by 162.0 um (52.1% of
its core at synthesis), moves each gate copy to a free location, splits a
gate's group beyond 24 um, splits each buffer that drives only SE pins into
copies of at most 24 pins within 24 um (107 nets, 204 copies), and stops the
tree step on any clock pin left without a net. Its build inputs are those of
commit e4f0e7b. Routing ended with 0 violations after the route ECO, whose
second attempt routed u_input.hold_data[46]'s SE net again after DRT-1231.

=====================================  ==============  ==============
Sign-off figure (``--record``)         channel run 11  channel run 12
=====================================  ==============  ==============
die                                    18,394 um2      17,496 um2
setup, SS                              +5.1 ps         +1.0 ps
hold, FF                               -3.1 ps         +10.9 ps
SE and signal slew over 320 ps, SS     56 pins         3 pins (323 ps)
clock slew over 60 ps, TT              17 pins         0
unclocked registers                    8               0
static IR, VSS                         0.351%          0.409% (0.4%)
power                                  27.18 mW        27.61 mW
placed cells                           53,439          54,425
verdict                                FAIL            FAIL (electrical,
                                                       ir)
=====================================  ==============  ==============

Run 12's two misses are one net and one buffer. An INVx1 drives four pins at
323 ps of slew at SS, under the route ECO's bound of 290 ps at TT. The worst
supply point is clkbuf_3_7_0_clk, a BUFx12f of the clock port's tree that
drives eleven gate copies, 1.7 um from the nearest strap pair (VSS 2.86 mV,
VDD 2.44 mV). The top was laid out on run 12's views.

An ECO for run 12's two misses was tried on a copy of its build folder and
not adopted. The route ECO also moved the clock port's tree buffers below
its root onto the nearest strap pair, taking a free row up to twenty rows
away and removing the decaps there (four of ten buffers found one,
clkbuf_3_7_0_clk among them, 4.9 um down), and the setup ECO gave the drivers
of pins over 300 ps at SS their SLVT flavour. The route ECO ended with 0
violations, but the final setup ECO left -4.7 ps at SS with no cell left to
swap, and its slew step swapped no driver. Sign-off of the copy was stopped
before it ended, to leave memory to the top's sign-off, so its IR was not
measured. That version of the flow was not kept.

Channel run 12 with the strap ECO
---------------------------------

The worst VSS point, read from sign-off's drop map of run 12, is the rail
between clkbuf_3_7_0_clk and its nearest via stacks: the buffer (36.7 uW, the
largest of the tree's buffers) stood 1.8 um along the M1 and M2 rails from the
M5 strap at 37.26 um, and 35 uA went up that stack. The ECO stage of the flow
(flow/channel/route_eco.tcl) now moves each buffer of the clock port's tree
between its root and its leaves (clkbuf_<level>_<index>_0_clk) along its own
row onto the nearest VDD strap, so that the strap pair's stacks feed it
directly. Decaps on the strap's span are removed and logic cells there are
moved aside by the legaliser, and their nets are routed again; a tap, a macro,
a clock cell or a cell on a port's net keeps the buffer where it is. A first
version also took the second to fourth nearest straps, and took every cell's
supply nets for port nets, so that only a span with no cell on it counted as
free: five buffers moved, by up to 10 um. It ran through the route ECO and was
not taken to the final stage. The kept version moves by under half the strap
pitch. The setup ECO of the final stage
(flow/channel/eco_vt.tcl) gains a slew step: the driver of each pin over
300 ps at SS takes its SLVT flavour. Its report is read through
with_output_to_variable, since report_check_types prints and returns nothing,
which is why the try's step swapped nothing.

``make channel-views`` ran the ECO stage, the final stage and the views from
run 12's routed database (the stages before it unchanged). Five of the ten
buffers moved (clkbuf_3_1_0, 3_2_0, 3_5_0, 3_6_0 and 3_7_0, by 1.0 to
1.7 um; nine logic cells moved aside), five stayed, since a tap or a clock or port
cell stood on their strap's span. The route ECO's first attempt stopped on DRT-1231 at
u_input.hold_data[46]'s SE pin, as in run 12, and the second ended with 0
violations. The setup ECO swapped 754 cells (3.4 ps left at SS in its own
session) and the slew step swapped _62237_ (INVx1 to SLVT), leaving no pin
over 300 ps.

``signoff run signoff/channel.toml`` on the result: **SIGNOFF PASS, 29
passed**. Static IR 0.271% on VDD and 0.312% on VSS (at clkbuf_3_4_0_clk,
which stayed), worst slew at SS 295.8 ps, setup +3.4 ps at SS, hold +2.2 ps
at FF (scan_in[2] into u_input.input_data[5]), clock slew at TT 40.3 ps,
power 27.60 mW.

The twelfth top
---------------

``make signoff SIGNOFF_FLAGS=--record`` built the top from synthesis on run
12's views in 66 min (detailed route 24 min, 0 violations) and signed it off
with drc in 42 min: SIGNOFF FAIL, 26 passed.

- slack: hold at FF misses by up to 8.3 ps on seven endpoints, and by 0.8 ps
  at TT on one, in both modes. All are scan hops from a request buffer's
  count register to an entry register of the neighbouring column's buffer
  (gen_spine[2].u_request_buffer.count[2] QN to
  gen_spine[1].u_request_buffer.gen_entry[5].entry_q[43] SI). Read flat with
  sign-off's parasitics the same hops give -8.0 ps in shift at fast
  (check-flat-timing), and the top's ECO stage read -8.0 ps in its flat shift
  session before any swap.
- clocks: 61 register clock pins of the notice lanes read up to 88.4 ps of
  clock slew at TT (u_notice.gen_lane[6].tag_q[1]), against 60.
- levels: follows the partition's FAIL.

Setup is +46.0 ps at SS, power 227.50 mW, static IR 0.942%, and drc, lvs,
routing, crossings, equivalence, mutants (26 of 30) and coverage pass. The
own checks that ended: flat timing in functional mode at slow (setup +5.9 ps,
hold +21.7) and fast (hold +11.7), in shift mode at slow (hold +5.9) and fast
(hold -8.0, fail); the partition's clock insertion and skew (skew 94.0 ps at
SS, 84.8 at TT and 81.0 at FF against 80, fail, with the clock-gate copies'
pins counted as sinks; insertion 300.2 ps at SS against 350); the four-state
reset checks, the SLVT share and outline, and the partition's scan shift
(pass). The cluster's scan shift, the flat clock check and IR at 1.25 times
peak were still running when the round stopped.

The thirteenth top
------------------

Two causes were read from the twelfth top's databases and reports:

- Clock slew of the notice lanes: flow/channel/icg_clone.tcl moves a gate
  only when it splits it. At the top a gate of 16 registers or fewer stays
  whole, and stayed where placement had put it: the tag gates of notice lanes
  2, 3, 6 and 7 stood 43 to 76 um from the centre of their sixteen registers
  (lane 5's, which was split, had moved). flow/cluster/cts_pre.tcl now moves
  every gate whose registers' centre lies more than 5 um away to a free
  location there (CLUSTER_GATE_CENTRE_DISTANCE).
- Hold on the scan hops between neighbouring request buffers: the hop from
  gen_spine[2]'s count register to gen_spine[1]'s entry register is a bare
  wire, and its registers hang on different partition columns' trees. Global
  route left it 20.0 ps, the flow's hold margin; in sign-off the capture
  register, behind the west half of the spine trunk, was clocked 65 ps after
  the launch register behind the east half (FF), and the hop missed by
  8.3 ps. The top's HOLD_SLACK_MARGIN goes from 20 to 40 ps.

A trial on run 12's views, in a build folder of its own and stopped at
global route, moved 14 gates (the four tag gates by 46 to 76 um), left every
gate within 10 um of its registers, and gave hold +39.5 ps and setup +6.3 ps
at global route with no overflow; the tree step inserted 13,140 hold buffers,
against 5,580 on the twelfth top.

``make cluster-final CHANNEL_VIEWS=build/channel/views`` then built the
thirteenth top from synthesis on the views of channel run 12 with the strap
ECO, in 65 min: 13,157 hold buffers at the tree and 188 at global route
(setup +11.3 ps, hold +39.4 ps there), detailed route with 0 violations. Its
ECO stage found no setup swap (flat, slow: +5.2 ps), no hold miss (flat,
fast: +11.7 ps in functional mode, +4.9 ps in shift mode) and swapped one
driver for slew.

``make signoff SIGNOFF_FLAGS=--record`` found both layouts up to date and
ran both sign-offs with ``--record``:

- Partition (channel run 12 with the strap ECO): **SIGNOFF PASS**, 28
  passed (record not applicable in a recording run).
- Top: **SIGNOFF PASS**, 29 passed. Setup +21.5 ps at SS
  (gen_port[0]'s head register to a clock-gate copy's enable of gen_port[1]),
  hold +7.7 ps at FF and +24.5 ps at TT on the same scan hop as before, in
  both modes; clock slew at most 35.9 ps at TT; electrical, drc (0 markers
  judged, 2,498 s), lvs, routing, ir (0.942% VDD, 0.859% VSS), power
  (227.37 mW), mutants (26 of 30), coverage, levels and the other checks
  pass.

The hold margin costs area at the top: 29,806 placed cells against 22,083 and
3,735.8 um2 of cells against 3,172.5 (sign-off figures of the thirteenth and
twelfth tops). Setup at sign-off is +21.5 ps against the twelfth top's
+46.0 ps; the share of the hold buffers in that difference was not traced.

In that run the flat checks started before the top's sign-off had written its
parasitics: scripts/signoff_all.sh waited for the parasitics line in the
sign-off's log, and read the previous run's log before the new step had
emptied it. check-flat-timing and check-clock-insertion-flat failed on the
missing files, and were run again by hand (``make -k check-flat-timing``,
``make -k check-clock-insertion-flat``) once the parasitics existed. The
script now removes that log before the step starts.

The own checks of that run, with the flat ones run again as above: the
four-state reset checks of both levels on RTL and netlists, the SLVT share,
the pin order, and the scan shift of the partition (8 chains, 5,573 flops)
and of the cluster (16 chains, 48,981 flops) pass. Flat timing passes in both
modes at both corners: functional setup +5.2 ps at slow, hold +21.7 ps at
slow and +11.7 ps at fast; shift hold +21.7 ps at slow and +4.9 ps at fast.
IR at 1.25 times peak passes: partition 0.429% VDD and 0.420% VSS against
0.5%, top 0.822% and 0.765% against 2.5%, their sum 1.251% against 3.0%.
Three clock checks fail:

- The partition's skew (clock-gate copies' pins counted): 90.5 ps at SS and
  81.6 ps at TT against 80, 79.6 ps at FF; insertion 297.1 ps at SS against
  350.
- The top's own check at SS: the root to u_channel4's clock pin reads
  310.3 ps against 310 (skew 72.6 ps, insertion 516.9 ps); it passes at TT
  (skew 56.6 ps) and FF (48.0 ps). At SS and TT this part was run by hand
  from the recipe's second command, since make stops a recipe at its first
  failing command (the partition's part).
- The cluster read flat: skew 115.4 ps at slow, 116.1 at fast and 112.5 at
  typical against 100 (insertion at most 551.4 ps against 595).

``make views`` then wrote both levels' views into build/views, among them
actsched_cluster_shift_SS.lib, _TT.lib and _FF.lib (737 timing arcs on
scan_clk in the SS view, none in the functional one).
