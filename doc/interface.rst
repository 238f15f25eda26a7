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

Every input is registered at the partition boundary and every output comes
straight from a register. req_valid and req_ready form the same handshake as a
fabric port.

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
77:38      reserved     ignored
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

A packet with an illegal value or an unused register code is dropped and has
no effect. Bits of the value above the register's width are ignored before the
legality check.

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

Configuration ring
------------------

The ring carries threshold and decay-rate writes as packets of two flits on
consecutive cycles.

=======  =====================================================
Flit     Bits
=======  =====================================================
first    bit 7 = 1 (start), bits 6:5 = 0, bit 4 = register (0 threshold,
         1 decay rate), bits 3:0 = value[11:8]
second   value[7:0]
=======  =====================================================

The ring runs top, u_channel0, u_channel1, u_channel2, u_channel3,
u_channel7, u_channel6, u_channel5, u_channel4, top. Each partition forwards
every flit unchanged two cycles after it arrives (input and output registers)
and writes its register at the edge after it has registered the second flit. A
valid flit without the start bit, received when a first flit is expected, is
forwarded and otherwise ignored. The top drops returning packets.

Only one ring packet is in flight at a time. A word that follows a
threshold or decay-rate packet on the same fabric port, of either kind, is
held at the steering until the second flit of that packet has returned to the
top, so no request can overtake the write in any partition. Words on the other
port go on, except a second ring packet, which waits for the first to return.
When both ports offer a configuration packet in one cycle they are taken in
turn. A window-length packet is applied at the top at once and holds nothing.
A new window length applies at once, and a window that has already run longer
than the new length ends at the next edge. The epoch advances by one every
window-length cycles.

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
port. Refresh is issued outside the partition during a pause.

Scheduling
----------

A request is allocated a queue entry when it leaves the partition's input
register. A bank holds at most BANK_LIMIT = 4 allocated requests, and a
request to a full bank, or any request while the queue is full, waits in the
input register with req_ready low.

The score of a row group is the decayed count held in the score memory. At
epoch E a lane with count C and stamp S has the value C >> (rate x ((E - S)
mod 16)), and 0 once that shift reaches 12. Every ACT adds one to the value of
its row group (saturating at 4095) and stamps it with E. A row group is over
budget when its value is at least the threshold. An ACT is never issued to a row
group that is over budget. RD and WR to an open row are issued whatever the
budget.

A request is urgent when it has been allocated for URGENT_AGE = 64 cycles or
more and it is neither over budget nor waiting for its lookup. Among
eligible commands the oldest urgent request is served first, then the oldest
row hit, then the oldest of the rest. While a bank has an urgent request that
misses the open row, younger row hits to that bank wait, and the urgent
request's PRE is held only by older hits.

Requests to the same address keep their order of arrival at the partition
port. Requests to one address from one fabric port keep that port's order.
Requests to one address from both fabric ports reach the partition in the
order of the steering's grant, which the user must treat as free.

No request that is never over budget while queued waits more than 512 cycles
from allocation to its RD or WR, not counting cycles in which the partition is
paused.

Decay-rate change
-----------------

A decay-rate write does not change the value of any row group at the current
epoch. The partition first sweeps all 128 words of each score memory at the
old rate, rewriting each lane decayed to the current epoch with that epoch as
its stamp. Its epoch is held at its value during the sweep, and an epoch
change that arrives meanwhile takes effect when the sweep ends, at which point
the new rate is applied. Scheduling, lookups and updates go on at the old rate
during the sweep. After the rate is applied every request that has not issued
its ACT is looked up again.

A threshold write applies at once. Every request that has not issued its ACT
is then looked up again before it may activate, including those whose lookup
is in flight.

Pause
-----

cmd_pause asks the partition to stop and close every bank, so that refresh or
other maintenance can run outside it. After cmd_pause is registered high the
partition issues no further ACT, RD or WR, waits until every bank may be
precharged, issues PREA to sub-channel 0 and then to sub-channel 1, waits tRP,
and raises cmd_paused. No command is issued while cmd_paused is high. The
partition lowers cmd_paused two cycles after cmd_pause is sampled low and then
resumes with every bank closed. Requests are accepted during a pause while
there is room. The outside logic must keep cmd_pause high until its own
commands are finished and their timing (tRFC included) has elapsed.

Reset
-----

rst_n must be held low for at least 16 cycles of clk. The top brings it
through a two-stage synchronizer and one spine register, and each partition
registers it once more. While a level's reset is asserted, no ready, command
valid, notice valid, ring valid or cmd_paused is high at that level's ports.
Commands already in flight may leave a partition for up to four cycles after
rst_n falls at the top, because of that pipeline.

After its reset ends a partition clears its score memories, writing zero to
all 128 words of the eight memories in 128 cycles. During the clearing it
issues PREA to sub-channel 0 and then to sub-channel 1, 48 cycles after its
reset ends, because the DRAM may still have rows open from before the reset.
req_ready rises when the clearing is done and tRP has elapsed since the
second PREA, 130 cycles after the partition's reset ends. The epoch seen by
the partition restarts at 0. Scan shift also leaves the memories with arbitrary
contents, so a reset must follow it.

Latency
-------

With the handshake at a partition port in cycle 0 and no contention, the
request's first command is valid in cycle 6. The requirement is cycle 7 at
the latest.

The top adds its spine registers. Channel n sits in column n mod 4 of its
row, and each column has its own number of spine registers, the same on the
request, credit, notice and epoch paths.

======  ===============  =======================
Column  Spine registers  Notice lag at the top
======  ===============  =======================
0       0                1
1       1                2
2       1                2
3       2                3
======  ===============  =======================

The notice lag is the number of cycles from the partition's notice_valid to
the same notice at the top port. A request accepted on a fabric port in cycle
0 reaches its partition port after three cycles plus the spine registers of
its column, so with no contention its first command is valid in cycle 9, 10,
10 or 11 for columns 0 to 3.

fab0_ready and fab1_ready rise at the fourth edge after rst_n rises at the
port.
