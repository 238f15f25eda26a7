Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Findings R1 to R8 come from the first review of the plan. Findings
R9 to R13 come from the review of the architecture changes that followed, and
were found by reading. Findings R14 to R18 are counterexamples of the protocol
models (see Protocol models). Each row gives the failing case, its severity, the
fix now in the specification and the run that covers it. Model runs are those
of ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The credit loop to the east partitions is about seven cycles (two spine
       registers each way), so a four-entry request buffer lets a single-channel
       row-hit stream to u_channel3 reach only about 570 commands per 1000
       cycles.
     - high
     - Eight-entry request buffer per channel, sized from the longest loop.
     - cluster bench, test=throughput
   * - R2
     - Over-budget requests fill one bank or the queue, req_ready falls and
       each in-order fabric port stalls at its next request for that channel.
       With a decay rate of 0 the stall never ends.
     - high
     - The stall is the specified back-pressure of the throttle. A decay rate
       of 0 is illegal and the window length has a maximum, so every stall
       ends. The 512-cycle bound applies to requests never over budget.
     - cluster bench, test=hammer
   * - R3
     - Row hits to the open row every tCCD_L keep the PRE of an urgent row
       miss ineligible past 512 cycles, because urgency only ranks eligible
       entries.
     - high
     - An urgent entry's PRE is held only by older hits, and younger hits to
       its bank wait while it is queued.
     - channel bench, test=wait_bound; model run command_fault5
   * - R4
     - A request behind a threshold packet reaches u_channel4 about 15 cycles
       before the packet, and a lower threshold or decay rate leaves unblocked
       entries unchecked, so one activates over budget.
     - high
     - A request after a configuration packet on the same fabric port waits
       until the packet has returned round the ring. A threshold or decay-rate
       write makes entries lookup-pending, lookups in flight included (see
       R17).
     - cluster bench, test=config
   * - R5
     - Reset clears only flops, so the first lookup reads an uninitialized
       score memory, and scan shift leaves arbitrary contents.
     - high
     - After reset each partition writes zero to all 128 words of its
       memories and holds req_ready low until it is done.
     - channel bench, test=reset; four-state reset simulation
   * - R6
     - The M1 and M2 rails alone drop about 5% across the 74 um between the
       macro columns, and the top's IR share had no margin at the partitions'
       2.8 W/mm2.
     - high
     - M5 straps at a pitch of 20 um or less across the whole partition, with
       the queue buses on the tracks between them. The split is 0.4% for the
       partition and 2.0% for the top at peak power.
     - signoff run channel and cluster, check ir; IR report at 1.25 times peak
   * - R7
     - The first command left in cycle 7 after the handshake, exactly the
       limit, with no cycle spare for a timing fix.
     - medium
     - The lookup result is written into the eligibility mask at the same
       edge as the blocked bit, so cmd_valid is high in cycle 6.
     - channel bench, test=latency
   * - R8
     - A column of four macros is 134.4 um high in a 135.8 um core, so
       a queue depth under 30 or a netlist 2% smaller breaks the outline.
     - medium
     - A second arrangement (three macros a column and a face-to-face pair at
       the command edge) is chosen from the measured area.
     - first placement run; floorplan check in CI
   * - R9
     - An over-budget request U in bank 5 that is older than URGENT_AGE
       counts as an urgent miss but cannot activate. A younger request H to
       another row group of bank 5 activates, its column is held as a
       younger hit beside an urgent miss, and U's PRE closes its row. The loop
       repeats every tRC until U decays, so H waits past 512 cycles and its
       own count rises.
     - high
     - A request that is over budget or lookup-pending is not urgent.
     - channel bench, test=wait_bound; model run command_fault1
   * - R10
     - Refresh is issued outside the partition, but nothing can stop the
       scheduler or tell it that its banks were closed.
     - high
     - cmd_pause and cmd_paused handshake. The partition stops ACT, RD and WR,
       waits until every bank may be precharged, issues PREA to each
       sub-channel, waits tRP and raises cmd_paused. It resumes with every
       bank closed.
     - channel bench, test=pause; cluster bench, test=pause; model run
       command_fault4
   * - R11
     - A reset in mid-traffic marks every bank closed while the DRAM still
       has rows open, so the first ACT after reset goes to an open bank.
     - high
     - Each partition issues PREA to both sub-channels 48 cycles after its
       reset ends, after any write recovery, and raises req_ready 130 cycles
       after its reset ends.
     - channel bench, test=reset; cluster bench, test=reset; model runs
       command_fault2 and command_fault3
   * - R12
     - The write row cycle is WR to PRE (41) plus tRP (14) plus tRCD (14),
       69 cycles, so eight writes to different rows of one bank take 552
       cycles, past the 512-cycle bound.
     - high
     - BANK_LIMIT = 4 and URGENT_AGE = 64. A request is urgent after 64
       cycles and then waits for at most three older requests of its bank and
       its own row, 64 + 4 x 69 = 340 cycles, which leaves 172 cycles for bus
       turnaround and one pause.
     - channel bench, test=wait_bound
   * - R13
     - A new decay rate was applied to every stamp, past epochs included, so
       a row group's value depended on when the sweep last rewrote its lane.
     - medium
     - The partition sweeps every word at the old rate with its epoch held,
       while ACTs, lookups and updates go on. The new rate then applies to
       later epochs only, and every queued entry is looked up again.
     - channel bench, test=config; model run score_fault4
   * - R14
     - A sweep read, or a lookup of the other row group of a word, is granted
       at the edge at which an update writes that word. Forwarding gives only
       the updated lane, so the other lane is the macro's X.
     - high
     - A lookup or sweep read is not granted at an edge at which its word is
       written. An update read takes its lane from the write.
     - channel bench, test=hammer; model run score_fault1
   * - R15
     - A lookup computed at one epoch writes a blocked bit after the epoch has
       changed and blocked entries were marked for re-lookup, so the entry
       stays blocked for a window with its value under the threshold.
     - medium
     - A lookup result computed before an epoch change is discarded and the
       entry stays lookup-pending.
     - channel bench, test=hammer; model run score_fault2
   * - R16
     - An update computed before an epoch change broadcasts after it and
       blocks the entries of its row group with the old epoch's value.
     - medium
     - Such a broadcast also marks the entries it blocks lookup-pending.
     - channel bench, test=hammer; model run score_fault6
   * - R17
     - An entry activates, the threshold is lowered, and its row is closed by
       an urgent PRE or a pause before its column command. It was not looked
       up again because it had issued its ACT, so it activates again under the
       old threshold, over budget.
     - high
     - A threshold or decay-rate write makes every queued entry
       lookup-pending. Lookup-pending holds only an ACT.
     - channel bench, test=config; model run score_fault3
   * - R18
     - A sweep write whose lanes were all masked by later updates still
       blocked the lookups of its word, so a re-lookup waited three edges with
       the read port otherwise free.
     - low
     - A sweep write with an empty mask is not performed.
     - channel bench, test=wait_bound; model run score_threshold
