Pause released inside a reset
=============================

With the reset branch of rtl/channel/pause_control.sv no longer clearing
cmd_paused, every CI test still passed. The fault shows only when the
partition's reset is asserted in the first cycle in which the boundary
register holds cmd_pause low while the pause state is PAUSED. That happens
when cmd_pause falls during a reset that keeps an acknowledged pause
(doc/interface.rst, Reset). In test=pause_reset of both benches cmd_pause
falls tRFC after cmd_paused rose, long after the reset has ended, so the
normal branch clears cmd_paused and the reset branch is never tried. With the
fault, cmd_paused stays high after such a reset, the reset sequencer stalls
before its PREA pair, and the partition never takes a request again.

The four-state reset simulation catches the same fault at power-on
(cmd_paused is X after the reset, the lost_reset case of the reset checks),
but it runs only in ``make checks``, outside CI.

New tests
---------

test=pause_drop_reset in the partition bench pauses the channel, takes rst_n
low for RESET_MIN_CYCLES and drops cmd_pause 1, 8 and 15 cycles after rst_n
fell, one round each. The bench's existing checks of a kept pause then apply:
cmd_paused low from cycle q+2, the reset's PREA pair at r+48 or q+4, req_ready
at r+130 or q+86, and the request offered through the reset taken in the first
ready cycle.

test=pause_drop_reset in the cluster bench pauses all eight channels, takes
rst_n low with every pause acknowledged, and drops cmdN_pause 4 + 2N cycles
after the fall, which spreads the eight drops over the partitions' reset (from
k+4 to r+2 at the top, as the partitions' reset runs three cycles behind). The
bench now also checks the fall of cmdN_paused while rst_n is low, where it
checked it only outside a reset before.

Both tests join an existing run (``+test=pause,pause_reset,pause_drop_reset``
and ``+test=pause,pause_reset,bank_limit,pause_drop_reset``), after the tests
that print figures, so no recorded figure moves. Each configuration gains a
``[[fault]]`` entry that plants tests/cases/reset_xcheck_lost_reset.patch and
must fail that run.

Results
-------

Runs of ``signoff run ... --only lock,design,bench`` and ``--only faults`` on
this change:

===========================  ==============================  ==============================
Run                          Clean RTL                       With the fault
===========================  ==============================  ==============================
partition, pause run         BENCH PASS                      fails in each of the three
                                                             rounds ("cmd_paused still high
                                                             2 cycles after cmd_pause was
                                                             sampled low")
cluster, pause run           BENCH PASS                      fails on all eight channels
                                                             ("cmd0_paused still high 6
                                                             cycles after cmd0_pause fell",
                                                             then the probes unserved)
faults, partition / top      caught / caught                 (planted by the check)
===========================  ==============================  ==============================

The partition bench stops at its first error, so each round was tried
against the fault alone by putting it first in a copy of the bench outside
the repository. With the new tests, ``--only mutants`` passes at both levels
(partition 27 of 30 and 18 of 20 in control logic, top 26 of 30 and 15 of
20), and so does ``--only coverage``.

Cluster bench, clean RTL::

  pause_drop_reset: channel 0 paused 46 cycles before rst_n fell, cmd0_pause fell 4 cycles after it, reset PREA 63 cycles after that
  pause_drop_reset: channel 7 paused 0 cycles before rst_n fell, cmd7_pause fell 18 cycles after it, reset PREA 49 cycles after that

Partition bench, clean RTL::

  pause_drop_reset: rst_n low 35 cycles after cmd_paused rose, cmd_pause low 1 cycles after rst_n; PREA 63 and req_ready 145 cycles after that
  pause_drop_reset: rst_n low 41 cycles after cmd_paused rose, cmd_pause low 15 cycles after rst_n; PREA 49 and req_ready 131 cycles after that

``make signoff`` at commit e1840f5 (14:22 to 18:15 UTC, every step passed)
rebuilt both levels from synthesis and gave SIGNOFF PASS at both: the
partition with 30 passed, faults and record included (setup +5.8 ps, hold
+12.1 ps), the top with 31 passed (setup +45.5 ps, hold +10.6 ps). The own
checks (flat timing, clock insertion read flat, reset, scan, SLVT, pin order,
IR) passed in the same run.
