ACTSCHED cluster specification
==============================

The ACTSCHED cluster schedules DRAM commands for eight DDR5 channels of a
server processor. Requests arrive on two 96-bit fabric ports and are steered by
an address hash to one of eight channel partitions. Each partition holds the
requests in a reorder queue, keeps a decayed activation count for every row
group of its 64 banks in eight score memories, holds back activates to row
groups that are over budget, and issues at most one 48-bit command per cycle
to the DFI adapter of its PHY. The top level also decodes configuration
packets, broadcasts the window epoch and returns issue notices to the data
path. The processor carries two clusters, for 16 channels.

The ports, word formats, DDR5 timing table and the rules seen at the ports are
given in the interface chapter. This chapter gives the structure, the derived
sizes and margins, the floorplan and the clocking.

Levels
------

The cluster is built in two levels. The partition is hardened once and placed
eight times.

============  ================  =============  ======================  ===============================
Level         Module            Sign-off name  Instances               Planned cells
============  ================  =============  ======================  ===============================
top           actsched_cluster  cluster        one                     15,000 own, 223,000 placed
partition     actsched_channel  channel        u_channel0..u_channel7  26,000
============  ================  =============  ======================  ===============================

The queue depth (QUEUE_DEPTH) sizes the partition. It is 24 entries, the
smallest depth that the requirements accept, and no other depth is allowed:
the derivation of the wait bound grows with the depth and shows the
requirements' 512 cycles at none (Bank limit, urgent age and the wait
bound). Throughput does not depend on the
depth, only the reorder window does. The first synthesis mapped 52,785 cells
at 32 entries, twice the plan's estimate, and a generic count gave 49,613,
62,354 and 77,400 cells at 24, 32 and 40 entries, so 24 entries is also the
depth nearest the planned 26,000 cells (see the run records).

Clocks, modes and resets
------------------------

========  ====================================  ========  ==========
Clock     Source                                Period    Mode
========  ====================================  ========  ==========
clk       clk port                              1.176 ns  func
scan_clk  scan_clk port (clk pin of partition)  10 ns     shift
========  ====================================  ========  ==========

The clocks are asynchronous. A clock mux at the root of the top selects
scan_clk while test_mode is high, so a partition has one clock pin and sees
scan_clk on it in shift mode.

=====  =========  ==================================
Mode   test_mode  scan_en
=====  =========  ==================================
func   0          0
shift  1          1 while shifting, 0 for the capture
=====  =========  ==================================

In shift mode scan_en is timed from its port against scan_clk within the
port budget, so that it settles at every SE pin and clock gate test enable
before the capture edge.

Setup is signed off at the SS corner (0.63 V, 100 C), hold at SS and FF, and
power at TT. The setup uncertainty is 35 ps and the hold uncertainty 8 ps in
both modes. Cells and nets carry 5% derates early and late, and the score
macro 10%, because its corner views are scaled from a typical-only view
(Score memory timing below). Every figure that rests on the macro's timing is
an estimate.

There is one reset, rst_n, active low and asynchronous at the top port. A
two-stage synchronizer brings it into the clk domain. It is then registered
once in the spine and once more inside each partition, and every register that
is reset uses it as a synchronous reset, because the kit's scan flops have no
asynchronous reset.

Reset length
~~~~~~~~~~~~

The minimum length of rst_n is 16 cycles of clk. The reset takes at most four
edges to reach every partition register (two synchronizer stages, the spine
register and the partition register), and one more for an edge lost to
metastability. The spine register resets the top's own logic and drives
rst_n of every partition. The deepest pipeline that must be cleared is the
partition's request path, six stages from the input register to the command
register, and the spine adds at most two registers each way. Sixteen cycles
cover all of them with six to spare. In shift mode the reset is not used, and a reset of
the minimum length must follow a shift before functional operation.

Time from reset to ready
~~~~~~~~~~~~~~~~~~~~~~~~

When a partition's reset ends it clears all 128 words of its eight score
memories in parallel, one word a cycle, and issues PREA to both sub-channels
during the clearing. The times at the ports are given in the interface
chapter (Reset). The first PREA comes more than 41 cycles (WR to PRE, the
longest wait before a bank may be precharged) after the last command that can
leave before the reset, because that command leaves within two cycles of the
reset reaching the partition and the reset lasts at least 16 cycles.
req_ready rises once the clearing is done and tRP has elapsed since the second
PREA. The fabric ports are ready long before that, and requests for a
partition that is still clearing wait in its request buffer. An acknowledged
pause that outlasts the reset holds the sequence before its PREA pair, so
that nothing reaches a DRAM that the refresh logic may still be using
(interface chapter, Reset).

