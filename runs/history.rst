Project history to the ninth round
==================================

The README's status and command notes as they stood after the ninth round
(commit 11b1ac3), kept here when the README was cut down to the block's
current state. Figures are those of channel run 9 and the ninth top.

Status
~~~~~~

The partition is signed off. The top's sign-off passes every check but one,
the mutant item, which stays open as a tool: row (below), so the cluster is
not signed off. The RTL is frozen (see the specification), apart from one change at
the top that a sign-off report called for: the reserved command bits are
driven as constants there (runs/cluster_route.rst). Both levels have been
taken to GDS and run through the sign-off command in nine rounds
(runs/signoff_first.rst to runs/signoff_ninth.rst).

The partition in use is channel run 9 with its route ECOs and its setup ECO
by Vt swap (build/channel): the clock gates split into ICGx4 copies of at
most 12 registers, the tree built from the clock port only
(runs/clock_gate_split.rst), and one scan-enable buffer moved to the middle
of its 106 flops by the route ECO, whose slew read 354.1 ps at TT against
320 before (runs/signoff_seventh.rst). ``signoff run signoff/channel.toml``
gives SIGNOFF PASS, 27 passed, with setup +6.6 ps at SS and hold +11.7 ps at
FF, and its figures are recorded in runs/signoff.csv. Its clock skew is 74.2
ps at SS, 61.3 at TT and 57.5 at FF, within the plan's 80 (run 7: 150.0 at
SS), and its insertion 265.0 ps at SS, within 350. ``make signoff``, begun
in a clean clone at commit 0d0cc4e with an empty build folder, built the
partition again in 2 h 25 min with the same netlist and Liberty views, byte for
byte, and its sign-off gave SIGNOFF PASS with the same figures
(runs/signoff_eighth.rst); the same clone then built the top and ran both
sign-offs and the own checks (runs/signoff_ninth.rst).

The top in use is the ninth top (build/cluster), laid out from synthesis on
run 9's final views with a hold margin at every boundary pin
(flow/cluster/port_hold.tcl: 55 ps at the partition inputs and at pins fed
from input ports, 80 ps at the buffers that drive output ports, with the
placement estimate), resistance-aware global routing, its registers clocked
185 ps after the mean partition clock pin, and one BUFx3 taken to SLVT by the
ECO stage's slew step (flow/cluster/eco_slew.tcl; its 115 um net read 320.1 ps
against 320 before). Its sign-off (``signoff run signoff/cluster.toml``, with
--record) meets setup (+58.1 ps at SS) and hold (+2.2 ps at FF) in both
modes, and electrical, drc, lvs, routing, ir and levels pass; it gives SIGNOFF
OPEN, 28 passed, with only the mutant item open, as its tool: row (25 of 30
caught, 83.3% against 85%), and its figures are recorded in runs/signoff.csv
(runs/signoff_eighth.rst). Earlier tops' boundary misses are gone: the
fourth's on the pause inputs (-12.5 ps at sign-off), the seventh's on a
request-valid input (-3.8 ps read flat) and the eighth's on output ports
(-6.6 ps read flat). ``make signoff`` in a clean clone built the ninth top
again from synthesis (commit 1e52fe9), with the same final netlist and DEF,
and its sign-off there gave the same SIGNOFF OPEN, 28 passed
(runs/signoff_ninth.rst).

The tool: row: the command replaces a mutant that its proof shows to change
no output, but at the top it does not try: signoff 1.6d, run again in the
eighth round (659 s), notes 'survivors were not tried for differences that no
output uses: the design is too large', and so it did in the ninth, within
``make signoff`` (an earlier run's proofs ended at their
CPU limit with the 64 score memories in the model), so two survivors that
change nothing stay: a tally node that is constant 0 at a queue depth of 24,
and a term that another term implies. The project's stand-in, ``make
check-mutant-proofs``, proves both equivalent at module scope, and refuses
two mutants that do change an output (``make check-mutant-proofs-cases``).
The other three survivors were read in the RTL and no legal input was found
that reaches them; that is not a proof.

The project's own checks on the ninth top and channel run 9 (sign-off's
parasitics of both levels) still miss two items, listed in signoff/pending:
the cluster's skew read flat is 113.1 ps at FF against 100 (92.3 ps at SS and
96.5 at TT pass), and root to partition pin is 282.0 to 300.0 ps at SS (up to
247.2 at TT) against the plan's 245. A probe that moved six clock cells of
the ninth top to other Vt flavours read 87.0 ps at SS and 103.3 ps at FF: by
its figures no Vt choice closes FF, since RVT adds a third as much delay at FF
as at SS (runs/signoff_ninth.rst). Flat timing passes in both modes at both
corners (hold +12.7 ps in func and +12.4 ps in shift at fast). Root to any
sink, read flat, is 514.9 ps at SS, within the specification's 595, and the
partition's and the top's own skew pass at every corner. Scan shift through
all 16 top chains (49,173 flops) and the 8 partition chains passes, and so do
IR at 1.25 times peak (sum 2.14% on VDD against 3%), the SLVT share and the
four-state reset checks.

