Third sign-off runs
===================

Partition: channel run 7 with its setup ECO
-------------------------------------------

Channel run 7 (runs/channel_route.rst) was routed to 10 markers, and its
final stage swapped 249 cells to SLVT on the extracted parasitics. Its views
were written one corner a session (``make channel-views``).

``signoff run signoff/channel.toml --out build/signoff/channel_run7
--record`` (whole, func and shift, SS, TT and FF, 20 minutes beside a
run of the third top's sign-off): 22 checks pass, with setup +7.0 ps and hold +6.4 ps.
The verdict is FAIL through drc, and through electrical only because its
pending row had nothing left to hold (the row was removed).

=============  =============================================================
Check          Tool's line (abridged)
=============  =============================================================
routing        rules/Metal_Spacing/M3: 4 (VDD and net5322 at 42.904 54.254,
               VSS and net15960, VSS and net8708, 1 more); Metal_Spacing/M4
               and Lef58EolKeepOut/M4: VSS and _05659_ at 31.912 156.618;
               Lef58EolKeepOut/M2: 3 at _15237_ and net7015; Metal_Spacing/M1:
               _03806_ and net8423
drc            rule/M4.S.1: 2 at (31.91, 156.62) in actsched_channel
ir             drop/VDD 0.717% (at most 0.4) at clkbuf_macro_0 (12.204,
               146.61); drop/VSS 0.714% at clkbuf_macro_4
clocks         slew/func/TT and shift/TT: 109.47 ps (at most 60) at
               u_queue.g_entry[14].payload_row[8] CLK, 14 of 5,605 pins
=============  =============================================================

Against run 6 with its ECO, electrical now passes (the test_mode net is
buffered and scan_out has its buffers), the lockup latch's port skew passes,
the macros' clock pins no longer carry the worst slews, and the drop fell
from 0.93% to 0.72%. Routing and drc come from the router's 10 leftover
markers, which run 6 did not have at that number, and the clock slews from a
gated leaf net whose sinks lie 34 um apart (runs/channel_route.rst).

Top: the third top on channel run 7's views
-------------------------------------------

The third top's GDS was merged again with channel run 7's GDS (the flow's
do-gds step with CHANNEL_GDS=build/channel/final.gds) before the run.

``signoff run signoff/cluster.toml --out build/signoff/cluster_r3 --record``
(whole, drc included, 1 h 24 min, most of it the drc deck on 380 of the
die's 1,900 windows): 27 checks pass, and the verdict is OPEN.

=============  =============================================================
Check          Result
=============  =============================================================
slack          pass at SS, TT and FF: setup +20.5 ps, hold +0.3 ps (at FF,
               gen_spine[6].u_request_buffer.count[2] to an SI pin in
               gen_spine[5], a path inside the top)
routing        pass (the second top had 67 markers on the double-width trunk)
electrical     pass (the second top had 28 to 33 scan-enable pins over 320 ps)
clocks         pass (the second top had 3 pins at 84.6 ps at TT)
drc            pass, first complete drc run of a top
lvs            pass, with run 7's GDS merged
ir             pass
mutants        open: 24 of 30 (80%, bar 85%), control 17 of 20
levels         open: build/signoff/channel_run7/report.json says FAIL
=============  =============================================================

On channel run 6's ECO views a run of every check but drc and record
(build/signoff/cluster_r3_6eco) gave setup +81.3 ps and the same hold; run
7's views cost the top 60.8 ps of setup margin. The worst setup path now
runs from gen_spine[2].u_request_buffer.read_pointer[1] into u_channel2,
through the fanout buffers that the top's fanout cap put on the read
pointer's net; flat timing misses it by 8.5 ps (runs/checks.rst). The worst
hold path lies inside the top and does not change with the views.