Top level
---------

The front end runs from the west edge along the spine.

=====================  =================================================================
Unit                   Function
=====================  =================================================================
fabric ingress         two-entry skid buffer per port, registered ready
steering               address hash and field map, credit counter per channel, round-robin
                       grant when both ports target one channel, hold after a ring packet
request buffers        eight entries per channel beside the partition's request port
configuration decoder  window length at the top, threshold and decay rate on the ring
epoch generator        window counter and 4-bit epoch, registered beside each partition
notice merge           each partition's notice registered in the spine, eight lanes
test and clocking      clock mux, reset synchronizer, scan stitching
=====================  =================================================================

Request data and ring data move through the top without reset and may be
unknown while their valid is low. Clock gates hold
the skid buffer entries, the steering outputs, the request buffer entries,
the spine data registers and the notice tags, with scan_en as their test
enable.

Request buffer depth
~~~~~~~~~~~~~~~~~~~~

A channel can take one request per cycle only if its credits cover the credit
loop. Spine registers are placed one per 150 um of spine, which gives 0, 1, 1
and 2 registers each way for the four columns of a row (channel n sits in
column n mod 4), the same on the request, credit, notice and epoch paths. For
an east partition (column 3) the loop is the credit counter update, two spine
registers out, the buffer write, the partition's acceptance and two spine
registers back, 6 cycles. Eight entries per channel therefore keep every
channel at one request per cycle with two to spare, where four would give
4/6.

Configuration order
~~~~~~~~~~~~~~~~~~~

A threshold or decay-rate packet travels round the ring (about 20 cycles)
while requests can reach an early partition in fewer cycles. The fabric port
that carried such a packet is therefore held until the packet has returned to
the top, so no request overtakes a configuration write in any partition. The
rules seen at the ports are given in the interface chapter (Configuration
ring). A decay rate of 0 is illegal and the window length has
a maximum of 65535 cycles, so every count decays and every throttle ends.

Back-pressure
~~~~~~~~~~~~~

The fabric ports are in order. When over-budget requests fill a bank
(BANK_LIMIT) or a queue, that partition's req_ready falls, its credits run
out, and each fabric port stalls as soon as its head request is for that
channel, until decay releases the throttled requests. This is the intended
back-pressure of the throttle on in-order ports. The hammer runs of the
benches measure how long ordinary traffic to other channels is held (see
Results).

Partition
---------

============== =========================================================================
Unit           Function
============== =========================================================================
request input  input and hold registers, field decode, bank occupancy check
reorder queue  QUEUE_DEPTH entries with request fields, age, row-hit, blocked,
               lookup-pending and same-address dependency bits
timing tracker per bank open row and timers, per bank group and sub-channel spacing
score unit     eight score memories, lookup, update, forwarding, broadcast, sweep
picker         eligibility mask, age matrix, command and notice build
============== =========================================================================

Request pipeline
~~~~~~~~~~~~~~~~

Edges are counted from edge n, at which req_valid and req_ready are both high.

======  ========================================================================
Edge    Registered at that edge
======  ========================================================================
n       request in the input register
n+1     queue entry written, row-hit bit from the tracker, score address in the macro
n+2     score lane selected and forwarded
n+3     decayed count compared with the threshold, written into the blocked bit
        and into the eligibility mask
n+4     pick and age-matrix update
n+5     command in the output register
======  ========================================================================

With the handshake in cycle 0, cmd_valid is first high in cycle 6, one cycle
inside the limit of seven. A row hit takes as long as a miss, because a new
entry is not picked before its lookup result is in the mask.

req_ready is registered, so one more request can arrive after the head
request has been found unable to leave. The input therefore has two
registers, the input register and a hold register between it and the queue,
which keeps the head request while it cannot leave.

Score memory
~~~~~~~~~~~~

The wrapper score_ram holds the kit's 1R1W macro fakeregfile_128x64 (128
words of 64 bits, separate read and write clocks, bit write mask). Both clocks
are clk, and in test mode the wrapper holds both enables low, so scan shift
does not reach the array. Macro m covers banks 8m to 8m+7, which are two bank
groups of one sub-channel. The word address is {bank[2:0], row_group[5:2]},
the lane is row_group[1:0], and a 16-bit lane holds {count[11:0],
stamp[3:0]}.

