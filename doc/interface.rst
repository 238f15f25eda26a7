Interface
=========

This chapter gives everything that can be seen at the ports of the cluster
(actsched_cluster) and of its channel partition (actsched_channel). Times are
in cycles of clk (1.176 ns). A cycle is numbered by the rising edge that ends
it, so an input sampled at edge n belongs to cycle n, and a register loaded at
edge n drives its output in cycle n+1.

Cluster ports
-------------

=====================  =========  =====  ==========================================
Port                   Direction  Width  Function
=====================  =========  =====  ==========================================
clk                    in         1      core clock, 850 MHz
scan_clk               in         1      scan shift clock, 100 MHz
rst_n                  in         1      reset, active low, asynchronous
fab0_valid             in         1      fabric port 0 word valid
fab0_data              in         96     fabric port 0 word
fab0_ready             out        1      fabric port 0 ready (registered)
fab1_valid             in         1      fabric port 1 word valid
fab1_data              in         96     fabric port 1 word
fab1_ready             out        1      fabric port 1 ready (registered)
cmdN_valid             out        1      command valid of channel N (N = 0 to 7)
cmdN_data              out        48     command of channel N
cmdN_pause             in         1      pause request of channel N
cmdN_paused            out        1      pause acknowledge of channel N
notice_valid           out        8      issue notice valid, bit n for channel n
notice_tag             out        128    issue notice tag, bits 16n+15:16n for channel n
scan_en                in         1      scan enable
test_mode              in         1      test mode, selects scan_clk
scan_in                in         16     scan chain inputs
scan_out               out        16     scan chain outputs
=====================  =========  =====  ==========================================

A transfer on a fabric port takes place in a cycle in which valid and ready
are both high. Ready does not depend on valid. Valid, once high, need not be
held, and the word may change while ready is low.

Channel partition ports
-----------------------

=====================  =========  =====  ==========================================
Port                   Direction  Width  Function
=====================  =========  =====  ==========================================
clk                    in         1      core clock (scan_clk in shift mode)
rst_n                  in         1      reset, active low, synchronous
req_valid              in         1      request valid
req_data               in         50     request
req_ready              out        1      request ready (registered)
cfg_in_valid           in         1      configuration ring flit valid
cfg_in_data            in         8      configuration ring flit
cfg_out_valid          out        1      ring flit valid to the next partition
cfg_out_data           out        8      ring flit to the next partition
epoch                  in         4      window epoch
notice_valid           out        1      issue notice valid
notice_tag             out        16     issue notice tag
cmd_valid              out        1      command valid
cmd_data               out        48     command
cmd_pause              in         1      pause request
cmd_paused             out        1      pause acknowledge
scan_en                in         1      scan enable
test_mode              in         1      test mode
scan_in                in         8      scan chain inputs
scan_out               out        8      scan chain outputs
=====================  =========  =====  ==========================================

Every input is registered at the partition boundary except scan_en and
test_mode, and every output comes straight from a register, except req_ready,
which is a register gated by the reset register (see Reset). scan_in and
scan_out are connected to the chains by the flow. In the RTL scan_in is unused
and scan_out is 0. test_mode is static in each mode. scan_en is high while the
chains shift and falls for the capture cycle, and it is timed against scan_clk
in shift mode. req_data and cfg_in_data may be unknown while their valid is
low.

req_valid and req_ready form the same handshake as a fabric port. The
partition input holds two requests. req_ready is high in a cycle when fewer
than two requests wait in the input at its start, so one request can be
accepted behind a head request that cannot yet be allocated (see
Scheduling). Requests leave the input in their order of arrival.

Fabric word
-----------

Bit 95 selects the kind of word.

Request (bit 95 = 0):

=========  ===========  ================================================
Bits       Field        Meaning
=========  ===========  ================================================
95         kind         0
94         write        1 for a write, 0 for a read
93:78      tag          returned in the issue notice of the request
77:38      reserved     ignored, not stored
37:0       address      byte address A[37:0] of a 64-byte line
=========  ===========  ================================================

Configuration packet (bit 95 = 1):

=========  ===========  ================================================
Bits       Field        Meaning
=========  ===========  ================================================
95         kind         1
94:92      reserved     ignored
91:88      register     0 threshold, 1 decay rate, 2 window length
87:16      reserved     ignored
15:0       value        new value of the register
=========  ===========  ================================================

