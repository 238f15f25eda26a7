Release 1.0
===========

Release 1.0 is commit a5cd8e9. Its layouts were built by ``make signoff`` at
commit 40658ca, whose build inputs are those of a5cd8e9: between the two,
only doc/, runs/, signoff/pending, the comment in scripts/signoff_all.sh, the
picture script scripts/cluster_picture.py and its make target changed. Each
figure below is from the runs named here, in one clean clone of the
repository with an empty build folder, on the build machine's 15 cores, with
signoff 1.6d.

The runs
--------

========================================  =========  ====================================
Step                                      Time       Verdict
========================================  =========  ====================================
1. make signoff at 40658ca                --         one command, started 07:16 UTC
(SIGNOFF_FLAGS="--release --record")
channel-final (synthesis to final GDS)    10,614 s   pass
channel-views                             417 s      pass
channel-signoff                           6 s        FAIL: sign-off refused the flags
cluster-final (synthesis to final GDS)    7,379 s    pass
cluster-signoff                           --         stopped at its start (12:22 UTC)
2. signoff run --record, channel          31 min     **SIGNOFF PASS, 28 passed**
(by hand, 40658ca, from 10:52 UTC)
3. make signoff at a5cd8e9                --         one command, started 12:23 UTC
(SIGNOFF_FLAGS=--release)
channel-final, channel-views,             3, 1 and   pass (up to date, nothing rebuilt)
cluster-final                             56 s
channel-signoff (--release)               1,072 s    **SIGNOFF PASS, 29 passed**
cluster-signoff (--release)               4,117 s    SIGNOFF FAIL, 28 passed: mutants,
                                                     record
check-flat-timing (func and shift,        2,945 s    pass
slow and fast)
check-clock-insertion-flat                1,140 s    pass
(SS, FF, TT)
checks (reset, SLVT share and             --         the cluster's scan shift still
outline, clock insertion, scan                       running at the stop; the rest
shift, pin order)                                    pass
check-ir (after the checks step)          --         not reached; run by hand: pass
========================================  =========  ====================================

The first invocation built both levels from synthesis without a stop. Its
two sign-off steps could not run: sign-off does not take ``--release``
together with ``--record`` ('CI and releases compare figures with the
record; write it in a run of your own'). The channel's sign-off step failed
at once; the top's would have failed the same way, and the own checks that
follow it need its parasitics, so the invocation was stopped when the top's
sign-off step started, with both layouts done. The partition was then signed
off with ``--record`` in the same clone (step 2), and ``make signoff`` ran
again with ``--release`` (step 3); its layout steps found every level up to
date by its input digests and the flow's own dependencies and rebuilt
nothing.

The partition
-------------

The release's partition is channel run 10 built again from synthesis: its
detailed route took the same violation counts pass by pass (1,703 after the
second pass, 0 at the end), and its sign-off figures equal channel run 10's
record to the last digit, so runs/signoff.csv did not change.

==========================================  ===========================
Figure (step 2, sign-off --record)          Release partition
==========================================  ===========================
verdict                                     SIGNOFF PASS, 28 passed
setup, SS / TT / FF (func)                  +7.5 / +125.8 / +154.9 ps
hold, SS / TT / FF (func)                   +29.1 / +19.5 / +10.1 ps
hold, SS / TT / FF (shift)                  +29.1 / +15.4 / +6.7 ps
clock skew (sign-off)                       56.3 ps
power at the peak run, TT                   27.12 mW (score macros 17.03)
static IR drop (sign-off)                   0.268%
synthesized / placed cells                  43,664 / 49,896
outline, utilization                        108.0 by 162.0 um, 54.2%
line / branch coverage                      98.9% / 97.7%
mutants caught (control)                    86.7% (90.0%)
==========================================  ===========================

In step 3, ``signoff run --release signoff/channel.toml`` (1,072 s) gave
**SIGNOFF PASS, 29 passed**
under the release bars: every check of step 2 and the record, whose 47
figures all lie within 2% of runs/signoff.csv.

The top
-------

The release top is laid out from synthesis on the release partition's views
with the flow's SDC timing scan_en's hold (runs/scan_enable_hold.rst). Its
tree stage repaired hold at 4,415 endpoints with 5,128 buffers (worst +19.6 ps
after repair, setup +90.4 ps, the flow's own with placement parasitics), the
global route left no overflow (setup +61.2 ps, hold +20.0 ps after repair),
detailed routing took 49 min 42 s on 8 threads and ended with 0 violations,
and the ECO stage's flat sessions (the flow's parasitics) read setup +12.0 ps
in func at slow, hold +10.1 ps in func and +3.6 ps in shift at fast, and
swapped one cell for slew. These are the eleventh top's figures too, which
was laid out from the tenth top's placement on 4 threads.

``signoff run --release signoff/cluster.toml`` in step 3 gave SIGNOFF FAIL,
28 passed, with two items failing:

- mutants: 25 of 30 caught (83.3% against 85%; control logic 18 of 20, 90%),
  the pending row cluster:mutants, whose reason starts with 'tool:'. Under
  the release bars an item on the pending list fails.
- record: runs/signoff.csv holds the top's figures of the seventh top's
  sign-off (power 394.34 mW on the earlier workload run, 20,328 timed
  endpoints, 8 exceptions, wait bound 109 cycles), because the top sign-offs
  since then ran with ``--only``, which records nothing. Six figures moved by
  more than 2% (power 223.07 mW, 25,085 timed endpoints, 7 exceptions, wait
  bound 97 cycles, cell area 3,122.9 um2, wire length 167,345 um), and four
  figures of the peak run are not in the file.

Every other check passed:

==========================================  ===================================
Figure (step 3, sign-off --release)         Release top
==========================================  ===================================
setup, SS / TT / FF (func)                  +70.9 / +200.9 / +274.5 ps
setup, SS / TT / FF (shift)                 +1,120.8 / +1,137.8 / +1,146.4 ps
hold, SS / TT / FF (func and shift)         +23.6 / +12.7 / +3.4 ps
clock skew (sign-off, the top alone)        49.2 ps
drc                                         0 violations (4,108 s)
lvs, routing, crossings (6 of 6)            pass
power at the peak run, TT                   223.07 mW: partitions 216.98, the
                                            top's own cells 6.09 (clock 2.71)
static IR drop (sign-off)                   0.925%
top cells synthesized / placed              14,109 / 21,557
die                                         490.8 by 372.6 um, 182,854 um2
line / branch coverage (cluster bench)      98.8% / 97.7%
bench: issue rate, wait from allocation,    1000 per mille, 97 cycles, 184 and
hammer stall of its own and the other port  0 cycles
==========================================  ===================================

The worst hold path at FF, in both modes, is a scan hop from gen_spine[3]'s
epoch pipeline into gen_spine[5]'s request pipeline (+3.4 ps); no path from
scan_en is among the worst of shift mode, where the tenth top missed by
17.6 ps (runs/scan_enable_hold.rst).

The own checks
--------------

The project's own checks ran in step 3 on the release layouts, with
sign-off's parasitics of both levels (make signoff; the pin-order and IR
checks also by hand in the same clone while the scan shift ran, see below).