The kit's behavioural model of the macro has the wrong ports, so the project
keeps its own simulation model in rtl/macros.

Score memory timing
~~~~~~~~~~~~~~~~~~~

The kit gives the macro a typical view only (218 ps from rclk to rdata_out, 50
ps of setup and hold at every input). Each corner's view is scaled from it at
run time (make macro-views, scripts/macro_views.py) by the ratio that the
kit's DFFHQNx1 (RVT) shows between that corner and typical, the mean over
both edges and every point of its tables. Delay, setup, hold and minimum
period take the clock-to-output ratio and output transitions the transition
ratio.

======  ===========  ==========  ==================  ==========
Corner  Delay ratio  Read delay  Setup and hold      Transition
======  ===========  ==========  ==================  ==========
SS      1.489        324.6 ps    74.5 ps             1.572
TT      1.000        218.0 ps    50.0 ps             1.000
FF      0.705        153.8 ps    35.3 ps             0.703
======  ===========  ==========  ==================  ==========

The views carry no energy, since the macro's power is taken as 2 mW at full
rate (Power grid and bumps). The flow, the partition's views and sign-off read
the same three views.

=========  =========  =====  =============================================
Pin        Direction  Width  Function
=========  =========  =====  =============================================
rclk       in         1      read clock
wclk       in         1      write clock
ren_in     in         1      read enable, active high
wen_in     in         1      write enable, active high
raddr_in   in         7      read word
waddr_in   in         7      write word
wdata_in   in         64     write data
wmask_in   in         64     write mask, a 1 writes that bit
rdata_out  out        64     read data, held while ren_in is low
=========  =========  =====  =============================================

A read of the word that is written at the same edge returns X in every bit.
The design never makes such a read.

Lookup and update
~~~~~~~~~~~~~~~~~

The score unit works at its own epoch, the epoch used, which steps by one a
cycle toward the epoch at the port. The epoch used is held during the
clearing after reset, while the limit table is rebuilt, and from a decay-rate
write until the new rate applies.

A new entry's lookup reads its word at edge n+1, selects and forwards its
lane at n+2 and compares at n+3. The compare uses a limit table with one
value per stamp: count >> shift reaches the threshold exactly when count
reaches the limit of the lane's stamp. The shift table holds min(rate x age,
12) for each stamp, where the age is the epoch used minus the stamp. Both
tables are indexed by stamp[2:0] (see the sweep below). The limit table is
rebuilt one stamp a cycle, in eight cycles, after a threshold write and
after a new decay rate is applied.

Each ACT reads its word, decays every lane to the epoch used, adds one to its
own lane (saturating at 4095) and writes that lane alone, stamped with the
epoch used, through the write mask. An ACT valid on cmd_valid in cycle U is
read at edge U and written at edge U+2, and its bank, row group and new
blocked state are broadcast to the queue in cycle U+3. Every entry of that row
group takes the broadcast, including entries whose lookup is in flight, and
every lookup result from cycle U+3 on includes the update. Two ACTs to one
row group are at least tRAS + tRP = 42 cycles apart, because a row group
belongs to one bank, so the broadcast latency is not critical.

The read port of each macro serves, in order of priority, the update of an
ACT, an overdue sweep, a new lookup, a re-lookup and a sweep. A read at edge t
of a word that is written at edge t+1 takes the written word, which is
forwarded from the write stage. A read and a write of one word at the same
edge are prevented rather than forwarded:

- A new lookup of the word written at that edge is refused, and its entry is
  allocated lookup-pending.
- A re-lookup is refused at every edge at which its macro writes.
- A sweep read of the word written at that edge is deferred.
- An update that reads the word that a sweep writes at that edge cancels the
  sweep's write and writes the whole word itself, every lane decayed and its
  own lane incremented. This is the only case in which an update writes more
  than one lane.

A sweep therefore never overwrites a lane that an update wrote after the
sweep's read.

Re-lookup
~~~~~~~~~

Two pulses make queue entries lookup-pending, and a lookup-pending entry may
not activate. relookup_blocked is high in the first cycle of each new epoch
used and makes every blocked entry pending, because decay can only lower a
value. It stays high a second cycle when a broadcast computed at the old epoch
lands in that cycle, so an entry that the broadcast blocks is made pending as
well. relookup_all is high in the cycle after a threshold write or the
application of a new decay rate, and makes pending the entries named in the
interface chapter (Configuration changes).

