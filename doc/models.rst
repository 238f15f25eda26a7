Protocol models
===============

Two Murphi models check the channel partition at the smallest size at which
requests collide. The command model covers the messages between the
scheduler, the DRAM and the requester. The score pipeline model covers the
lookup, update and sweep of one score memory cycle by cycle. Both are checked
with rumur (Debian package rumur) by ``make model``, which installs rumur if it
is missing, generates C into build/model/, compiles it with
``cc -O2 -mcx16 -lpthread`` for one thread and runs every checker. The target
fails on an error, a deadlock or a run longer than five minutes. It is not run
in CI.

Runs
----

Each fixed model must find no error. Each fault setting puts back one rule
from before its fix and must stop on the named error, which shows that the
check can fail. The command faults 1 to 5 are the failing cases of design
review findings R9, R11 (faults 2 and 3), R10 and R3, fault 6 is a picker
without the same-address check, and fault 7 is the urgency rule of R41, under
which an over-budget row hit is not urgent. The score faults 1, 2, 3, 4 and 6
are findings R14, R15, R17, R13 and R16, and fault 5 removes the sweep. Figures
are from one run on one core with rumur 2025.02.02.

.. list-table::
   :header-rows: 1
   :widths: 20 34 16 10 20

   * - Run
     - Setting
     - States
     - Seconds
     - Result
   * - command
     - as specified
     - 3,202,352
     - 124
     - no error
   * - score_plain
     - no ring writes, two entries
     - 1,859,323
     - 125
     - no error
   * - score_threshold
     - threshold writes, one entry
     - 189,026
     - 13
     - no error
   * - score_rate
     - decay-rate writes, one entry
     - 329,525
     - 25
     - no error
   * - command_fault1
     - over-budget request may be urgent
     - 2,628,254
     - 96
     - request waits past the bound
   * - command_fault2
     - no PREA after reset
     - 293,909
     - 8
     - ACT to an open bank
   * - command_fault3
     - reset PREA without the clearing wait
     - 13,013
     - 0
     - PREA before write recovery
   * - command_fault4
     - pause PREA without waiting
     - 5,460
     - 0
     - PREA before write recovery
   * - command_fault5
     - urgent PRE held by every row hit
     - 2,911,754
     - 111
     - request waits past the bound
   * - command_fault6
     - youngest row hit first, no same-address check
     - 1,436
     - 0
     - same-address requests out of order
   * - command_fault7
     - over-budget row hit not urgent
     - 2,541,891
     - 95
     - request waits past the bound
   * - score_fault1
     - lane forwarding only, no read stall
     - 3,730
     - 0
     - read of undefined value
   * - score_fault2
     - lookup result kept across an epoch change
     - 91,647
     - 4
     - settled entry disagrees
   * - score_fault3
     - threshold write skips activated entries
     - 1,131
     - 0
     - settled entry disagrees
   * - score_fault4
     - new decay rate applied at once
     - 4,143
     - 0
     - memory value differs
   * - score_fault5
     - no sweep
     - 5,423
     - 0
     - memory value differs
   * - score_fault6
     - broadcast kept across an epoch change
     - 68,194
     - 3
     - settled entry disagrees

Command model
-------------

The model (model/command.m) holds one partition with a queue of three
entries kept in age order, the tracker's bank state, the DRAM's own bank state
and a requester. The DRAM has four banks in two bank groups of sub-channel 0.
Sub-channel 1 is present only as the target of a PREA. BANK_LIMIT is 2.
Requests use four addresses.

=======  =====  ===  ======  ===============================================
Address  Bank   Row  Column  Use
=======  =====  ===  ======  ===============================================
0        0      0    0       read or write, holds one of two data values
1        0      0    1       read, a row hit beside address 0
2        0      1    0       read, another row group of bank 0
3        2      0    0       read, a bank of the other bank group
=======  =====  ===  ======  ===============================================