Every open item is listed in signoff/pending, the single list that the
sign-off command reads, and each miss of the project's own checks stands
there under a key without a colon.

Targets and results
~~~~~~~~~~~~~~~~~~~~

Figures from the partition bench and the cluster bench come from
``signoff run signoff/NAME.toml --only lock,design,bench`` at commit f76d6b1;
coverage from ``--only coverage`` at commit dfbb9b5; layout figures from the
run named beside them (see runs/table.rst and runs/signoff_first.rst). Figures that rest on estimated
wires, the typical-only score macro or the estimated partition abstract are
estimates.

========================================  ==================  ==============================================
Target                                    Limit               Measured (run)
========================================  ==================  ==============================================
core clock at SS, partition               1,176 ps            setup +6.6 ps, hold +11.7 ps at FF, met at
                                                              SS, TT and FF (sign-off, channel run 9 with
                                                              its route and setup ECOs)
core clock, top on the partition's views  1,176 ps            setup +58.1 ps, hold +2.2 ps at FF, met in
                                                              both modes (sign-off, ninth top on channel
                                                              run 9)
core clock, whole cluster flat            1,176 ps            func: setup +6.6 ps, hold +15.4 ps at slow;
                                                              setup +333.8 ps, hold +12.7 ps at fast;
                                                              shift: hold +46.5 ps at slow, +12.4 ps at
                                                              fast (check-flat-timing, ninth top and
                                                              channel run 9)
partition cells                           about 26,000        43,664 synthesized at depth 24, 50,433 routed
                                                              (channel run 9 with its ECOs)
top cells (own)                           about 15,000        14,109 synthesized, 23,247 routed (ninth
                                                              top)
issue rate, u_channel3 and u_channel7     1000 per mille      1000 (cluster bench, test=throughput)
first command after partition port        7 cycles            6 (channel bench, test=latency)
worst wait, never over budget             512 cycles          278 (channel bench, test=workload)
SLVT share of cells                       28%                 14.76% of 426,711 (check-vt-share, ninth
                                                              top and channel run 9; partition 15.38%)
partition utilization                     50%                 54.1% routed, cells and macros over the core
                                                              (check-vt-share, channel run 9 with its ECOs)
partition clock insertion                 350 ps              265.0 ps at SS (channel run 9 with its ECOs)
partition clock skew                      80 ps               74.2 ps at SS, 61.3 at TT, 57.5 at FF,
                                                              counting clock gate and macro pins
                                                              (check-clock-insertion, channel run 9)