If relookup_all or relookup_blocked is high in cycle X, the lookups granted in
cycles X-2 and X-1 give no result and their entries stay pending, and no
lookup is granted in cycle X. Every result computed under an old threshold,
rate or epoch is discarded this way.

A threshold write is applied at edge T. relookup_all is high in cycle T+1,
and no new lookup is granted in cycles T+1 to T+8, while the limit table is
rebuilt.

Each macro has one re-lookup slot, a register that presents one pending entry
until the macro grants its read. In each cycle one pending entry moves into
the empty slot of its macro, chosen by class and then by age: misses under
budget first (blocked bit clear), then misses over budget, then row hits, and
the oldest first within a class. Pending row hits are looked up too. A slot
is emptied when its entry takes its column command. Taking the oldest first
keeps an old request from being passed over when configuration writes make
the whole queue pending again faster than it is looked up.

Epoch, sweep and decay-rate change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A stamp has four bits, so a lane left untouched for 16 epochs would alias.
The sweep reads a word, decays every lane to the epoch used and writes the
whole word back. A pass over the 128 words of every memory starts each time
the epoch used enters a multiple of 4, at the lowest priority. Two epochs
later a pass that has not finished becomes overdue, and it then finishes in
at most 256 cycles. This assumes a window of at least 256 cycles and at most
four ACTs in eight cycles to one memory, which the ACT spacing of its two bank
groups guarantees (tRRD_S is 2 cycles). Every lane's age therefore stays at or
below 7, which is why the shift and limit tables use stamp[2:0]. An age
misread from three bits could only be too small, which over-counts. Reset
sets the epoch used to 0 and starts no pass, because the clearing writes
every word.

A decay-rate write is applied only after a pass of all words at the old rate
with the epoch used held, so that every lane carries the epoch used as its
stamp when the rate changes. Lookups, updates and ACTs go on at the old rate
during the pass. The rate pass runs at the lowest priority until an epoch
change waits at the port, and then at the overdue priority. Once the pass ends
the rate applies, relookup_all follows and new lookups pause for eight cycles
for the rebuild, as after a threshold write. A decay-rate write during the
clearing after reset applies without a pass, because every word is being
cleared.

The clearing writes zero to word w of every memory at edge r+1+w, where r is
the first cycle in which the partition samples rst_n high. It starts with the
epoch used at 0, the threshold at 4095 and the decay rate at 1.

Pick
~~~~

The eligibility rules and the priority order are given in the interface
chapter (Scheduling). An entry that misses is not urgent while it is blocked,
so an over-budget request never closes a row that a younger request could
use. A blocked row hit stays urgent, because its RD or WR needs no budget, so
it leads its sub-channel's direction and is picked like any other urgent hit.
A lookup-pending entry stays urgent, because configuration writes at the
ring's pace can keep entries pending for most of their wait. Its ACT still
waits for the lookup, and younger requests to its bank take no ACT
meanwhile. The oldest urgent row hit of a sub-channel leads its direction.
While it waits out the read-write turnaround, column commands of the other
direction would restart the turnaround for the whole sub-channel, which is
why row hits of the other direction are held. Row hits of the lead's
direction are not held, so older urgent hits whose directions alternate with
their age go a direction at a time: those of the lead's direction that are
ready go while the lead waits out its turnaround. The eligibility mask is registered, so in the pick cycle it is
qualified by the previous pick's bank, bank group and sub-channel. The hold
rules are part of the mask and therefore see the queue one cycle before the
pick. The pick and its age-matrix update take one cycle, so picks go back to
back.

Bank limit, urgent age and the wait bound
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The longest bank time per request is the write row cycle, from a column
command to the next column command to another row of the same bank:

    WR to PRE (41) + tRP (14) + tRCD (14) = 69 cycles.

Take a request R that is never over budget, allocated in cycle 0 to bank b.
Until cycle URGENT_AGE younger hits may be served ahead of it. From then on R
is urgent, since none of its lookups finds it over budget, and it stays urgent
while it waits for a re-lookup. Younger requests to bank b then take no ACT and
no column command while R misses, and bank b serves at most the
BANK_LIMIT - 1 older requests and R. The bank needs at most 41 cycles to allow
a PRE after the last write, one write row cycle for each older request and
tRP + tRCD for R:

    41 + 69 (BANK_LIMIT - 1) + 28 cycles.

