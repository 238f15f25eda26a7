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