===============  ======  =====  ============  ===============================
Register         Bits    Reset  Legal         Applied
===============  ======  =====  ============  ===============================
threshold        11:0    4095   1 to 4095     in each partition, by the ring
decay rate       3:0     1      1 to 15       in each partition, by the ring
window length    15:0    1024   256 to 65535  at the top
===============  ======  =====  ============  ===============================

A packet with an illegal value or an unused register code is dropped at the
top, has no effect and holds nothing. Bits of the value above the register's
width are ignored before the legality check.

Address map
-----------

===============  ===================================================
Field            Address bits
===============  ===================================================
line offset      A[5:0] (ignored)
channel          A[8:6] xor A[17:15] xor A[26:24]
sub-channel      A[9]
bank group       A[12:10]
bank             A[14:13]
column C[10:4]   A[21:15] (C[3:0] is 0)
row R[15:0]      A[37:22]
===============  ===================================================

The bank number used inside a partition is {sub-channel, bank group, bank},
six bits. The row group is R[15:10]. Two requests have the same address when
bank, row and column are equal.

Partition request
-----------------

=========  ===========
Bits       Field
=========  ===========
49         write
48:33      tag
32:27      bank {sub-channel, bank group[2:0], bank[1:0]}
26:11      row R[15:0]
10:0       column C[10:0]
=========  ===========

Command word
------------

=========  ===========  ================================================
Bits       Field        Meaning
=========  ===========  ================================================
47:45      opcode       1 ACT, 2 PRE, 3 PREA, 4 RD, 5 WR
44:39      bank         bank; for PREA only bit 44 (sub-channel) is set
38:23      row          row of an ACT, else 0
22:12      column       column of a RD or WR, else 0
11:0       reserved     0
=========  ===========  ================================================

PREA precharges every bank of one sub-channel. Opcodes 0, 6 and 7 are never
sent. At most one command leaves a partition in each cycle.

Issue notice
------------

A partition raises notice_valid with the request's tag in the same cycle as
cmd_valid for the request's RD or WR. At the top, lane n of notice_valid and
notice_tag carries channel n, delayed by the spine registers of that channel
(see the latency table).

Every RD or WR has its notice, except at the top around a reset. With rst_n
first sampled low at the top in cycle k, commands still leave until cycle k+4
while the notice lanes are low from cycle k+4, so a RD or WR valid in cycle
k+4-L or later, L being the notice lag of its column, has no notice.

Configuration ring
------------------

The ring carries threshold and decay-rate writes as packets of two flits on
consecutive cycles.

========  ==============================  ==============================
Flit      Threshold                       Decay rate
========  ==============================  ==============================
first     {1, 00, 0, value[11:8]}         {1, 00, 1, 0000}
second    value[7:0]                      {0000, rate[3:0]}
========  ==============================  ==============================

Bit 7 of the first flit is the start bit, and bit 4 selects the register. Bits
3:0 of the first decay-rate flit and bits 7:4 of the second are ignored. The
ring runs top, u_channel0, u_channel1, u_channel2, u_channel3, u_channel7,
u_channel6, u_channel5, u_channel4, top. Each partition forwards every flit
unchanged two cycles after it arrives (input and output registers). A
partition whose cfg_in_valid carries the second flit in cycle s writes its
register at edge s+1. The partition drops these packets without effect:

- a start flit with bits 6:5 other than 00, together with the flit of the
  next cycle if one is valid there
- a packet whose second flit does not arrive in the next cycle
- a packet with a value of 0

In the first two cases a valid flit in a later cycle is taken as a new first
flit. A valid flit without the start bit, received when a first flit is
expected, is forwarded and otherwise ignored.

At the top, the decoder takes at most one configuration packet a cycle from
the fabric ports, and only one ring packet is in flight at a time. Once a
threshold or decay-rate packet is taken from a port, every later word on that
port waits, window-length packets and dropped packets too, until the
packet's second flit has returned to the top. No request can therefore
overtake the write in any partition. The port still accepts words until its
two-entry skid buffer is full, and its ready then stays low until the packet
has returned. Words on the other port go on, except a second ring packet,
which waits for the first to return. The top drops returning packets.

Packets on one fabric port apply in that port's order. The order in which
packets on different ports apply is free, however far apart they are
offered, because each waits behind the words ahead of it on its own port. A
register written from both ports may therefore end with either value.

A window-length packet holds nothing and applies at once. A window that has
already run longer than the new length ends at the next edge. The epoch
advances by one every window-length cycles and wraps from 15 to 0.

DDR5 timing
-----------

The table is for DDR5-6800 at a 1:4 clock ratio (tCK 0.294 ns, four DRAM
clocks per clk cycle), rounded up to whole clk cycles. A value N between
command X at cycle t and command Y means Y is legal at cycle t+N or later.