ACT spacing (tRRD and tFAW) delays each of the BANK_LIMIT activates by at
most 8 cycles.

A threshold or decay-rate write makes R lookup-pending again, and R may not
activate until its re-lookup has returned. With the write applied at edge T,
re-lookups are granted from cycle T+9. Pending entries move into the re-lookup
slots one a cycle, misses under budget oldest first, and an entry of the same
macro ahead of R holds R's slot for one more cycle. At most QUEUE_DEPTH - 1
entries are older than R, and at most 8 BANK_LIMIT - 1 of them share its
macro, so R's re-lookup returns within

    L = 12 + (QUEUE_DEPTH - 1) + min(QUEUE_DEPTH - 1, 8 BANK_LIMIT - 1) cycles.

One write during the wait delays one activate of the bank by at most L.

The commands of older entries are counted once, in C. The derivation takes
each entry older than R to be under budget for the whole wait, or over budget
for the whole wait (one whose row group goes over or under budget meanwhile is
a case below). An older row hit is urgent whatever its budget. An older miss
that is over budget is not urgent, so it takes no ACT and holds no younger
request, and its PRE waits while any queued request hits the open row of its
bank. It issues at most that PRE. A PRE or ACT of bank b that
its bank allows then loses a pick only to a command of an older urgent
entry. A column command H of bank b that is ready by its bank's timing waits
while the lead of its sub-channel has the other direction. The lead is H or
older than H, since H is an urgent row hit, and only a command of an older
entry changes it: its own column command, an older request's ACT, which
makes that request the lead, or the PRE of an older urgent miss of its bank,
which closes its row. While an entry leads, no column command of the other
direction goes in the sub-channel, so its turnaround ends within 24 cycles
(tWTR_L), and its tRCD (14) and any tCCD_L after a younger command of its
bank group within 24 as well. A lead held because an older urgent miss of its
bank waits to close its row waits at most 41 cycles for that PRE (WR to PRE).
Counting a cycle for the conflict mask, within every 42 cycles of H's wait
either an entry older than H issues a command or H issues its own. The
entries older than R number at most QUEUE_DEPTH - 1 and need at most three
commands each, and each of their commands ends at most one such stretch, so
over the BANK_LIMIT column commands of bank b:

    C = 42 (3 (QUEUE_DEPTH - 1) + BANK_LIMIT) cycles.

The bound is

    URGENT_AGE + 41 + 69 (BANK_LIMIT - 1) + 28 + 8 BANK_LIMIT + L + C.

===========  ==========  ==========  ==  =============  =====  =====
QUEUE_DEPTH  BANK_LIMIT  URGENT_AGE  L   Without C      C      Sum
===========  ==========  ==========  ==  =============  =====  =====
24           3           48          58  337            3,024  3,361
32           3           48          66  345            4,032  4,377
===========  ==========  ==========  ==  =============  =====  =====

The sum is over the 512 cycles of the requirements, so the derivation does
not show the requirement at any depth. It charges every command of an older
entry with a whole stretch of 42 cycles, although the commands of different
banks and of one direction overlap, so it is far above any wait measured.
The terms without C leave 175 cycles at 24 entries, which the count shows
only for inputs in which at most four commands of older entries fall into
the waits of bank b's column commands. The partition bench runs older
requests whose directions alternate with their age (test=alternation). Its
longest wait is 197 cycles at 24 entries. Random inputs of the same kind
(test=alternation_random: 16 to 32 banks, up to 69% new rows, most RDs in
the bank group of the WR before them) wait at most 277 cycles over seeds 1
to 2,000 at 24 entries (make check-wait-random). These are measurements, not
a bound.

Cycles in which the partition is paused are not counted, and the bound allows
one pause during the wait. A pause closes every bank, so a second one can add
a row cycle to each older request of bank b that had already activated.

The derivation gives no bound at all for three more cases:

- Writes closer together than L. The top forwards a threshold packet as soon
  as the previous one has returned round the ring, about every 20 cycles, so
  with more than a few older misses pending an activate can wait through
  several re-lookups. The oldest-first order keeps the oldest misses ahead.
- Re-lookups that lose a macro's read port to updates and new lookups, which
  have priority. A steady stream of new requests to one macro delays every
  re-lookup of that macro.