top root to partition clock pin           245 ps              282.0 to 300.0 ps at SS, up to 247.2 at TT
                                                              (ninth top, sign-off's parasitics)
top root to any top register              595 ps              493.2 ps at SS (ninth top); the top's own
                                                              skew 59.4 ps at SS
top root to any sink, flat                595 ps              514.9 ps at SS (check-clock-insertion-flat,
                                                              ninth top and channel run 9)
cluster clock skew, flat                  100 ps              92.3 ps at SS, 113.1 ps at FF, counting
                                                              clock gate and macro pins
                                                              (check-clock-insertion-flat, ninth top)
static IR at 1.25 times peak, partition   0.5%                0.48% VDD, 0.42% VSS, routed grid (check-ir,
                                                              channel run 9 with its ECOs)
static IR at 1.25 times peak, top         2.5%                1.66% VDD, 1.51% VSS, routed grid (check-ir,
                                                              ninth top)
static IR at 1.25 times peak, sum         3%                  2.14% VDD, 1.93% VSS (check-ir, ninth top
                                                              and channel run 9)
line and branch coverage                  90%                 98.9% and 97.7% partition, 98.8% and 97.7% top
mutants caught, partition / top           85% of 30           87% / 83% (sign-off runs of channel run 9
                                                              with its ECOs and of the ninth top; the
                                                              top's row is a tool: row)
========================================  ==================  ==============================================

The clock, IR, VT and flat-timing figures come from the project's own checks
on the final databases of channel run 9 (with its route and setup ECOs) and
of the ninth top, with sign-off's extracted parasitics of both levels
(runs/signoff_eighth.rst; the earlier layouts' figures are in
runs/checks.rst and runs/signoff_fifth.rst to runs/signoff_seventh.rst).

The partition is about 1.7 times the planned cell count at the smallest
queue depth, so its outline is 108.9 by 163.6 um instead of the planned 91 by
136 um, and the top grows with it (see runs/channel_synthesis.rst and
runs/cluster_floorplan.rst).

Tools
~~~~~~~~~~~~~~~~~~~~

The project needs the installed tools: ``signoff`` (the sign-off command,
which judges every level), OpenROAD-flow-scripts with OpenROAD and Yosys,
Verilator, Icarus Verilog, KLayout and, for ``make model`` only, rumur.

Test command
~~~~~~~~~~~~~~~~~~~~

``make ci`` runs what CI runs (``.ci/run`` calls it): both benches, their
mutants and coverage, the stand-in proofs of the top's two equivalent
survivors with their two bad inputs, the partition flow through detailed placement with its
flow and floorplan checks, and early sign-off of the placed partition and of
the top's netlist. It took 33 minutes on a clean clone with the machine to itself, 56
minutes at commit 46a6684 beside sign-off runs, 45 minutes at commit
267a68c beside two detailed routes, 49 minutes at commit d58d1e3 beside
sign-off runs and flat timing, 33 minutes at commit e742061 beside a
detailed route, 30 minutes at commit 16c3ec2 beside the top's sign-off
run and 42 minutes at commit fbfe516 beside another (12 of 12 steps each
time), then 34 minutes at commit ef2ca39 and 37 minutes at commit c4b17ac
beside the partition's sign-off run with the stand-in mutant proofs added
(13 of 13), 32 minutes at commit a4a4c37 and 30 minutes at commit
65a40c2 beside detailed routes and sign-off runs (13 of 13), and 31 minutes at
commit 5134f5a beside the top's final stage (13 of 13) and 43 minutes at commit 3f0502d beside the top's sign-off and the flat checks (13 of 13), and 32 minutes at commit 69466bb (13 of 13), and 31 minutes at commit e81996a beside the ninth top's sign-off and 28 minutes at commit 65d477d (13 of 13 each), and 30 minutes at commit c3510a7 beside the own checks (13 of 13), most of it in the
partition's synthesis and placement. ``make model`` runs the Murphi models (outside CI),
``make checks`` the project's own checks on built layouts (with
``check-ir`` and ``check-flat-timing``), ``make signoff`` every level to GDS
with the sign-off command and the own checks, and ``make views`` the
hand-off views. ``make signoff`` ran once as a single command, at commit
bc1e0bc on the build cache, in 214 minutes: the partition's stages were up to
date by their input digests and were not rebuilt, the top was laid out again,
and it ended with 4 steps passed and 4 failed (runs/signoff_sixth.rst). In a
clean clone with an empty build folder it ran in three invocations: at commit
0d0cc4e the partition's steps (channel-final 8,721 s, channel-views 188 s, the
partition's sign-off 728 s, SIGNOFF PASS), stopped in the top's global route;
at commit 1e52fe9 the top's layout (cluster-final 4,510 s, the ninth top's netlist and DEF byte
for byte), stopped in the top's drc once the own checks were seen to start
before sign-off's parasitics existed; and at commit 3fa8e66, with every layout
stage up to date, both sign-offs and the own checks in 112 minutes: 6 steps
passed and 2 failed, the failures being the two misses in signoff/pending
(runs/signoff_ninth.rst). From an empty build folder the command takes about
5 h 35 min here; it has not run as one uninterrupted invocation. ``make
views`` ran once as one command, in the same clone at commit c3510a7, in 116
s: both levels' GDS, netlist, SPEF, SDC, LEF and SS, TT and FF Liberty views
under build/views (the cluster's LEF and Liberty views from
scripts/cluster_views.tcl, one session a corner).

Release 1.0 (eleventh round): ``make signoff`` ran once from synthesis as one
command in a clean clone with an empty build folder at commit 40658ca (both
layouts in 18,410 s: channel-final 10,614 s, channel-views 417 s,
cluster-final 7,379 s); its two sign-off steps were refused by sign-off,
which does not take --release with --record, and it was stopped at the top's
sign-off step. ``make signoff SIGNOFF_FLAGS=--release`` then ran again in the
same clone at a5cd8e9 with every layout step up to date, and ``make views``
in 167 s (runs/release_1_0.rst). The CI rehearsal on a clean clone with an
empty environment passed 14 of 14 steps at 40658ca in 2,779 s, beside the
release run.