One firing of the rule ``cycle`` is one clk cycle, in which the picker issues
at most one command, the DRAM checks and applies it and every timer counts
down. The DRAM timing is scaled so that the order of the constraints is kept.

=================================  ======
Constraint                         Cycles
=================================  ======
ACT to RD or WR                    1
PRE or PREA to ACT                 1
ACT to PRE                         1
RD to PRE                          1
WR to PRE                          2
reset length, then clearing wait   1 and 1
=================================  ======

Between cycles the environment may send a request with any free tag, let the
oldest request that is not yet urgent reach URGENT_AGE, let a row group of bank
0 go over budget at its ACT or decay at any time, raise, hold or release
cmd_pause, refresh while the partition is paused, and assert or release reset
at any point. The picker follows the specification (eligibility, urgent
requests first, then row hits, then the rest, oldest first in each class),
except that a lookup-pending request that misses is not urgent and an urgent
miss holds the younger row hits of its bank but not their ACTs.

The environment drives cmd_pause more narrowly than the interface allows. It
keeps cmd_pause high until cmd_paused is high, raises it again only after
cmd_paused has fallen, and lowers it at every reset. The model therefore
covers neither a dropped pause nor one that outlasts a reset.

The model checks the following.

- Bank state: an ACT finds its bank closed and precharged, a PRE finds it open
  after tRAS and write recovery, a PREA finds every open bank of its
  sub-channel past them, and a RD or WR finds its row open after tRCD.
- Notices: every column command carries the tag of an outstanding request
  with the same address and kind, and clears it, so no request is served twice
  and one queue entry serves one request.
- Order and data: no column command passes an older outstanding request to
  the same address, and a read of address 0 returns the value of the last
  write to it that arrived before the read.
- Pause: no command leaves while cmd_paused is high, and a refresh finds every
  bank closed and precharged.
- Reset: the DRAM keeps its open rows and timers through reset, so the checks
  above cover the first commands after it.
- Wait: the oldest urgent request that has not been over budget while queued
  is served within WAIT_LIMIT (17) cycles, not counting paused cycles. The
  model reaches a wait of 17 cycles, so a limit of 16 fails. With fault 7 it
  reaches a wait past 17 cycles.
  The environment allows at most one pause during that wait, because the
  refresh interval is far longer than the 512-cycle bound.

The model leaves out the bank-group and sub-channel constraints (tRRD, tFAW,
tCCD, read-write turnaround, and with it the turnaround hold), the banks of
sub-channel 1, the score values (a row group is only over or under budget),
the duration of a lookup (a new entry is lookup-pending for one cycle) and the
fabric and ring. Because the
picker here has no turnaround timing, its oldest-first rule alone keeps
same-address order, and fault 6 serves the youngest row hit first to show
the order and data checks fail. The wait in cycles is measured by the bench,
not by the model.

Score pipeline model
--------------------

The model (model/score_pipeline.m) holds one score memory with the read
port arbitration, the read stage, the compute stage, the sweep, the queue
entries' blocked and lookup-pending bits and the configuration registers.
Row groups 0 and 1 share word 0 (bank 0), and row group 2 is in word 1 (bank
1). A count has two bits and saturates at 2, a stamp has two bits, and a count
decays to zero once its shift reaches two. A sweep pass starts at every second
epoch and becomes overdue at the epoch after, which scales the rule of one
pass in eight epochs with four-bit stamps. The decay rate is 1 or 2 and the
threshold 1 or 2.

An operation granted the read port at edge t has its lane selected, forwarded
and decayed at edge t+1, and writes the memory, broadcasts or writes the
entry's blocked bit at edge t+2. The read port serves, in order of priority,
the update of an ACT, an overdue or decay-rate sweep, a new lookup, a
re-lookup (lowest entry first, where the design goes by class and age) and a
plain sweep. The macro's X for a word that is read and written at one edge is
an undefined value in the model, so any use of it is an error. A ghost count
per row group takes one at each update and decays at each epoch change at the
rate in force, which gives the true value whatever the sweep has done.

