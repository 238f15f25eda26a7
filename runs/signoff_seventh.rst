Seventh round: channel run 9, the boundary hold margin, and three tops
======================================================================

Each figure below names its run. Sign-off figures are ``signoff run``'s;
"the flow's own" are ORFS's reports or the project's flow scripts.

Channel run 9: gates split, ICGx4 copies
----------------------------------------

Run 7's placement with the tree and everything after it laid out again by the
current partition flow (flow/channel/icg_clone.tcl: gates split into copies of
at most 12 registers in ICGx4_ASAP7_75t_SL, their enable nets repaired after
the split; the tree built from the clock port only).

- The flow's own: tree stage setup -1.9 ps, hold +19.8 ps; global route clock
  slack -3.6 ps; detailed route 0 violations; route ECO 0 markers before and
  after (8 cells moved, 16 nets routed again); setup ECO 317 cells to SLVT,
  worst setup +6.6 ps with the flow's extracted parasitics.
- First sign-off (``signoff run signoff/channel.toml -D layout=build/channel_r9``):
  SIGNOFF FAIL, 26 passed. Clock slew, which failed on run 8, passes. Failed:
  electrical (61 scan-enable pins over the 320 ps slew bound at SS and TT, 63
  at FF; worst u_queue.g_entry[4].payload_tag[3] SE at 349.0 ps at SS, 354.1
  at TT, 373.8 at FF) and record (the figures moved from run 7's).
- Cause, read on the final database with sign-off's SS parasitics: all 61 are
  the 106 scan flops of one scan-enable leaf net (net8564), driven by a
  BUFx24_ASAP7_75t_L at the corner of their 13 by 8 um box. The buffer's own
  output slew is 50 to 60 ps; the rest is the routed wire's resistance.
- Change: the partition's route ECO (flow/channel/eco_clock_slew.tcl) now also
  moves each buffer of a signal net whose loads see more than 290 ps at TT to
  the middle of its loads, as it does for clock leaf buffers; the ECO's
  detailed route runs on 8 threads. On run 9 it found this one net of 2,743
  buffered signal nets of five pins or more. The ECO then moved 9 cells and
  routed 18 nets again, 0 markers after.
- Second sign-off (same command, after the ECO): SIGNOFF FAIL with 27 passed
  and only record failing (cell area 6,595.8 um2 against 6,863.2 recorded,
  timed endpoints 25,618 against 25,074, wire length 385,100 um against
  394,220). Setup +6.6 ps at SS, hold +11.7 ps at FF.
- Clock check (make check-clock-insertion, partition part, the second
  sign-off's parasitics): skew 74.2 ps at SS, 61.3 at TT, 57.5 at FF (limit
  80, passes at every corner; run 7: 150.0, 121.7, 107.9); insertion 265.0 ps
  at SS (limit 350; run 7: 327.2).

The boundary hold margin at the top
-----------------------------------

The fourth top missed hold by 12.5 ps at FF on the pause inputs. Read again
by hand on its routed database: the flow's extracted parasitics and sign-off's
give the same -13.5 ps on cmd0_pause (sta, the top with the partition's FF
view; with both corners loaded in one OpenROAD session, -13.15 ps), and the
setup ECO's Vt swaps do not touch the path (-13.5 ps on the database before
them). The flow had it at +19.9 ps at global route. The input's budget is
referenced to the top registers' mean clock arrival (at_mean_arrival) while it
is captured at the partition clock pin, so an error in the estimate of the top's
register tree stays in its slack: routed and extracted, those registers are
clocked 54 ps after the partition pins at FF. flow/cluster/port_hold.tcl
(sourced at the end of the top's cts_post.tcl) gives each partition pin fed
from an input port through buffers, and each buffer that drives an output port,
BUFx2 cells until the pin's hold slack at FF reaches 55 ps with the placement
estimate, while its setup slack stays over 40 ps.

The fifth top (cluster_r5): port_hold on run 7's views
------------------------------------------------------

The top flow from synthesis at commit 9896479, on channel run 7's views (the
partition that signed off in the fourth round).

