Fourth sign-off runs
====================

Partition: channel run 7 with its route ECO and setup ECO
---------------------------------------------------------

Channel run 7's routed database went through the ECO stage
(runs/channel_route.rst: macro clock buffers onto the VDD straps, four leaf
clock buffers moved to their registers, the router's markers routed again,
0 markers left), then the final stage (254 cells to SLVT) and the views, one
corner a session (``make channel-views``).

``signoff run signoff/channel.toml --out build/signoff/channel_eco
--record`` (whole, func and shift, SS, TT and FF, 11 minutes beside the
own VT check): **SIGNOFF PASS channel: 27 passed**; not applicable:
frozen, antenna, rebuilt, levels, goals, faults, record. The pending rows
channel:routing, channel:drc, channel:ir and channel:clocks were removed
before the run.

=============  ======================================  =========================================
Check          Run 7 with its setup ECO                Run 7 with the route ECO and setup ECO
=============  ======================================  =========================================
slack          setup +7.0, hold +6.4 ps                setup +8.0 ps (SS, u_queue.g_entry[15]
                                                       payload_bank[3] to g_entry[12] eligible_q),
                                                       hold +0.6 ps (FF, payload_bank[4] to the SI
                                                       pin of g_entry[15].payload_write), +21.0 at SS
ir             0.717% VDD, 0.714% VSS                  pass: 0.263% VDD, 0.297% VSS (limit 0.4%), at
                                                       clkbuf_leaf_23_clk (67.55, 103.95) um
clocks         14 pins at TT up to 109.5 ps            pass: worst 47.9 ps at TT (limit 60), port
                                                       skew 16.0 ps at SS (limit 58.8)
routing        10 markers                              pass
drc            2 M4.S.1 at (31.91, 156.62) um          pass
mutants        26 of 30                                pass (26 of 30)
passed checks  22                                      27
=============  ======================================  =========================================

The hold margin fell from +6.4 to +0.6 ps at FF on a scan-shift path
inside the queue, between two payload registers whose clocks the moved leaf
buffers changed; sign-off passes it, and flat timing is where the margin
that the top adds to a partition's own paths would show (runs/checks.rst).

Top: the third top on the ECO's views
-------------------------------------

The third top's GDS was merged again with the ECO's partition GDS (the
flow's do-gds step with CHANNEL_GDS=build/channel/final.gds), and the
cluster:levels row was removed from signoff/pending once the partition
passed. ``signoff run signoff/cluster.toml --out build/signoff/cluster_eco
--record`` (whole, drc included, 1 h 3 min beside the own IR and flat-timing
checks, 63 of them in the drc deck): **SIGNOFF OPEN cluster: 28 passed;
open: mutants**; not applicable: frozen, antenna, rebuilt, faults, record.

=============  =============================================================
Check          Result
=============  =============================================================
levels         pass: build/signoff/channel_eco/report.json says PASS (open on
               the third round, whose partition run failed)
slack          pass at SS, TT and FF: setup +20.0 ps (gen_spine[2]'s read
               pointer into u_channel2/req_data[43]; +20.5 on run 7's earlier
               views), hold +0.3 ps at FF inside the top (unchanged)
drc            pass, 258 rules, on the top's GDS merged with the ECO's
               partition GDS
lvs            pass
routing, ir,   pass
clocks,
electrical
mutants        open: 24 of 30 (80%, bar 85%), control 17 of 20 (85%, bar
               70%); the same six survivors as on the third round
=============  =============================================================

The cluster is therefore open only on its mutants. The six survivors
(signoff/pending, cluster:mutants) change no output that the interface's
legal inputs were found to reach, by reading the RTL: a bank tally bit that
a queue depth of 24 never sets (queue_tally.sv), a sweep's late flag set at
an epoch wrap that cannot come while a rate pass holds the epoch
(score_sweep.sv), an input-hold term that hold_load already implies
(request_input.sv), a whole-word write of decayed lanes whose later reads
equal the original's because shifts compose (score_pipeline.sv), a spine
stage's reset value overwritten before the partition leaves reset
(spine_control_pipeline.sv), and lane 4's notice tag register loading while
notice_valid is low, from the partition's tag register, which itself loads
only on a read or write event (notice_merge.sv, command_output.sv). The
tool's equivalence proof starts from zeros with unconstrained inputs and
does not settle them, and no test that legal stimulus can drive was found
to catch them; this reading is not a proof.
