Runs
====

=========================  =================  =========  =========  ===========  =========  ======  =========
Run                        Stage reached      WNS ps     TNS ns     Hold ps      Overflow   DRC     Area um2
=========================  =================  =========  =========  ===========  =========  ======  =========
channel run 1, depth 32    detailed place,    -81.8      -24.3      -0.8 (ideal  0.0988     --      9,703
                           failed DPL-0033                          clock)
channel run 2, depth 32    detailed place     -0.4       not kept   not kept     0.0992     --      9,563
channel run 3, depth 24    detailed place     +0.5       0          +0.8 (ideal  0.0998     --      8,308
                                                                    clock)
channel run 4, depth 24    global place,      --         --         --           0.0986     --      8,271
                           checks failed
channel run 4 restarted    detailed place     -0.3       -0.0003    -0.1 (ideal  0.0986     --      8,273
                                                                    clock)
channel run 5, depth 24    clock tree         -78.1      -1.17      +19.7        --         --      9,071
                           (old budget)
channel run 5              global route       +6.1       0          +36.6 (SS)   0          --      9,071
channel run 5              detailed route,    --         --         --           --         4,411   --
                           stopped in the
                           third pass
channel run 6              global route by    -123.8     -1.31      --           0          --      --
                           layer (flow, old
                           budget)
channel run 6              detailed route,    -39.2      -0.53      met (SS,     --         1       9,152
                           final (sign-off)                         TT, FF)
channel run 6 with the     final, Vt-swap     +5.5       0          +7.6 (SS,    --         1       --
setup ECO                  ECO (sign-off)                           TT, FF)
channel run 7, depth 24    clock tree         +2.3       --         +19.2        --         --      --
channel run 7              global route       -4.6       --         +18.0        0          --      --
channel run 7              detailed route,    --         --         --           --         2,113   --
                           three of six
                           passes (killed)
channel run 7 with the     final, Vt-swap     +7.0       0          +6.4 (SS,    --         10      9,110
setup ECO                  ECO (sign-off)                           TT, FF)
channel run 7 with the     route ECO, final,  +8.0       0          +0.6 (FF)    --         0       9,110
route and setup ECOs       Vt-swap ECO
                           (sign-off, PASS)
cluster, tree-stage        placed, ideal      +262       0          --           --         --      --
views                      clocks
cluster                    clock tree         +127.8     0          +19.4        --         --      --
cluster                    global route       +141.6     0          +19.2        0          --      --
cluster                    detailed route,    met        0          -12.8 (FF)   --         0       --
                           final (sign-off,
                           routed partition
                           views)
second top, routed         global route       met        0          +20.0        0          --      --
partition views
second top                 detailed route,    met        0          met (SS,     --         67      --
                           final (sign-off,                         TT, FF)
                           channel run 6 ECO
                           views)
third top                  global route       +25.8      0          +18.8        0          --      --
third top                  detailed route,    +20.5      0          +0.3 (FF)    --         0       --
                           final (sign-off,
                           channel run 7
                           views)
third top                  final (sign-off,   +20.0      0          +0.3 (FF)    --         0       --
                           views of run 7
                           with its ECOs)
third top with its setup   final, Vt-swap     +50.9      0          +0.3 (FF)    --         0       --
ECO                        ECO (sign-off,
                           views of run 7
                           with its ECOs)