==============================  ========  ======  =========================
Constraint                      Scope     Cycles  Source
==============================  ========  ======  =========================
ACT to RD or WR (tRCD)          bank      14      16 ns
PRE or PREA to ACT (tRP)        bank      14      16 ns
ACT to PRE (tRAS)               bank      28      32 ns
RD to PRE (tRTP)                bank      7       7.5 ns
WR to PRE (CWL + BL/2 + tWR)    bank      41      54 + 8 + 102 nCK
ACT to ACT, same bank group     sub-ch.   5       tRRD_L, 5 ns
ACT to ACT, other bank group    sub-ch.   2       tRRD_S, 8 nCK
four ACTs (tFAW)                sub-ch.   8       32 nCK
RD/WR to RD/WR, same group      sub-ch.   5       tCCD_L, 5 ns
RD/WR to RD/WR, other group     sub-ch.   2       tCCD_S, 8 nCK
WR to RD, same bank group       sub-ch.   24      CWL + BL/2 + tWTR_L
WR to RD, other bank group      sub-ch.   18      CWL + BL/2 + tWTR_S
RD to WR                        sub-ch.   3       CL + BL/2 + 2 - CWL nCK
==============================  ========  ======  =========================

tFAW allows a fifth ACT in a sub-channel only 8 or more cycles after the ACT
four before it. A RD or WR needs its bank open on its row. An ACT needs its bank
closed. The two sub-channels are independent apart from sharing the command
port. While tRRD_S is 2 cycles tFAW cannot bind, but the partition enforces
it. A PRE is sent only to an open bank, although DDR5 allows one to a closed
bank. Refresh is issued outside the partition during a pause.

Scheduling
----------

A request is allocated a queue entry at the edge at which it leaves the
partition input. A bank holds at most BANK_LIMIT = 3 allocated requests. A
request to a full bank, or any request while the queue is full, waits at the
head of the input, and one more request can be accepted behind it. A served
request stops counting against its bank, and frees its entry, at the edge
after its RD or WR is picked, which is edge U-1 for a command valid in cycle
U. If a lookup of the request is still in flight then, the entry takes a new
request only from the first edge after that lookup has ended.

The score of a row group is the decayed count held in the score memory. At
epoch E a lane with count C and stamp S has the value C >> (rate x ((E - S)
mod 16)), and 0 once that shift reaches 12. E is the partition's epoch, which
follows the epoch port two cycles later, one step a cycle, except while it is
held (see Configuration changes and Reset). The ACT valid in cycle U decays
the lane of its row group to the epoch of cycle U+2, adds one (saturating at
4095) and stamps the lane with that epoch, at the edge that ends cycle U+2. A
row group is over budget when its value is at least the threshold. An ACT is
never issued to a row group that is over budget. RD and WR to an open row are
issued whatever the budget. A new request may not activate before its own
lookup has completed.

A request allocated at edge a is urgent for every pick at edge a+48 or later
(URGENT_AGE = 48), except while it is blocked and does not hit the open row
of its bank. It is blocked while the last result for its row group (its own
lookup, or the update after an ACT to that row group) was over budget. A row
hit is urgent whatever its budget, and a request waiting for a lookup keeps
its urgency.
Among eligible commands the oldest urgent request is served first, then the
oldest row hit, then the oldest of the rest.

Older and younger below refer to the order of allocation. The hold rules are
these:

- The PRE of a request that is not urgent waits while any queued request
  hits the open row of its bank. The PRE of an urgent request waits only for
  older hits.
- While a bank has an urgent request that is not a row hit, younger requests
  to that bank take no ACT, RD or WR.
- While a sub-channel has an urgent row hit, its oldest urgent row hit leads
  the sub-channel's direction: row hits of the other direction in that
  sub-channel, older or younger, take no column command (no RD while the
  lead is a WR, no WR while the lead is a RD). Row hits of the lead's
  direction are not held by this rule.

For a pick at edge P the hold rules are computed in cycle P-1, from the queue
as written at edge P-2 and the request allocated at edge P-1. The PRE of a
request that is blocked or waiting for a lookup is eligible like any other
PRE, and only its ACT waits.

Requests to the same address keep their order of arrival at the partition
port. Requests to one address from one fabric port keep that port's order.
Requests to one address from both fabric ports reach the partition in the
order of the steering's grant, which the user must treat as free.