======================================  =========================================
Check                                   Release figures
======================================  =========================================
flat timing, func, slow / fast          setup +12.0 / +361.7 ps, hold +23.7 /
                                        +10.1 ps: pass
flat timing, shift, slow / fast         setup +1,120.8 / +1,146.4 ps, hold +23.4
                                        / +3.6 ps: pass
partition clock, SS / TT / FF           insertion 268.4 / 212.9 / 186.8 ps (350),
                                        skew 79.4 / 71.8 / 69.0 ps (80): pass
top clock, SS / TT / FF                 root to partition pin 293.1 / 241.5 /
                                        214.1 ps (310); own skew 70.8 / 54.3 /
                                        45.4 ps: pass
cluster clock read flat, SS / TT / FF   root to any sink 514.2 / 426.5 / 382.5 ps
                                        (595), skew 91.2 / 82.9 / 86.8 ps (100):
                                        pass
four-state reset                        channel and cluster, RTL and netlist:
                                        pass
SLVT share                              15.55% of 49,896 partition cells, 14.98%
                                        of 420,725 cluster cells (28%): pass
outline                                 synthesized partition 49.8% of the
                                        108.0 by 162.0 um core: pass
scan shift, partition                   8 chains, 5,597 flops, 764 shift cycles:
                                        pass
scan shift, cluster                     16 chains, 49,173 of 49,173 scan flops on
                                        the chains; its simulation (about 3,140
                                        shift cycles) was still running at the
                                        stop, so no verdict
pin order                               162 partition pins and 2,073 cluster
                                        rows as in doc/pins: pass
IR at 1.25 times peak                   partition 0.429% VDD, 0.420% VSS (0.5%);
                                        top 0.858% / 0.711% (2.5%); sum 1.287% /
                                        1.131% (3%): pass (maps
                                        runs/ir_*.png)
======================================  =========================================

Hand-off views
--------------

``make views`` ran in the same clone at a5cd8e9 while the top's scan shift
ran (167 s, exit 0): its layout steps were up to date, it wrote the top's
SS, TT and FF Liberty views and its abstract (scripts/cluster_views.tcl), and
scripts/collect_views.sh gathered both levels' GDS, netlist, SPEF, final SDC,
LEF and Liberty views under build/views/channel and build/views/cluster.

What the release leaves open
----------------------------

- The top's release: its mutant item stays open (cluster:mutants, a tool:
  row: sign-off attempts no equivalence proof at the top, and every survivor
  changes no output that a legal input reaches, as the row gives), and the
  release bars do not accept an open item.
- The top's record: a top sign-off with ``--record`` on the release layout,
  then ``--release`` again, would bring runs/signoff.csv to the release top;
  neither ran in this session (about 70 minutes each).
- ``make signoff`` did not run uninterrupted as one command with both
  sign-offs: the first invocation's flags were refused by sign-off, as above.
