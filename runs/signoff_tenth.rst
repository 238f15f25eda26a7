Tenth round: corner-true macro timing, timed scan enable, peak power, trunk taps
================================================================================

Each figure below names its run. Sign-off figures are ``signoff run``'s
(signoff 1.6d); "the flow's own" are ORFS's reports or the project's flow
scripts.

What changed
------------

- The score macro is timed by run-time corner views scaled from its typical
  view (runs/macro_corner_views.rst). The partition was laid out again from
  the same netlist with them in the flow: channel run 10.
- Shift mode times scan_en from its port against scan_clk at both levels, and
  the partition's views carry its arcs.
- Both benches have a peak run, and sign-off's power item reads it; the score
  macros are held at 2 mW each. The own IR check reads sign-off's
  per-instance power at 1.25 times, with each partition fed through the
  top's vias onto its pins (runs/power_peak.rst, runs/checks.rst).
- The top's registers are grouped by partition column and clocked from that
  column's trunk tap (runs/cluster_column_groups.rst): the tenth top.
- The partition's views limit the slew and load of every boundary pin, so the
  top's flow repairs the test_mode net into the partitions.

Channel run 10
--------------

``signoff run signoff/channel.toml --record`` on build/channel (channel run
10 with its route ECO and its setup ECO by Vt swap, 335 cells to SLVT) at
commit 50ed59f's configuration gave **SIGNOFF PASS, 28 passed**.

=========================  ==============  ==============
Figure                     channel run 9   channel run 10
=========================  ==============  ==============
setup, SS                  +6.6 ps         +7.5 ps
hold, FF                   +11.7 ps        +6.7 ps (shift)
clock skew (sign-off)      50.0 ps         56.3 ps
power (TT)                 48.47 mW        27.12 mW
of it the score macros     37.65 mW        17.03 mW
IR drop (sign-off)         0.336%          0.268%
placed cells               50,433          49,896
utilization (sign-off)     54.5%           54.2%
=========================  ==============  ==============

Run 9's power is the earlier workload run with the kit's placeholder macro
energies; run 10's is the peak run's window (647 to 2,999 ns) with each macro
at 2 mW plus its view's leakage. The score macro's paths are in
runs/macro_corner_views.rst.

The tenth top
-------------

The top was laid out from synthesis on channel run 10's views (written with
scan_en free and every boundary pin limited) at commit ba45e27, with the
column-group clock tree: detailed route 2,600 s with 0 violations, setup
+61.2 ps at global route (the flow's own). Its ECO stage's flat sessions
(the flow's parasitics) read setup +12.1 ps in func at slow and hold +10.1 ps
in func at fast, swapped nothing for setup or func hold, and read hold
-10.6 ps in shift at fast, which its Vt swaps could not mend.

Sign-off ran without the drc group, which takes about an hour at the top and
would not have ended within this round (``signoff run signoff/cluster.toml
--only function,logic,timing,layout,lvs,lock,levels,goals``). Its results:

- Every item run passes except two. Hold in shift mode misses on the paths
  from the scan_en port to the SE pins of front-end flops: -14.3 ps at SS,
  -18.1 at TT and -17.6 at FF, 2 to 3 of 14,462 endpoints
  (gen_port[1].u_ingress.spare_data[55] the worst). The reset synchronizer's
  crossing in shift mode was unlisted.
- The crossing is now listed for shift mode (signoff/cluster.toml). A
  crossings run of its own on the same layout passes, 6 of 6.
- The hold miss stands in signoff/pending (cluster:slack) with its cause.
  Shift mode has timed scan_en since this round, with the port's -min 0
  counted from the register clock that at_mean_arrival picks (287.2 ps at
  FF). scan_en reaches the flop through two buffers at 329.6 ps, while the
  flop's clock, from column 0's tap and its group tree, arrives at 334.9 ps
  and needs 12.4 ps of hold and uncertainty on top. The top's flow cuts
  scan_en against clk, so its hold repair never saw these pins.
- The mutant item is open as before (25 of 30, the tool: row).

Own checks on channel run 10 and the tenth top
----------------------------------------------

With sign-off's extracted parasitics of both levels.

=================================  ============================================
Check                              Result
=================================  ============================================
cluster skew, flat                 91.1 ps at SS, 86.8 at FF (ninth top: 92.3,
                                   113.1); root to any sink 514.2 ps at SS
partition clock, own               insertion 268.4 ps at SS, 186.8 at FF, 212.9
                                   at TT; skew 79.4, 69.0 and 71.8 ps (limits
                                   350 and 80)
top clock, own                     root to partition pin up to 293.1 ps at SS,
                                   241.5 at TT, 214.1 at FF (limit 310); the
                                   top's own skew 70.7, 54.0 and 45.7 ps
SLVT share                         15.55% of the partition's cells, 14.98% of
                                   the cluster's 420,721 (limit 28%)
outline                            the synthesized netlist (5,893.4 um2 of
                                   cells, 2,247.2 of macros) is 49.8% of the
                                   core; die 108.0 by 162.0 um equals the
                                   outline rule's; 53.9% routed
four-state reset                   pass (req_ready high 130 cycles after reset)
pin order                          both levels equal doc/pins
IR at 1.25 times peak              partition VDD 0.429%, VSS 0.420% at 32.61 mW
                                   (share 0.5%); top VDD 0.859%, VSS
                                   0.711% at 268.52 mW (share 2.5%); sum
                                   1.288% and 1.131% (limit 3%); maps in
                                   runs/ir_*.png
flat timing                        func at slow: setup +12.1 ps, hold +23.4;
                                   func at fast: setup +361.2, hold +10.1
                                   (pass); shift mode was still running at
                                   the round's end and is not reported
=================================  ============================================

Scan shift through every chain was not run on these layouts this round: it
takes about 75 minutes and would not have ended within it. The ninth top's
run (runs/signoff_ninth.rst) is the last one.

Top sign-off figures (the tenth top, sign-off with --only as above): setup
+70.9 ps at SS and hold +3.2 ps at FF in func, shift setup +1,120.5 ps, power
223.06 mW at TT on the peak run (the eight partitions 216.98 mW at their own
run's figure), sign-off's own IR 0.925%, clock skew at the port registers
49.3 ps, 21,553 placed cells, 25 passed.

Other items of the closure
--------------------------

- Scan enable in shift mode: at the partition, 5,987 SE and clock-gate test
  enable endpoints are timed from scan_en, with setup +3,520.6 ps and hold
  +57.5 ps at SS (sign-off's timing group on channel run 9, and sta on its
  parasitics); the top's figures are above.
- Boundary limits: with the partition's views limiting every pin, the top's
  electrical item on the ninth top found test_mode at 499.0 ps into
  u_channel3 and four more pins over 320 ps. On the tenth top, laid out with
  those views, electrical passes 13 of 13.
- The top's mutants: the bench's score run catches control mutant 98 (18 of
  20 control mutants), and each of the five survivors is shown to change no
  output that a legal input reaches (signoff/pending).
- The wait bound at the top is measured from allocation at the partition: 97
  cycles against 512 (cluster bench).

Not run this round
------------------

Sign-off's drc group at the top, the scan shift simulation on the final
layouts, ``make signoff`` and ``make views`` as single commands, and
``signoff run --release`` at either level.