The requirements ask that no request that is never over budget while queued
waits more than 512 cycles from allocation to its RD or WR, and that a
request whose row group falls under budget while it is queued, at an epoch
step or a configuration write, has its RD or WR within 512 cycles of that
step or write. The partition does not guarantee either figure. Its
specification derives a bound of 3,361 cycles from allocation, and 3,419
from the step or write, at QUEUE_DEPTH = 24 (the only depth allowed) with one
threshold or decay-rate write and one pause during the wait, and with no
older request whose row group goes over or under budget during the wait. The
paused cycles are not counted. They run from the cycle in which cmd_pause is
sampled high to the first cycle in which a command may be valid again, or to
the cycle in which a dropped or finished sequence returns to normal
scheduling.

For the legal inputs below the derivation allows more than 512 cycles, or
gives no bound. None of the bench runs has exceeded 512 cycles at
QUEUE_DEPTH = 24. The longest waits are those of the partition bench.

==============================================  ==========  ==================================
Input                                           Derived     Longest wait measured
                                                bound
==============================================  ==========  ==================================
older requests of the sub-channel whose         3,361       197 cycles (test=alternation); 277
directions alternate with their age             cycles      cycles over 2,000 random inputs
                                                            (test=alternation_random)
threshold writes closer together than 58        none        231 cycles (test=config_storm)
cycles (the ring allows one about every 20)
a stream of new requests to one score macro,    none        no directed test
which delays that macro's re-lookups
an older request of the bank whose row is open  3,361       112 cycles (test=over_budget_hit)
while its row group is over budget, beside a    cycles
stream of younger column commands of the other
direction
older requests that fall over or under budget   none        155 cycles (test=hammer, ordinary
during the wait                                             requests beside a hammered row
                                                            group)
==============================================  ==========  ==================================

Configuration changes
---------------------

A threshold write applies at the edge T at which the partition writes it.
Every queued request is then looked up again before it may activate,
including those whose lookup is in flight and those whose row is open from
their own ACT, since that row may be closed again before the column command.
The eligibility mask is registered, so an ACT valid in cycle T+3 or earlier
may still rest on a lookup made under the old threshold. Every ACT from cycle
T+4 on rests on a lookup under the new one. The partition's epoch does not
change from cycle T+1 to cycle T+9, while the partition rebuilds its limit
table, and epoch changes that arrive meanwhile take effect afterwards, one a
cycle.

A decay-rate write does not change the value of any row group at the current
epoch. The partition first rewrites every score word at the old rate,
decayed to the current epoch and stamped with it, while scheduling, lookups
and updates go on at the old rate. Its epoch is held from the write until the
new rate applies, and epoch changes that arrive meanwhile take effect
afterwards, one a cycle. When the new rate applies, at an edge T, requests
are looked up again and the epoch is held as after a threshold write, and an
ACT valid in cycle T+3 or earlier may rest on a lookup under the old rate. A
decay-rate write during the clearing after reset applies at once.

Pause
-----

cmd_pause asks the partition to stop and close every bank, so that refresh or
other maintenance can run outside it. With cmd_pause sampled high in cycle p:

- No ACT, RD or WR is picked after edge p. One picked at edge p is valid in
  cycle p+2.
- PREA to sub-channel 0 is valid in cycle f, which is p+4 if every bank of
  both sub-channels allows a precharge by then, and otherwise as soon as they
  all do. PREA to sub-channel 1 follows in cycle f+1.
- cmd_paused rises in cycle f+15, tRP (14 cycles) after the second PREA, so
  in cycle p+19 at the earliest.

No command is valid while cmd_paused is high. With cmd_pause sampled low in
cycle q while cmd_paused is high, cmd_paused is low from cycle q+2, and
commands may be valid again from cycle q+4, with every bank closed.

If cmd_pause is sampled low in a cycle q from p+1 to f-3, f being the cycle
that the first PREA would have, the pause is dropped. No PREA is sent, and
commands may be valid again from cycle q+4.
Otherwise both PREAs are sent, and only the sample of cmd_pause in cycle f+13
decides the rest. Sampled high there, it raises cmd_paused in cycle f+15.
Sampled low, the sequence ends without cmd_paused, and commands may be valid
again from cycle f+17, with every bank closed.

cmd_pause may rise again in any cycle after it has fallen, the next cycle
included. Apart from the sample in cycle f+13 of a sequence whose PREAs are
sent, a rise sampled in cycle p starts a new pause with that p. Requests are
accepted during a pause while there is room. The outside logic must keep
cmd_pause high until its own commands are finished and their timing (tRFC
included) has elapsed. A pause that meets a reset is described under Reset.