Each edge takes as inputs a request, an ACT pick of an eligible entry, an
epoch change and a ring write. A request's column command, and a row closed
again by an urgent PRE or a pause, may happen between edges. A bank stays
busy after its ACT until its update and any sweep that read before it have
written, which stands for tRC. No epoch change arrives while a pass is
overdue, and at most one arrives during a decay-rate sweep, because a window
is far longer than a pass.

The model checks the following.

- No ACT is picked while the row group's true value is at or over the
  threshold.
- Every lane's decayed value equals the true value, except for a lane whose
  update is being written. This also shows that a decay-rate change gives
  the same values whatever the sweep timing.
- An entry that is neither lookup-pending nor activated has its blocked bit
  equal to the comparison of the true value with the threshold, so no entry
  stays blocked while its true value is under the threshold.
- A sweep pass ends before the next pass is due.
- While a re-lookup waits, the read port is idle or given to a plain sweep
  for at most three edges in a row.

The model leaves out reset and the clearing of the memory, the other seven
memories, the other row groups and lanes, the 12-bit arithmetic and the ring's
flits. Ring writes are checked in separate runs with one queue entry,
because with two entries either kind of write took the run past five
minutes. Starvation of a
re-lookup by a long run of updates and new lookups is not modelled. Updates to
one memory are at most one per two cycles (tRRD_S within a sub-channel), and
new lookups are limited by the queue and the column rate of the memory's banks.

Decisions
---------

Writing the models required these rules, which the specification takes up.

- A lookup or sweep read is not granted at an edge at which its word is
  written. An update read takes its lane from the write at the same edge,
  which is enough because two updates of one word are a tRC apart. A sweep
  write whose lanes are all masked is not performed.
- A lookup result computed before an epoch change is discarded and its entry
  stays lookup-pending. An update broadcast computed before an epoch change
  that sets a blocked bit also marks the entry lookup-pending.
- A threshold or decay-rate write marks every queued entry lookup-pending,
  including entries that have issued their ACT. Lookup-pending holds only an
  ACT, so a row hit still issues its column command.
- A lookup in flight for an entry that leaves the queue is dropped.
- The decay-rate sweep runs at the priority of an overdue sweep. A second
  decay-rate write during the sweep replaces the rate to be applied without
  restarting the sweep. An epoch change held during the sweep is applied at
  its end at the new rate.
- A pause requested during the reset sequence is served once the sequence
  ends, with its own PREA pair after the reset's.
- The wait bound allows one pause during a request's wait.

Counterexamples
---------------

These counterexamples were found while the models were written, and are
findings R14 to R18 of the design review.

.. list-table::
   :header-rows: 1
   :widths: 8 16 40 36

   * - ID
     - Run
     - Failing case
     - Covered by
   * - M1
     - score_fault1
     - A sweep read of word 0 is granted at the edge at which the update of
       row group 0 writes that word. Forwarding gives only the updated lane,
       so the sweep decays the macro's X for row group 1 and would write it
       back. A lookup of row group 1 at that edge fails in the same way.
     - channel bench, test=hammer
   * - M2
     - score_fault2
     - A lookup computed at epoch E writes its blocked bit after the change
       to E+1, after blocked entries were marked for re-lookup. The entry stays
       blocked for a window with its value under the threshold.
     - channel bench, test=hammer
   * - M3
     - score_fault6
     - An update computed at epoch E broadcasts after the change to E+1 and
       blocks the entries of its row group with the value of epoch E.
     - channel bench, test=hammer
   * - M4
     - score_fault3
     - An entry activates, the threshold is lowered, and its row is closed
       by an urgent PRE or a pause before its column command. It was not
       looked up again because it had issued its ACT, so it activates with a
       blocked bit from the old threshold.
     - channel bench, test=config
   * - M5
     - score_threshold, during development
     - A sweep write whose lanes were all masked by later updates still
       blocked the lookups of its word for an edge, so a re-lookup waited
       three edges with the port otherwise free.
     - channel bench, test=config
