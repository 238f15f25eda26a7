Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Findings R1 to R8 come from the first review of the plan. Findings
R9 to R13 come from the review of the architecture changes that followed, and
were found by reading. Findings R14 to R18 are counterexamples of the protocol
models (see Protocol models). Findings R19 to R27 come from the review of the
closure work on the layouts, benches and checks, and their failing cases are
taken from run records and from the kit's views. Findings R28 to R35 come from
the review of release 1.0 at its ports, with failing cases from bench runs,
and from the reasoning that followed the repairs, R36 to R39 from the
layouts of the repaired RTL (runs/scheduler_repairs.rst), R40 and R41 from
the wait bound at the allowed depths, R42 from the clock skew of the
repaired layouts (runs/clock_balance.rst), and R43 and R44 from the pick
order of alternating column commands and the count that bounds it. Each row gives the failing
case, its severity, the fix now in the specification or the flow and the run
that covers it. Where a row quotes a figure, it names the run that measured
it. Model runs are those of ``make model``.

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
     - A request whose last lookup or update found it over budget is not
       urgent. A lookup-pending request stays urgent (R30), and while an
       urgent request misses, younger requests to its bank take no ACT, so H
       cannot activate ahead of it.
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
     - BANK_LIMIT = 3 and URGENT_AGE = 48, from the derivation in the
       specification (Bank limit, urgent age and the wait bound), which counts
       the bank's chain, ACT spacing, the commands of older entries (R44)
       and one re-lookup.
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
   * - R19
     - The score macro was timed by the kit's typical view at every corner
       with a 10% derate, so its 218 ps read was timed as 240 ps at SS, where
       the kit's DFFHQNx1 takes 1.489 times its typical clock-to-output
       delay. Its 50 ps setup and hold checks were not scaled at all.
     - high
     - A view for each corner is scaled from the typical view at run time by
       the DFFHQNx1 ratios (SS 1.489, FF 0.705), which gives a 324.6 ps read
       and 74.5 ps of setup at SS. The 10% derate stays, because the views
       still rest on a typical-only model.
     - channel run 9 read with the corner views (read address into a macro
       +10.0 ps at SS, hold into a macro +26.4 ps at FF); signoff run channel,
       timing
   * - R20
     - Both shift SDCs held scan_en at 1 by case analysis and the functional
       SDCs hold it at 0, so sign-off timed its fall after the last shift edge
       in neither mode. On channel run 9 no path from scan_en was timed, and a
       scan_en reaching the 5,987 scan-enable and clock-gate test-enable pins
       3.8 ns late would have passed.
     - medium
     - The shift SDCs leave scan_en free and time it against scan_clk from
       its port budget (30% of the scan_clk period outside the top, 60%
       outside the partition), so it must settle at every pin before the next edge.
     - signoff run channel and cluster, timing in shift mode (channel run 9:
       scan_en setup +3,520.6 ps at SS, and -279.4 ps when read in sta with
       scan_en 3.8 ns late)
   * - R21
     - Peak power was never measured. Sign-off's power item read the whole
       workload run with the kit's placeholder macro energies (48.47 mW a
       partition on channel run 9, 37.65 mW of it in the macros), while the
       project's IR check took the specification's estimates (35 mW a
       partition, 15 mW at the top) and spread what they added over a
       vectorless netlist figure by cell area. The partition was fed wherever
       a top M7 strap crossed its pins, with or without a via, and the top set
       each partition's power on the instance as a whole.
     - high
     - Peak runs at both levels (test=peak), in which both fabric ports accept
       a word in every cycle of the window, are read by sign-off's power item
       with each macro at 2 mW. The IR check takes that power of every
       instance times 1.25, feeds the partition at the top's vias onto its
       pins, and draws each partition's current at the top through the same
       vias in the shares that the partition's analysis found.
     - channel and cluster bench, test=peak; signoff run channel and cluster,
       power (27.13 mW a partition, channel run 9); make check-ir and
       check-ir-cases (IR check on channel run 9 and the ninth top with the
       power of their earlier sign-off runs: sums 1.243% VDD and 1.250% VSS
       against 3%)
   * - R22
     - Read flat, the ninth top's skew across the cluster was 113.1 ps at FF
       against 100. The top's registers hung behind a delay chain at the clock
       mux and 472 gate-balance buffers, all cell delay, which keeps
       0.61 of its SS value at FF, while the partitions' sinks behind the
       wire-heavy trunk keep 0.73. The plan's 245 ps from root to partition
       pin was also missed (282.0 to 300.0 ps at SS) with root to any sink at
       514.9 ps against 595.
     - high
     - The top's registers and clock gates are grouped by partition column,
       and each group is clocked from its column's trunk tap behind a short
       delay chain, so a column's partitions and registers share the trunk
       wire. Root to partition pin is limited to 595 ps less the partition's
       measured 265.0 ps and 20 ps of margin, 310 ps.
     - make check-clock-insertion and check-clock-insertion-flat (ninth top's
       placement with the grouped tree, estimated top wires: 76.8 ps at SS,
       70.7 ps at FF)
   * - R23
     - write_timing_model gave the partition's pins no slew or capacitance
       limit, so the top's electrical item never judged a net that ends at a
       partition pin. With the limits written, the ninth top showed test_mode
       at up to 499 ps into u_channel3 against the 320 ps of the cells
       behind the pin.
     - medium
     - Every signal pin of the Liberty views carries the tightest
       max_transition of the cells on its net, and every output the
       max_capacitance that its driver has left. The top's repair lifts the
       case analysis on test_mode for that step, so the net is buffered.
     - signoff run cluster, electrical, on the partition views with limits
   * - R24
     - No cluster run drove a partition's score sweep against its updates,
       so at the top mutant 98 (the condition of u_channel3's sweep late flag
       inverted) survived. On the ninth top 17 of 20 control mutants and 25
       of 30 in all were caught.
     - medium
     - A directed score run in the cluster bench times updates onto sweep
       writes in four channels and checks the first epoch change after reset.
       The remaining survivors change no output that a legal input reaches
       (signoff/pending).
     - cluster bench, test=score; signoff run cluster, mutants (ninth top with
       the score run: 18 of 20 control, 25 of 30 in all)
   * - R25
     - The cluster bench's wait-bound run counted each miss from its fabric
       handshake and allowed 512 + 48 cycles, because allocation is not seen
       at the ports. A partition that served a request 550 cycles after
       allocation would have passed.
     - medium
     - Each miss is offered alone once its bank holds at most three requests,
       so it is allocated in the cycle after it reaches the partition port,
       and its wait is counted from that cycle against 512.
     - cluster bench, test=wait_bound (97 cycles)
   * - R26
     - The floorplan check took utilization from the placed database, with
       repair, tree and hold buffers, and accepted 45% to 56%, bounds of its
       own. Channel run 6 read 56.0% routed on an outline sized for 50%, and
       a die one width step (0.432 um) and one height step (0.54 um) smaller
       than that outline stays inside the window.
     - medium
     - The die is judged against the 3:2 outline whose core the synthesized
       netlist, each flop counted as its scan flop, fills to 50%. The routed
       utilization is reported only.
     - floorplan check in CI and check-vt-share, both failing on
       tests/cases/outline_small_die.tcl
   * - R27
     - Once shift mode timed scan_en, the tenth top missed hold in shift mode
       at sign-off by 17.6 ps at FF (-14.3 at SS) on two to three paths from
       the scan_en port to SE pins of front-end flops, worst
       gen_port[1].u_ingress.spare_data[55]: that flop's clock, from column
       0's tap, arrives 47.7 ps after the top registers' mean to which the
       port budget refers, and scan_en reached it through two buffers. The
       top's flow cut every path from scan_en in functional mode, so its hold
       repair never saw these pins.
     - medium
     - The flow's functional SDC (SCAN_ENABLE_FREE branch of
       cluster_func.sdc) cuts only scan_en's setup and keeps its hold, timed
       against clk from the same budget and uncertainty as in shift mode on
       the same tree, so the flow's hold repair delays the early branches.
     - signoff run cluster, timing in shift mode: the eleventh top and the
       release top, hold +3.4 ps at FF, no scan_en path among the worst
       (runs/scan_enable_hold.rst, runs/release_1_0.rst)
   * - R28
     - A RD row hit to bank 17 behind a stream of WR row hits to the other bank
       groups of sub-channel 0, one every tCCD_S: every WR starts the WR to RD
       turnaround again, so the RD never becomes eligible, and urgency orders
       only eligible commands. It left 2,422 cycles after its allocation.
     - high
     - While a sub-channel has an urgent row hit, row hits of the other
       direction than its oldest urgent row hit take no column command (the
       form of the rule that R43 gives).
     - channel bench, test=turnaround (both directions)
   * - R29
     - Threshold writes every 20 to 31 cycles, at the ring's pace. Each makes
       every entry pending and pauses lookups for eight cycles, and re-lookups
       went to the lowest entry number first, so an old request in a high
       entry was passed over after every write (574 cycles, up to 4,624 with
       a write every 48 cycles).
     - high
     - Re-lookups go by class (misses under budget, misses over budget, hits)
       and then oldest first.
     - channel bench, test=config_storm; cluster bench, test=config_storm
   * - R30
     - Writes at the ring's pace leave an entry lookup-pending for part of
       every window. A pending request was not urgent, so in those cycles the
       hold rules did not protect it, and younger hits or column commands of
       the other direction could start its bank's write recovery or the
       turnaround again.
     - high
     - A pending request keeps its urgency unless its last result was over
       budget, and younger requests to the bank of an urgent miss take no
       ACT.
     - channel bench, test=config_storm
   * - R31
     - rst_n low at the partition port in cycle k: req_ready, cleared only by
       the registered reset, was still high in cycle k+1, and the request
       taken then was cleared with the input buffer. At the top, fab0_ready
       and fab1_ready were high in cycle k+3, in which the spine register
       already holds the top's logic in reset.
     - medium
     - req_ready is gated by the partition's reset register, and the fabric
       readies by the reset synchronizer's output.
     - channel bench, test=reset_ready; cluster bench, test=reset_ready
   * - R32
     - A reset 30 cycles into a refresh under an acknowledged pause, with
       cmd_pause still high: cmd_paused fell and the reset's PREA pair left
       64 cycles into the reset, inside tRFC of the refresh logic's REF.
     - high
     - The pause state is outside the reset while cmd_pause stays high:
       cmd_paused stays high, nothing leaves the command port, and the reset
       sequence waits before its PREA pair until cmd_pause falls.
     - channel bench, test=pause_reset and test=pause_drop_reset; cluster
       bench, test=pause_reset and test=pause_drop_reset
   * - R33
     - The cluster's Liberty views were written from the functional SDC only,
       so chip timing of the shift mode had no arc on scan_clk, scan_en or
       test_mode.
     - medium
     - make views writes a shift-mode view for each corner from
       constraints/cluster_shift.sdc beside the functional ones.
     - make views
   * - R34
     - The wait-bound derivation left out the column turnaround and held
       only up to QUEUE_DEPTH = 35 of the allowed 24 to 40. With a
       turnaround for each column command of the bank it passes 512 cycles
       at every depth with BANK_LIMIT = 4.
     - high
     - BANK_LIMIT = 3 and URGENT_AGE = 48. The depth range that this fix
       allowed (24 to 32) was narrowed by R40.
     - specification, Bank limit, urgent age and the wait bound; channel
       bench, test=wait_bound
   * - R35
     - Three cases that the derivation does not bound: writes closer together
       than one re-lookup of the queue (the ring allows one about every 20
       cycles), older column commands whose direction alternates with their
       age (each can add a turnaround), and re-lookups that lose a macro's
       port to new lookups and updates.
     - medium
     - None in the design. The interface lists the three cases as inputs
       for which no wait bound is derived. The benches run the first at
       the ring's pace and report the longest wait, and R40 adds a test of
       the second. The third has no directed test.
     - channel bench, test=config_storm and test=alternation; cluster
       bench, test=config_storm
   * - R36
     - Two clock-gate copies (of g_bank[48]'s and g_bank[50]'s row gates)
       were placed at the same centre before the tree. The tree builder kept
       one of the two sinks and left the other copy's clock pin unconnected,
       so eight registers had no clock (channel run 11).
     - high
     - Each copy takes a free location, and the tree step stops on any
       clock pin without a net (flow/channel/icg_clone.tcl, cts_post.tcl).
     - channel run 12, sign-off structure, constrained and equiv
   * - R37
     - Placement's repair drove 80 SE pins spread over the queue from one
       BUFx10 (553 ps of slew at SS once routed), and a clock-gate copy drove
       twelve registers spread over 67 um (67.2 ps of clock slew at TT).
     - medium
     - Before the tree, buffers that drive only SE pins are split into
       copies of at most 24 pins within 24 um, and a gate's group is split
       beyond 24 um.
     - channel run 12, sign-off electrical and clocks (one net of 323 ps at
       SS is left)
   * - R38
     - The clock port's tree buffers between root and leaves draw up to
       38 uW each, and where one stands between two straps its current runs
       along the M1 and M2 rails: clkbuf_3_7_0_clk, 1.8 um from its via
       stack, read 0.409% of VSS drop against 0.4% (channel run 12). One
       INVx1 driving four pins read 323 ps of slew at SS, under the route
       ECO's bound at TT.
     - medium
     - The route ECO moves each of these buffers along its row onto its
       nearest strap where no tap, clock or port cell stands on the span
       (flow/channel/route_eco.tcl), and the final setup ECO gives the
       driver of each pin over 300 ps at SS its SLVT flavour
       (flow/channel/eco_vt.tcl).
     - channel run 12 with the strap ECO, sign-off ir (0.312%) and
       electrical
   * - R39
     - At the top, a clock gate of 16 registers or fewer is not split, and
       the split step moved only the gates it split: the notice lanes' tag
       gates stood up to 76 um from their registers, which read up to
       88.4 ps of clock slew at TT against 60. Scan hops between neighbouring
       request buffers, whose registers hang on different partition columns'
       trees, kept 20 ps of hold at global route and lost 28 ps by sign-off
       (-8.3 ps at FF, twelfth top).
     - medium
     - Every gate whose registers' centre lies over 5 um away moves there
       before the tree (flow/cluster/cts_pre.tcl), and the top's hold margin
       is 40 ps (flow/cluster/config.mk).
     - thirteenth top, sign-off clocks and slack
   * - R40
     - At QUEUE_DEPTH = 32 the last WR of a miss triple, behind older row
       hits of bank groups 0 to 5 whose directions alternate with their
       age, waited up to 522 cycles from allocation. The column hold keeps
       a hit behind every older urgent hit of the other direction, so the
       older column commands go one at a time in age order, each after a
       turnaround. R34's derivation had charged a turnaround only to the
       column commands of the request's own bank.
     - high
     - QUEUE_DEPTH = 24 is the only depth allowed, and the derivation counts
       the older commands (R44 gives the count), so the interface states
       that the 512-cycle bound of the requirements is not guaranteed and
       lists the inputs that it does not bound. The pick order is R43's.
     - channel bench, test=alternation (411 cycles at 24 entries); make
       check-wait-depths, check-wait-depths-cases (fails at 32)
   * - R41
     - An older request of bank b whose row is open while its row group is
       over budget was not urgent, so it never led its sub-channel's
       direction, was held while the lead had the other direction, and lost
       picks to younger urgent requests. A younger urgent request of bank b,
       whose PRE waits for older hits, waited with it. At the reset rate and
       window, with a stream of younger WR hits in other banks of the
       sub-channel, the younger request waited 947 cycles from allocation
       until an epoch step brought the row group under budget (channel
       bench, test=over_budget_hit, on the RTL of commit 9f47794).
     - high
     - A row hit is urgent whatever its budget, since its RD or WR needs no
       budget, and only a miss loses its urgency while it is blocked
       (rtl/channel/reorder_queue.sv). The derivation of the wait bound then
       covers older requests that stay over budget for the whole wait. The
       same input waits 112 cycles (channel bench).
     - channel bench, test=over_budget_hit; command model, fault 7
   * - R42
     - The partition's skew, gate copies' pins counted, read 90.5 ps at SS
       against 80 (channel run 12), and the cluster read flat 115.4 ps at
       slow against 100. The tree builder balances the copies' pins with
       the ungated registers, so each copy's registers come later by its
       own delay (17 to 36 ps), and global routing spreads the groups (63.6
       ps at the tree, 90.1 ps after global routing, channel run 13). The
       top's own sinks, 185 ps after the partition pins, came 115.4 ps
       ahead of the partitions' latest sinks.
     - medium
     - After global routing every register group takes delay buffers up to
       half a buffer under the latest group (flow/channel/grt_post.tcl),
       and a gate enable that still misses setup after the final Vt swaps
       slows its gate's delay buffer. The top's registers go 186 ps after
       the partition pins, centred among the partitions' sinks read flat,
       and its trunk takes two repeaters to its midpoint.
     - channel run 15 and the sixteenth top, make check-clock-insertion and
       check-clock-insertion-flat
   * - R43
     - The column hold of R40 holds a row hit behind every older urgent hit
       of the other direction, so older urgent hits whose directions
       alternate with their age go one at a time in age order, each after a
       turnaround: the alternation run waited 411 cycles at 24 entries and
       522 at 32, and random inputs of that kind up to 430 cycles at 24
       entries and 520 at 32.
     - high
     - The oldest urgent row hit of each sub-channel leads its direction:
       row hits of the other direction are held, and those of the lead's
       direction go in any order (rtl/channel/reorder_queue.sv). The ready
       hits of one direction then go while the lead waits out its
       turnaround. The alternation run waits 197 cycles at 24 entries, and
       random inputs of that kind at most 277 over seeds 1 to 2,000.
     - channel bench, test=alternation and test=alternation_random; make
       check-wait-depths, check-wait-random and their cases (a lowered
       bound, which each must fail)
   * - R44
     - The count C of R34 and R40 charged each older column command one
       turnaround (24 or 14 cycles) and left out three delays: an older
       request whose ACT makes it the oldest urgent hit while another hit
       waits out its turnaround (one such pair of commands can take 61
       cycles where the count allowed 38), the oldest urgent hit held while an
       older urgent miss of its bank waits up to 41 cycles to close its
       row, and tCCD_L after older commands of the same bank group. The 900
       cycles that it gave were not a bound. Found by reasoning, with no
       failing run.
     - medium
     - The derivation charges every command of an older entry with at most
       42 cycles of the wait of bank b's column commands, which gives 3,361
       cycles at 24 entries. The count is far above every measured wait,
       and the documents give it as the derived bound. Older requests that
       fall over or under budget during the wait are listed as a case with
       no bound, since each change can hand the lead to the other
       direction without a command.
     - specification, Bank limit, urgent age and the wait bound