Reset
-----

rst_n must be held low for at least 16 cycles of clk, with clk running. Each
ready is low in every cycle in which the logic behind its port is in reset,
so no port takes a transfer then.

At a partition, let k be the first cycle in which rst_n is sampled low. The
partition's logic is in reset from cycle k+1. req_ready is low from cycle
k+1, and cmd_valid, notice_valid, cfg_out_valid and cmd_paused are low from
cycle k+2, except for a pause that is kept (below). Commands still leave
until cycle k+1, each RD or WR with its notice. A request taken in cycle k is
lost, and so is every request that is queued or in flight when the reset
acts, without a command or a notice. With r the first cycle in which rst_n is
sampled high again:

- PREA to sub-channel 0 is valid in cycle r+48 and PREA to sub-channel 1 in
  cycle r+49, because the DRAM may still have rows open from before the reset.
- The score memories are cleared to zero, which takes 128 cycles.
- req_ready is high from cycle r+130.
- The partition's epoch restarts at 0 and is held there until the clearing
  has ended, and the threshold and the decay rate take their reset values.

A pause that is acknowledged (cmd_paused high) in cycle k+1 is kept while
cmd_pause stays high. cmd_paused then stays high through the reset and after
it, no command leaves, and the sequence above stops before its PREA pair.
With cmd_pause sampled low in cycle q, cmd_paused is low from cycle q+2,
whether or not rst_n is still low, and the sequence goes on. PREA to
sub-channel 0 is then valid in cycle r+48 or q+4, whichever is
later, PREA to sub-channel 1 in the next cycle, and req_ready is high from
cycle r+130 or q+86, whichever is later.

A pause that is not acknowledged in cycle k+1 is dropped, and cmd_pause is
not otherwise acted on until the reset sequence ends. With R the first cycle
in which req_ready is high after the reset, a cmd_pause that is sampled high
in cycle R-2 starts a pause with p = R-2, so its own PREA pair follows the
reset's. Without a kept pause, its PREAs are valid in cycles r+132 and r+133
and cmd_paused rises in cycle r+147.

At the top, rst_n passes through a two-stage synchronizer and one spine
register, which resets the top's own logic and drives rst_n of every
partition. Let k be the first cycle in which the top samples rst_n low.
fab0_ready and fab1_ready, gated by the synchronizer's output, are low from
cycle k+2, and the top's logic is in reset from cycle k+3. The notice lanes
are low and the notice tags 0 from cycle k+4. Every partition has its own k
at k+3, so the command ports and cmdN_paused are low from cycle k+5, except
for a kept pause. A word taken on a fabric port in cycle k+1 is lost, and so
is every word or request that is still in the top when its logic is reset,
or queued or in flight in a partition when the partition's reset acts. With r
the first cycle in which the top samples rst_n high, fab0_ready and
fab1_ready rise at the fourth edge after rst_n rises and are high from cycle
r+4. Every partition then has its own r at r+3, so both PREAs are valid on
every command port in cycles r+51 and r+52, and the partitions take requests
from cycle r+133. The pause ports connect straight to the partitions, so
times counted from q are the same at both levels. The synchronizer can add
one cycle to each of these times.

Scan shift leaves the score memories and the pause state with arbitrary
contents, so a reset must follow it. During that reset, as during the reset
at power-on, cmd_pause must be low, which clears the pause state.

Latency
-------

With the handshake at a partition port in cycle 0 and no contention, the
request's first command is valid in cycle 6, for a row hit as for a miss. The
requirement is cycle 7 at the latest.

The top adds its spine registers. Channel n sits in column n mod 4 of its
row, and each column has its own number of spine registers, the same each way
on the request, credit, notice and epoch paths. The command and pause ports
connect a partition to the top's ports without registers.

======  ===============  =====================  ========================
Column  Spine registers  Notice lag at the top  First command after the
                                                fabric handshake
======  ===============  =====================  ========================
0       0                1                      cycle 9
1       1                2                      cycle 10
2       1                2                      cycle 10
3       2                3                      cycle 11
======  ===============  =====================  ========================

The notice lag is the number of cycles from the partition's notice_valid to
the same notice at the top port, one more than the spine registers. A request
accepted on a fabric port in cycle 0 reaches its partition port after three
cycles plus the spine registers of its column, so with no contention its
first command is valid in cycle 3 + spine registers + 6. The credit loop of a
column-3 channel is 6 cycles and its request buffer holds 8, so every channel
can take a request in every cycle.