- Older requests whose row group goes over or under budget during the wait.
  A miss that falls under budget becomes urgent and holds the younger hits of
  its bank, the lead among them, until its PRE, and one that falls over budget
  again before that PRE releases them. An ACT of a younger request can also
  open the row of an older miss whose row group has fallen under budget
  before its re-lookup returns, which makes it an urgent hit and can hand it
  the lead. Each such change can hold or move the lead of the sub-channel
  without a command of an older entry.

A request that was over budget waits, from the cycle in which its row group
falls under budget, for the re-lookup that finds it under budget (at most L
after the epoch step or write that made it pending, since misses over budget
move after the others), and then as R above from the point at which it
becomes urgent, so at most L more than R.

Floorplan
---------

The partition is a 3:2 rectangle with its short edge on the spine. In its own
coordinates the spine edge is the north edge and the command edge the south
edge. The request, configuration, epoch, notice, clock, reset and test pins
sit on the spine edge, the clock pin at its middle, and the command and pause
pins on the command edge. The plan's estimate of 6,200 flops, 20,000 other
cells and eight macros gives a core of about 91 by 136 um at 50% utilization.
The macros stand in two columns of four along the long edges with their pins
facing the queue, which needs 134.4 um of height. Below 136 um of core height
each column takes three macros and the other two stand face to face at the
command edge, mirrored so that both pin edges face the channel between them.
The arrangement and the outline are chosen from the measured area (see the
run records). The request input and score lookup stages sit at the spine edge,
the queue and picker in the centre between the macro columns, and the timing
tracker and command register at the command edge.

The top holds two rows of four partitions on either side of a horizontal
spine about 30 um high. The north row holds u_channel0 to u_channel3 from west
to east, mirrored so that their spine edges face south, and the south row
holds u_channel4 to u_channel7. Channels between partitions are at most 12 um
wide. Fabric, notice, clock, reset and test ports are on the west edge, and the
command buses on the north and south edges opposite each partition's command
edge. The planned die is about 420 by 320 um.

Clock tree
----------

The top's tree starts at the clock mux beside the west edge and runs one
balanced trunk along the spine, splitting at its midpoint and again at each
half, to one tap buffer at each partition column. A tap drives the clock pins
of the column's two partitions and the root of a tree for the top's own
registers and clock gates nearest that column (the front end's go to the
nearest column too). The trunk's wire is then common to every sink of a
column, so the top's registers and the partitions' move together between
corners. A short delay chain in front of each group's root clocks the top's
registers about 186 ps after their column's partition clock pins at SS, which
puts them inside the partitions' window of sinks and gives the partition's
hold arcs at its inputs their margin.

========================================  ======  =====
Insertion or skew                         Target  Limit
========================================  ======  =====
top root to partition clock pin           280 ps  310 ps
partition clock pin to any sink           300 ps  350 ps
top root to any sink                              595 ps
skew within a partition                           80 ps
skew across the cluster                           100 ps
========================================  ======  =====

The plan split the 595 ps from root to sink as 245 ps to the partition pin
and 350 ps inside. The partition's measured insertion is 265.0 ps at SS
(channel run 9), so the top's share is set to 595 less that and 20 ps of
margin, 310 ps. The limits that matter to the design are the 350 ps inside the
partition and the 595 ps from the root, read flat.

The 16 macro clock pins and every clock gate of a partition count as sinks.
Clock gates are explicit in the RTL behind the clock_gate wrapper, on the
kit's ICG cell, with the test enable driven by scan_en.

In the partition each clock gate is split into copies of at most 12
registers within 24 um, and the tree is built from the clock port to the
copies, the ungated registers and the macros. A copy's registers are clocked
later than its clock pin by the copy's own delay (17 to 36 ps at SS), and
that delay differs from copy to copy. After global routing every group of
registers, behind a copy or behind a leaf buffer, is brought to within half
a delay buffer of the latest group by delay buffers in front of the leaf
buffer or the copy, measured on global-route parasitics. The skew within the
partition is then the largest copy delay and the spread of the groups. A
copy's pin stays early, so the paths that launch from a delayed group into a
copy's enable lose what the group was delayed. Where such an enable still
misses setup after the final Vt swaps, the copy's own delay buffer takes a
slower flavour, as long as its registers stay ahead of the latest one.

Scan
----