- The flow's own: port_hold added 57 cells (24 before the pause pins, 32
  before partition scan inputs, 1 before an output buffer) and left no
  boundary pin under 55 ps; tree stage setup +76.7 ps, hold +18.2 ps; global
  route setup +65.8 ps, hold +19.6 ps; detailed route 0 violations. The setup
  ECO's flat sessions (the flow's parasitics): setup +10.6 ps, 0 swaps; flat
  hold +9.6 ps in func and +12.4 ps in shift at FF (the fourth top: -3.8 ps).
- Sign-off (``signoff run signoff/cluster.toml --out build/signoff/cluster_r5``,
  about 96 minutes, drc alone 5,752 s, beside other runs): SIGNOFF FAIL, 27
  passed. Timing closes: every slack item passes, and the slack check's only
  failure is that nothing fails under the pending row cluster:slack any more
  (the row is removed). Hold +6.0 ps at FF, setup +69.4 ps at SS (a lockup
  hop between partitions). drc, lvs, routing, ir, levels pass. Record fails
  (top cell area 3,289.9 um2 against 3,372.2 recorded, timed endpoints 20,328
  against 19,824), mutants is the tool: row (25 of 30).
- The top's clock check (scripts/clock_insertion.tcl, top part, the sign-off's
  SS parasitics): the top's own skew 71.6 ps at SS (limit 100; the fourth
  top: 133.1), insertion up to 506.9 ps (limit 595), root to partition pins
  260.2 to 285.2 ps (limit 245; the fourth top: 269.3 to 299.0).

The sixth top (cluster_r6): on run 9's views, resistance-aware routing
----------------------------------------------------------------------

The top flow from synthesis with ENABLE_RESISTANCE_AWARE = 1
(runs/cluster_trunk_layers.rst), on run 9's views from before its slew ECO.

- The flow's own: tree stage setup +56.5 ps, hold +19.5 ps; global route setup
  **+8.6 ps** (u_channel0/req_data[8], from the spine request buffer's read
  pointer through five BUFx2 fanout buffers of 32 loads each at 180 ps of
  slew: the repair leaves positive paths alone), hold +19.6 ps; detailed
  route 0 violations; the setup ECO's flat sessions: setup +6.6 ps, flat hold
  **-17.4 ps** at FF, 0 swaps.
- Sign-off (with run 9's views after its slew ECO): slack fails on hold,
  -13.4 ps at FF in func and shift, 3 of 9,705 endpoints, 17.4 ps in all:
  gen_spine[5].u_request_buffer.req_valid to u_channel5/req_valid, whose
  register is clocked at 228.4 ps, only 13 ps after the partition pin
  (215.3 ps), against the partition's hold arc of 65.2 ps. The other items run
  by then passed (design, equiv, crossings, rtl, electrical, parasitics,
  corners and more); the run was stopped there to free the machine for the
  seventh top.
- The same estimate error as on the pause inputs, now on paths from top
  registers into a partition: port_hold does not cover them.

The seventh top (cluster_r7): the register offset at 185 ps
-----------------------------------------------------------

The sixth top's configuration with CLUSTER_REGISTER_OFFSET at 185 ps instead
of 160 (given on make's command line for this run, and taken into
flow/cluster/config.mk afterwards), laid out again from synthesis (the same
netlist and placement as the sixth top at the same thread count) on run 9's
views from before its slew ECO (build/channel_r9_views_pre); the final stage,
the top's sign-off and the checks read the views after it.

- The flow's own: tree stage setup **+28.0 ps** (u_channel0/req_data[8], the
  same path as the sixth top's, 28.5 ps later launched), hold +19.5 ps; global
  route setup +2.6 ps, hold +19.6 ps; detailed route 0 violations; the setup
  ECO's flat sessions: setup +6.6 ps (inside the partition, no top cell on the
  paths under 15 ps, 0 swaps), flat hold -3.8 ps at FF in func and shift.
