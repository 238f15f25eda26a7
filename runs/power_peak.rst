Peak power
==========

Peak power is taken from the benches' peak runs (``+test=peak``), which
sign-off's power item now reads at both levels over the run's steady window
(``[power]`` workload, from_ns and to_ns in signoff/channel.toml and
signoff/cluster.toml). Figures are sign-off's power item run alone
(``signoff run signoff/NAME.toml --only power``, signoff 1.6d, TT, mode func)
on the partition of channel run 9 with its ECOs and on the ninth top. The
partition's run read the working tree over commit 11b1ac3 with the macro
corner views of commit 073ec3e, the top's the working tree over 073ec3e.

The stream
----------

In the cluster run both fabric ports offer a word in every cycle, the two
words of a cycle go to different channels, and each is a random row miss with
one write in three. No bank is offered a fifth request and no channel a 25th,
so by the specification no port may stall. The run fails unless both ports
accept every word of the window (cycles 619 to 2618, 728 to 3080 ns), and
every command is checked by the scoreboard as in the other runs. Each channel
then takes a quarter of a request a cycle and issues about 0.74 commands a
cycle.

The partition run offers one channel's share of that stream, a random row
miss in a quarter of the cycles under the same limits, and fails on any cycle
in which req_ready holds one back (window 647 to 2999 ns).

=========================================  ==========  ==========
Bench figure                               partition   cluster
=========================================  ==========  ==========
requests accepted in the window            500         4,000
accept rate, per mille of cycles, lowest               1000
commands per 1000 cycles                   740
stall cycles in the window                 0           0
=========================================  ==========  ==========

Without the limits the ports do stall. With one write in three, four seeds
of the unlimited stream were accepted at 996 to 999 per mille over 10,000
cycles, and with reads only one seed in sixteen stalled (996 per mille over
the 2,000-cycle window). In the case examined the port stalled behind a fifth
request to one bank, which waits at the head of the partition input as the
specification states, until the request buffer filled. Both limits are
therefore part of the stream's definition.

Power by group
--------------

The partition's score macros are held at the specification's 2 mW each
([power] macro_mw). The derived TT view of the macro adds its leakage, 0.13
mW a macro. At the top each partition is counted at the power of its own
sign-off run, which is still the earlier full sign-off of channel run 9 over
the whole workload run, with the kit's placeholder macro energies.

=======================================  =========  ==========
Group, mW                                partition  top's own
=======================================  =========  ==========
cells, internal                          6.34       4.17
cells, switching                         3.62       2.80
cells, leakage                           0.14       0.04
cells, total                             10.10      7.00
of which clock network                   4.24       3.64
of which sequential                      3.19       1.33
of which combinational                   2.67       2.03
score macros, 8 at 2 mW                  16.00
score macros, Liberty leakage            1.03
partition total                          27.13
=======================================  =========  ==========

=====================================================  ========  ========
Cluster, mW                                            before    peak run
=====================================================  ========  ========
top's own cells                                        6.55      7.00
eight partitions as the top's power item counts them   387.79    387.79
total reported by the top's power item                 394.34    394.79
eight partitions at the partition's peak figure                  217.06
cluster at the peak figures of both levels                       224.07
=====================================================  ========  ========

The before column is the ninth top's sign-off on ``+test=workload`` over the
whole run, with each partition at 48.47 mW (its own run, 37.65 mW of it in
the macros' Liberty energies). The plan's estimate was 35 mW a partition, 15
mW at the top and about 300 mW in all.

Final layouts
-------------

On channel run 10 the partition's power item reads 27.12 mW (17.03 mW of it
in the macros), and on the tenth top the cluster's reads 223.06 mW, of which
216.98 mW are the eight partitions at their own run's figure
(runs/signoff_tenth.rst). The IR check at 1.25 times these figures passes at
both levels (the same record). The figures rest on the typical-only score
macro and are estimates.