Every register is a scan flop. Each partition has eight balanced chains of
about 800 flops, each ending in a lockup latch. At the top, chain k (0 to 7)
runs through chain k of u_channel0 to u_channel3 and chain 8+k through
u_channel4 to u_channel7, with the top's own registers shared among the
sixteen chains. No chain ends on a synchronizer's first stage. The chains
are stitched by the flow. In the RTL a partition's scan_in is unused and its
scan_out is tied to 0.

Power grid and bumps
--------------------

Bumps lie on a 50 um grid over the whole die, alternating VDD and VSS in a
checkerboard. The bump map is written by a script and is the sign-off's set
of supply sources. The partition has M1 and M2 rails and vertical M5 and
horizontal M6 straps, and its supply pins are its M6 straps. The rails alone
drop about 5% over the 74 um between the macro columns, so the M5 straps cross
the whole partition, the queue included, at a pitch of 20 um or less, and the
queue's buses take the tracks between them. The top has vertical M7 straps on
the partition pins and horizontal M8 and vertical M9 straps, and takes current
from each bump's footprint on M9.

The peak power is that of the bench's row-miss workload on all eight
channels with both fabric ports accepting every cycle. The estimate is 35 mW a
partition (16 mW of it in the score memories at 2 mW each) and 15 mW at the
top, about 300 mW in all. The kit's Liberty for the score macro carries
placeholder energies (about 4.6 mW at full rate), so the power analysis takes
2 mW per macro instead.

=========  =============  =================
Level      Drop at peak   Drop at 1.25 peak
=========  =============  =================
partition  0.4%           0.5%
top        2.0%           2.5%
sum        2.4%           3.0%
=========  =============  =================

The 3% limit applies to the sum, because the drops of the two levels add.

RTL freeze
----------

The RTL was frozen at commit b61e55a. One change followed, at commit 267a68c,
for a sign-off report: the top drives the reserved command bits 11:0 as
constants (runs/cluster_route.rst). rtl/ has not changed since. A later change
to the RTL needs a reason from a run report, a row of the design review or a
failing test, named in its commit.

The frozen partition maps to 43,672 cells (5,597 of them scan flops after
scan replacement) and 5,965 um2 of standard cells beside 2,247 um2 of score
macros (channel run 4). At 50% utilization and 3:2 that gives the outline of
108.0 by 162.0 um, so each macro column takes four macros. Routed with its
ECOs, channel run 10 holds 49,896 cells and 6,558 um2 of standard cells, 54.2%
of the core with the macros. The clock tree
and hold repair bring the partition to 53,609 cells and 6,824 um2 (channel
run 5, global route). On this outline the top's die is 490.8 by 372.6 um
(cluster global route run).

Verification
------------

The interface chapter and the reference model in tb/ref come before the RTL.
Two Murphi models check the command protocol and the score pipeline (see the
models chapter). The self-checking testbenches are written from this
specification: the partition bench (tb/channel_tb.sv) and the top bench
(tb/cluster_tb.sv). Each run ends with BENCH PASS only when its checks held.

Sign-off is the installed signoff command, with the configurations
signoff/channel.toml and signoff/cluster.toml. The project's own scripts cover
what it does not measure: scan shift through every chain, a four-state
simulation after reset, flat timing of the whole cluster, clock insertion and
skew, utilization, the SLVT share (at most 28% of cells), and IR at 1.25 times
peak with the sum of both levels.

Results
-------

The partition figures come from the partition bench at QUEUE_DEPTH = 24 in
the sign-off of channel run 15, and the cluster figures from the cluster bench
in the sign-off of the sixteenth top, both run with ``--record``
(runs/over_budget_hits.rst). The worst waits are the largest of the benches'
wait figures (partition: config_storm; top: config_storm). The wait
bound of 512 cycles is the requirements' figure, which the derivation does
not show (Bank limit, urgent age and the wait bound).

===============================================  ===========  ========
Figure                                           Specified    Measured
===============================================  ===========  ========
partition issue rate, per mille                  1000         1000
first command after partition handshake, cycle   7 at most    6
partition reset to req_ready, cycles             130          130
cmd_pause to cmd_paused, cycles                  19           19
worst wait of a request never over budget        512 at most  218
cluster issue rate, u_channel3 and u_channel7    1000         1000
hammer, stall of its own fabric port, cycles                  142
worst wait from allocation at the top, cycles    512 at most  216
peak stream, fabric accept rate, per mille       1000         1000
hammer, stall of the other fabric port, cycles                0
===============================================  ===========  ========
