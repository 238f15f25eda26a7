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
--record`` (whole, drc included) was started at 18:50.