- Sign-off (``signoff run signoff/cluster.toml -D layout=build/cluster_r7
  --record --out build/signoff/cluster_r7``, with run 9's views after its slew
  ECO), 83 minutes beside the checks: **SIGNOFF OPEN**, 28 passed, open only
  mutants (the tool: row, 25 of 30); drc (4,689 s), lvs, routing, ir and
  levels pass, and 21 figures were written to runs/signoff.csv. Setup +64.6 ps at SS (gen_spine[0].u_request_buffer
  read_pointer[1] to u_channel0: the routed paths came out 62 ps better than
  the global-route estimate), hold +0.4 ps at FF (req_valid into u_channel5,
  the sixth top's miss) in func and in shift; all 30 slack items pass.
- The project's own checks (sign-off's parasitics of both levels, channel run
  9's from its recording run):

  - flat timing (make -k check-flat-timing): func slow setup +6.6 ps, hold
    +19.5 ps; func fast setup +331.9 ps, hold **-3.8 ps** (TNS -16.9 ps) from
    gen_spine[5].u_request_buffer.req_valid to u_channel5/u_input.input_valid,
    the path that sign-off passes by 0.4 ps on the partition's view; shift
    slow hold +41.6 ps; shift fast hold -3.8 ps on the same path;
  - flat clock (make -k check-clock-insertion-flat): root to any sink 523.9 ps
    at SS (limit 595), skew 96.7 ps at SS (limit 100, passes), 113.2 ps at FF
    (fails; from a top request-buffer gate copy's pin at 269.9 ps to
    u_channel0's latest flop at 383.0 ps), 97.1 ps at TT (passes; root to any
    sink 429.2 ps);
  - the clock check's top part: the top's own skew 61.0 ps at SS, 51.9 at TT,
    51.8 at FF (limit 100), top registers up to 502.4 ps at SS, root to
    partition pins 286.6 to 308.7 ps at SS and 252.8 to 254.5 at TT (limit
    245; at FF within it);
  - the VT share: 14.75% of 426,820 cells (partition 15.38% of 50,433);
    partition utilization 54.1%; the four-state reset checks pass at both
    levels on RTL and netlist; the partition's scan shift passes (8 chains,
    5,597 flops, 764 shift cycles); the top's scan shift passes (16 chains,
    49,173 flops, 3,139 shift cycles; about 75 minutes in Icarus);
    IR at 1.25 times peak passes (make check-ir): the partition 0.479% on VDD
    and 0.420% on VSS (limit 0.5%), the top 1.663% and 1.508% (limit 2.5%),
    summed 2.142% and 1.928% (limit 3%); the maps in runs/ir_*.png are this
    run's.

Where this leaves the cluster
-----------------------------

- Partition: channel run 9 with its ECOs, SIGNOFF PASS (27 passed), its skew
  and insertion within the plan's bounds at every corner.
- Top: the seventh top, SIGNOFF OPEN with only the tool: row open; timing
  closed at sign-off in both modes.
- Open in the project's own checks (signoff/pending): flat hold -3.8 ps at
  fast on one request-valid input, the cluster's flat skew at FF (113.2 ps
  against 100), and root to partition pin against the plan's 245 ps.
- Not done in this round: the seventh top was laid out on run 9's views from
  before the slew ECO, and the top's flow was not run again on the final
  views, so ``make`` from this commit would lay out a top that differs from
  it in the scan-enable arcs of the partition's views; ``make signoff`` from
  a clean checkout and ``make views`` as one command were not run.

Pictures
--------

.. image:: cluster_routed_seventh.png
   :width: 480

The seventh top's routed layout (the flow's final_all image);
cluster_worst_path_seventh.png is the flow's picture of its worst path.