fourth top (make signoff   clock tree         +76.7      0          +17.0        --         --      --
at bc1e0bc)
fourth top                 global route       +46.3      0          +19.9        0          --      --
fourth top                 detailed route,    +55.5      0          -12.5 (FF)   --         0       --
                           final (sign-off,
                           run 7's views)
channel run 8, gates       clock tree         -1.9       --         +19.8        --         --      --
split (12 a gate)
channel run 8              global route       -31.6      --         --           0          --      --
channel run 8              detailed route,    +7.3       0          --           --         0       --
                           route ECO and
                           Vt-swap ECO
                           (flow's own)
channel run 9, ICGx4       clock tree         -1.9       --         +19.8        --         --      --
copies, 12 a gate
channel run 9              global route       -3.6       --         --           0          --      --
channel run 9 with its     final, Vt-swap     +6.6       0          +11.7 (FF)   --         0       --
route ECOs (signal slew)   ECO (sign-off,
                           PASS)
fifth top (port hold,      clock tree         +76.7      0          +18.2        --         --      --
run 7's views)
fifth top                  global route       +65.8      0          +19.6        0          --      --
fifth top                  detailed route,    +69.4      0          +6.0 (FF)    --         0       --
                           final (sign-off)
sixth top (run 9's views,  clock tree         +56.5      0          +19.5        --         --      --
resistance-aware route)
sixth top                  global route       +8.6       0          +19.6        0          --      --
sixth top                  detailed route,    met        0          -13.4 (FF)   --         0       --
                           final (sign-off,
                           stopped after
                           slack)
seventh top (register      clock tree         +28.0      0          +19.5        --         --      --
offset 185 ps)
seventh top                global route       +2.6       0          +19.6        0          --      --
seventh top                detailed route,    +64.6      0          +0.4 (FF)    --         0       --
                           final (sign-off,
                           OPEN: tool: row)
eighth top (port hold at   clock tree         +78.2      0          +19.8        --         --      --
every partition input)
eighth top                 global route       +87.1      0          +19.8        0          --      --
eighth top                 detailed route,    --         --         -6.6 (flat,  --         0       --
                           ECO flat sessions             FF)
                           (flow's own)
ninth top (80 ps at        clock tree         +78.2      0          +19.8        --         --      --
output buffers)
ninth top                  global route       +87.1      0          +19.8        0          --      --
ninth top with its slew    detailed route,    +58.1      0          +2.2 (FF)    --         0       --
ECO                        final (sign-off)
ninth top rebuilt by make  detailed route,    +58.1      0          +2.2 (FF)    --         0       --
signoff in a clean clone   final (sign-off)
channel run 10, score      clock tree         -6.2       --         +19.9        --         --      --
macro corner views
channel run 10             global route       -17.3      --         --           0          --      --
channel run 10 with its    final, Vt-swap     +7.5       0          +6.7 (FF)    --         0       8,806
ECOs                       ECO (sign-off)
column-group tree on the   clock tree         +76.3      0          +19.9        --         --      --
ninth top's placement
trial top, column groups,  detailed route     --         --         --           --         --      --
on run 9's views           (not finished)
tenth top, on channel run  final (sign-off    +70.9      0          -17.6 (FF,   --         --      --
10's views                 --only)                                  shift)
eleventh top: the tenth    clock tree         +90.4      --         +19.6        --         --      --
top's placement, scan_en
hold timed in the flow
eleventh top               global route       +61.2      --         +20.0        0          --      --
eleventh top               final, Vt-swap     +70.9      0          +3.4 (FF,    --         --      --
                           ECO (sign-off                            func and
                           --only timing)                           shift)
channel run 11, repaired   global route       -21.8      --         --           0          --      --
RTL, die from the netlist
channel run 11             final, Vt-swap     +5.1       0          -3.1 (FF)    --         0       9,242
                           ECO (sign-off)
channel run 12, frozen     global route       -31.4      --         --           0          --      --
outline, split SE nets
channel run 12             final, Vt-swap     +1.0       0          +10.9 (FF)   --         0       9,366
                           ECO (sign-off)
twelfth top, on channel    global route       +15.8      --         --           0          --      --
run 12's views
twelfth top                final, Vt-swap     +46.0      0          -8.3 (FF,    --         0       --
                           ECO (sign-off)                           func and
                                                                    shift)
channel run 12 with the    final, Vt-swap     +3.4       0          +2.2 (FF)    --         0       9,366
strap ECO                  ECO (sign-off)
thirteenth top, on the     global route       +11.3      --         +39.4        0          --      --
strap ECO's views
thirteenth top             final, Vt-swap     +21.5      0          +7.7 (FF,    --         0       --
                           ECO (sign-off)                           func and
                                                                    shift)
channel run 13             global route,      -57.8      --         +10.6        0          --      --
                           clock balance
channel run 13             final, Vt-swap     +0.5       0          +6.4 (FF)    --         0       9,438
                           and gate ECO
                           (sign-off)
fourteenth top, on run     global route       +4.9       --         +39.3        0          --      --
13's views
fourteenth top             final, Vt-swap     +62.4      0          +20.1 (FF,   --         0       --
                           ECO (sign-off)                           func and
                                                                    shift)
channel run 14, lead       global route,      +0.0       --         +2.0         0          --      --
direction                  clock balance
channel run 14             final, Vt-swap     +5.7       0          -0.2 (FF)    --         0       9,190
                           ECO (sign-off)
channel run 14 with the    final, Vt-swap     +5.7       0          +5.4 (FF)    --         0       9,190
hold swap                  and hold swap
                           (sign-off)
fifteenth top, on run      global route       +46.7      --         +38.4        0          --      --
14's views
fifteenth top              final, Vt-swap     +65.0      0          +2.3 (FF,    --         0       --
                           ECO (sign-off)                           func and
                                                                    shift)
channel run 15, urgent     global route,      -53.9      --         +20.0        0          --      --
over-budget hits           clock balance
channel run 15             final, Vt-swap     +5.8       0          +12.1 (FF)   --         0       9,327
                           ECO (sign-off)
sixteenth top, on run      global route       +13.7      --         +38.9        0          --      --
15's views
sixteenth top              final, Vt-swap     +45.5      0          +10.6 (FF,   --         0       --
                           ECO (sign-off)                           func and
                                                                    shift)
=========================  =================  =========  =========  ===========  =========  ======  =========

WNS and TNS are setup at SS after placement; run 2's WNS is the flow's own
figure, and its database was replaced by run 3 before it was reported. The
overflow is the global placer's final density overflow, or the global
router's for run 5. Run 5's global-route figures use propagated clocks and
wires estimated from placement, with the 25% scan_out budget
(channel_route.rst). DRC is the detailed router's violation count. Area is
cells and macros. Run 6's global-route line is the flow's own repair report
(global-route parasitics, tree-stage SDC with the 40% scan_out budget); its
final line and the cluster's final line are sign-off's (runs/signoff_first.rst).
Run 7's clock-tree and global-route lines are the flow's own (placement
estimate, then global-route parasitics; hold against the 20 ps margin);
the ECO line and the second top's final line are sign-off's
(runs/signoff_second.rst).
Run 7's final line and the third top's are sign-off's (runs/signoff_third.rst),
and so is the line of run 7 with both ECOs (runs/signoff_fourth.rst);
the third top's global-route line is the flow's own (global-route parasitics,
hold against the 20 ps margin).
The line of the third top with its setup ECO is sign-off's (runs/signoff_fifth.rst).

The fourth top's lines and channel run 8's are from the sixth round
(runs/signoff_sixth.rst): the tree and global-route lines are the flow's own
(placement estimate, then global-route parasitics; run 8's global-route
figure is the flow's clock slack report), the fourth top's final line is
sign-off's, and run 8's last line is the flow's own after its setup ECO
(407 cells to SLVT, the flow's extracted parasitics).

The lines of channel run 9 and of the fifth, sixth and seventh tops are from
the seventh round (runs/signoff_seventh.rst): the tree and global-route lines
are the flow's own (placement estimate, then global-route parasitics; run 9's
global-route figure is the flow's clock slack report, the tops' hold is the
worst after repair against the 20 ps margin), and the final lines are
sign-off's. The sixth top's sign-off was stopped after its slack check, so
its setup is given only as met.

The eighth and ninth tops' lines are from the eighth round
(runs/signoff_eighth.rst): the tree and global-route lines are the flow's own
(placement estimate, then global-route parasitics; hold is the worst after
repair against the 20 ps margin), the eighth top's last line is the flat hold
of its ECO stage's sessions with the flow's parasitics (it was not signed
off), and the ninth top's final line is sign-off's after its slew ECO.

The last line is from the ninth round (runs/signoff_ninth.rst): make signoff
in a clean clone built the top again from synthesis at commit 1e52fe9, with
the same final netlist and DEF as the ninth top, and sign-off's figures are
those of its third invocation.

The tenth round's lines (runs/signoff_tenth.rst): channel run 10 is run 9's
netlist laid out again with the score macro's corner views in the flow; its
final line is sign-off's. The column-group tree line is the tree stage run
again on the ninth top's placement (runs/cluster_column_groups.rst). The
trial top was stopped before its final stage, and only its routed clock was
read.

The eleventh round's lines (runs/scan_enable_hold.rst): the eleventh top is
the tenth top's placement laid out again from the tree stage on 4 threads,
with the flow's SDC timing scan_en's hold; its tree and global-route lines
are the flow's own (hold after repair against the 20 ps margin), its last
line sign-off's timing group. Neither the tenth nor the eleventh top has a
sign-off drc figure (the group was not run).

The repair round's lines (runs/scheduler_repairs.rst): channel runs 11 and 12
carry the repaired RTL; run 11's die was sized from its netlist (18,394 um2)
and run 12's is the frozen outline. Their global-route lines are the flow's
own after repair (scan_en timed against clk in the flow's SDC), their final
lines sign-off's with ``--record``. The area of these runs is cells and
macros at sign-off. The twelfth top's final line is sign-off's with
``--record``, drc included. Channel run 12 with the strap ECO is run 12's
routed database through the new ECO and final stages; its line and the
thirteenth top's final line are sign-off's with ``--record``, and the
thirteenth top's global-route line is the flow's own against its 40 ps hold
margin.

This round's lines (runs/clock_balance.rst): channel run 13 is built from
synthesis with the clock balance after global routing. Its global-route line
is the flow's own after the balance and its repair, its final line
sign-off's with ``--record``. The fourteenth top's global-route line is the
flow's own against its 40 ps hold margin, and its final line sign-off's with
``--record``.

The lead-direction round's lines (runs/lead_direction.rst): channel run 14 is
built from synthesis with the lead direction of the column hold. Its
global-route line is the flow's own after the clock balance and its repair,
its final lines sign-off's with ``--record``, before and after the final
stage's hold swap of one register. The fifteenth top's global-route line is
the flow's own against its 40 ps hold margin, and its final line sign-off's
with ``--record``, after its GDS was merged again with the swapped
partition's.

The urgent over-budget hits round's lines (runs/over_budget_hits.rst):
channel run 15 is built from synthesis with over-budget row hits urgent. Its
global-route line is the flow's own at the end of the stage, where scan_en is
timed against clk from the 60% input budget: the repair after the clock
balance had ended at +0.2 ps, the stage's closing figure, after the hold
repair, reads -53.9 ps (its path was not read), and the final stage's Vt
swaps brought the flow's figure to +5.8 ps. Its final line is
sign-off's with ``--record``, with the final stage's Vt swaps and no hold
swap. The sixteenth top's global-route line is the flow's own against
its 40 ps hold margin, and its final line sign-off's with ``--record``.
