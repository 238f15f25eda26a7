Ninth round: make signoff in a clean clone, make views, and a skew probe
========================================================================

Each figure below names its run. Sign-off figures are ``signoff run``'s
(signoff 1.6d); "the flow's own" are ORFS's reports or the project's flow
scripts. Times are wall-clock seconds on this machine (15 cores, 48 GB).

make signoff in a clean clone
-----------------------------

One clone of the repository, with an empty build folder, served three
invocations of ``make signoff`` in turn. Each stage of the partition is redone
when its inputs' digest changes, the top's ORFS stages when their inputs are
newer; between the commits below no input of the partition's stages changed,
and the top's build folder was emptied before the second invocation.

1. Commit 0d0cc4e (the eighth round, runs/signoff_eighth.rst): channel-final
   8,721 s, channel-views 188 s, the partition's sign-off 728 s (SIGNOFF
   PASS, 27 passed); stopped in the top's global route.
2. Commit 1e52fe9, which starts the own checks beside the top's sign-off and
   runs the top's ECO stage once for each final report: channel-final 2 s and
   channel-views 0 s (up to date by their digests), the partition's sign-off
   625 s (SIGNOFF PASS), cluster-final **4,510 s** (the top from synthesis to
   its ECO stage: synthesis to placement 12 minutes, tree 3 minutes, global
   route 6, detailed route 26 with 0 violations, final report 8, the ECO stage
   20, whose flat sessions read setup +6.6 ps and hold +12.7 ps in func at
   fast, with one slew swap). The top it built is the ninth
   top byte for byte: its final netlist and DEF equal build/cluster's (the
   SPEF differs only in its date line), and the ECO stage chose the same
   swap (place2070 to BUFx3_ASAP7_75t_SL). The own checks started 10 s into
   the top's sign-off, before any parasitics were written: the script had
   waited for sign-off's placement folder, which sign-off makes before it
   fills it. The flat timing sessions failed on the missing files, as they
   must. The invocation was stopped in the top's drc.
3. Commit 3fa8e66, which waits for sign-off's parasitics item in its log:
   **6 steps passed, 2 failed, 112 minutes** (the two failures are the known
   misses of signoff/pending):

   ==========================  ========  =======================================
   step                        seconds   result
   ==========================  ========  =======================================
   channel-final               1         up to date
   channel-views               1         up to date
   cluster-final               33        up to date; the ECO kept (eco.done),
                                         the GDS merged again from the same DEF
                                         (ORFS's merge target always runs)
   channel-signoff             654       SIGNOFF PASS, 27 passed
   cluster-signoff             3,529     SIGNOFF OPEN, 28 passed, open: mutants
                                         (the tool: row); drc 3,518 s
   check-flat-timing           2,164     pass: func slow setup +6.6, hold +15.4;
                                         func fast hold +12.7; shift slow hold
                                         +46.5; shift fast hold +12.4 ps
   check-clock-insertion-flat  1,176     FAIL: skew 113.1 ps at FF (92.3 at SS,
                                         96.5 at TT pass); root to any sink
                                         514.9 ps at SS
   checks                      5,964     FAIL: root to partition pin 282.0 to
                                         300.0 ps at SS and 247.2 at TT against
                                         245; the rest pass
   ==========================  ========  =======================================

   The checks began 111 s into the top's sign-off. Under checks: the
   four-state reset checks pass at both levels on RTL and netlist; VT share
   15.38% of 50,433 cells (partition) and 14.76% of 426,711 (cluster);
   the partition's clock skew 74.2, 61.3 and 57.5 ps at SS, TT and FF
   (insertion 265.0 ps), the top's own 59.4, 43.9 and 40.9 ps; scan shift
   through the partition's 8 chains (5,597 flops, 764 shift cycles) and the
   top's 16 (49,173 flops, 3,139 shift cycles); IR at 1.25 times peak: the
   partition 0.479% on VDD and 0.420% on VSS, the top 1.663% and 1.508%,
   summed 2.142% and 1.928% (limit 3%). Every figure equals the eighth
   round's for the ninth top.

The whole command from an empty build folder therefore takes about 5 h 35
min here: 8,909 s for the partition's layout and views, 4,510 s for the top's,
and about 6,700 s for the two sign-offs and the checks beside the top's
sign-off. It has not been run as one uninterrupted invocation.

make views
----------

From commit c3510a7 ``make views`` also writes the cluster's own views
(scripts/cluster_views.tcl: an abstract LEF, and one Liberty view a corner,
each corner in a session of its own, timed with the flow's parasitics and the
partition's views of that corner, from the SDC without set_driving_cell). Run
once as one command in the same clone after the third invocation: **116 s**,
exit 0. channel-final, channel-views and cluster-final were up to date (the
ECO kept), the cluster views took about 90 s, and build/views holds for each
level the GDS, netlist, SPEF, SDC, LEF and the SS, TT and FF Liberty views
(the cluster's clk to cmd0_valid at the smallest load: 660.7, 506.8 and 423.8
ps). The partition's GDS has no score macro shapes: the fakeregfile_128x64
macro has no GDS (GDS_ALLOW_EMPTY).

The mutant item at the top, tried again
---------------------------------------

In the third invocation's sign-off (989 s for the item): the same 25 of 30
caught (83.3%, bar 85%) and the same note, 'survivors were not tried for
differences that no output uses: the design is too large'. The tool: row
stays.

A skew probe on the ninth top
-----------------------------

The cluster's flat skew misses at FF (113.1 ps) from the top's earliest sinks
(request-buffer gate copies, 263.0 ps) to u_channel5's latest flop (376.2
ps), while at SS the partitions' own spread and the pins' (282.0 to 300.0 ps)
set it. A copy of the ninth top's database had six clock cells moved to other
Vt flavours of the same footprint, so that the wires and sign-off's parasitics
stay valid: clock_register_delay_1 to 4 (BUFx4f) from LVT to RVT, and
clock_trunk_east and clock_column_3 (BUFx16f) from SLVT to LVT. Read with the
ninth top's sign-off parasitics (the clock check's top part, then make
check-clock-insertion-flat on the copy):

- partition pins 297.1 to 300.0 ps at SS (282.0 to 300.0 before);
- the top's registers 31.4 ps later at SS (493.2 to 524.6 ps) but only
  9.8 ps later at FF (303.9 to 313.7 ps);
- flat skew **87.0 ps at SS** (92.3 before) and **103.3 ps at FF** (113.1
  before);
- 80 of the top's 4,749 clock sinks lie under 281 ps at FF, the arrival that
  95 ps of skew would need.

RVT adds about a third as much delay at FF as at SS, and each partition's
sinks, behind the wire-heavy trunk, keep 0.73 of theirs, so by these figures
no choice of Vt flavours reaches 100 ps at FF without breaking it at SS. The
probe was not kept in the flow; the register branch would need delay that
scales between corners as wires do (a wire-dominated delay line, or the gate
copies driven later). The pending row records it.

Where this leaves the cluster
-----------------------------

- Partition: channel run 9 with its ECOs, SIGNOFF PASS (27 passed), rebuilt
  from a clean clone with the same netlist and views.
- Top: the ninth top, rebuilt by make signoff with the same netlist and DEF;
  SIGNOFF OPEN with only the mutant item open, as its tool: row.
- Own checks still missed (signoff/pending): flat skew at FF (113.1 ps
  against 100) and root to partition pin against the plan's 245 ps.
- CI rehearsal at commit c3510a7 on a clean clone with an empty environment,
  beside the checks: 13 of 13, 30 minutes.
