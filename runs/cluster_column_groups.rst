The top's registers on the trunk taps
=====================================

Cause
-----

The ninth top missed the cluster's skew at FF: 113.1 ps against 100, read
flat with sign-off's parasitics of both levels (make
check-clock-insertion-flat), while SS (92.3 ps) and TT (96.5 ps) passed. A
dump of every sink's arrival from the same flat session, grouped by level and
by column, shows where it came from:

=================================  ===============  ===============
Sinks (ninth top, routed)          SS ps            FF ps
=================================  ===============  ===============
partitions, all eight              422.7 - 514.9    303.9 - 376.2
top's registers and clock gates    433.7 - 493.2    263.0 - 303.9
partition clock pins               282.0 - 300.0    205 - 219.0
=================================  ===============  ===============

The top's sinks hung behind a chain of eight BUFx4f LVT buffers at the mux,
their own tree and 472 gate-balance buffers, all cell delay, which keeps 0.61
of its SS value at FF. The partitions' sinks sit behind the six-stage trunk,
whose long wires keep 0.73. At SS the top's sinks lay inside the partitions'
window; at FF they had moved 52 ps earlier than the partitions' mean.

Fix
---

The top's registers and clock gates are grouped by the nearest partition
column (cts_pre.tcl), and each group gets a tree of its own from a root
buffer at that column's trunk tap. After the tree, the tap drives the
column's two partition clock pins and the group's root (cts_post.tcl), so the
trunk's wire is common to the partitions and the top's registers of a column.
Each group's gate-balance buffers count only against that group, and a short
delay chain in front of the root brings the group to 185 ps after its
column's pins at SS, as before.

Judged at the tree
------------------

The ninth top's placement (cluster_r8b, 3_place.odb, on channel run 9's
views), the tree step run again with the new scripts, and read flat in sta
with the tree stage's estimated parasitics for the top (clock wires at M5,
estimate_parasitics -spef_file) and channel run 9's extracted parasitics for
each copy. The same reading of the ninth top's own tree database is the
baseline.

==============================  =========  =========  ===========  ==========
Tree stage                      skew SS    skew FF    top sinks    gate and
                                ps         ps         FF ps        chain bufs
==============================  =========  =========  ===========  ==========
ninth top (delay chain at mux)  75.7       99.2       268.9-319.9  472 + 8
column groups                   76.8       70.7       296.4-332.9  141 + 14
==============================  =========  =========  ===========  ==========

The tree stage's own timing was nearly the same (setup +76.3 ps against
+78.2, hold +19.9 against +19.8 after its repair). With the top's sinks inside
the partitions' window at both corners, the cluster's skew is the partitions'
own (about 73 ps at SS) plus the spread of the partition clock pins, which
the routed ninth top had at 18 ps and the estimate at 1 ps.

Routed
------

The same flow, laid out from synthesis on channel run 9's views with boundary
limits (a trial top, not kept: it stopped before its final stage when an edit
of the functional SDC made the flow start again), was extracted from its
routed database with the platform's extraction rules (extract_parasitics,
before fill and the ECO stage) and read flat as above with run 9's extracted
parasitics in each copy.

==============================  =======  =======  =======  =================
Routed, extracted               skew SS  skew TT  skew FF  partition pins
                                ps       ps       ps       spread, SS ps
==============================  =======  =======  =======  =================
ninth top (sign-off SPEF)       92.3     96.5     113.1    18.0
column groups (trial top)       86.7     72.5     74.5     11.9
==============================  =======  =======  =======  =================

The top's sinks lie inside the partitions' window at both corners (SS 423.1
to 477.2 ps against 411.2 to 497.9, FF 287.5 to 322.2 against 294.3 to
362.0), so the cluster's skew is now the partitions' own plus the spread of
their clock pins, which runs from column 0 (latest) to column 3.
