Fifth sign-off round: the top's mutants, flat timing and the top's setup ECO
============================================================================

Mutants at the top
------------------

The fourth round left the top open on its mutants only: 24 of 30 caught
against 26 (runs/signoff_fourth.rst). Its reading of survivor 15 was wrong.
That mutant inverts '~reset_n' in the enable of lane 4's tag clock gate
(notice_merge.sv), so during a reset the tag register is not clocked and
keeps the last tag from before the reset. The interface's Reset section says
that while a level's reset is asserted the notice tags at the top are 0; the
cluster bench checked notice_valid, the ready outputs and cmd_paused there,
but not the tags. It now also fails when any lane's tag is not 0 once the
reset has acted (8 cycles after rst_n falls, the same allowance as for
notice_valid), which test=reset reaches with a reset in mid-run.

``signoff run signoff/cluster.toml --only lock,design,bench,mutants --out
build/signoff/cluster_mut`` (590 s for mutants): the bench passes (14 of 14
items), and mutants stays open at **25 of 30 caught (83.3%, bar 85%)**;
control logic 17 of 20 (85%, bar 70%). Survivor 15 is now caught.

The five survivors of the draw over all modules:

==  ===========================================  ==========================================
#   Mutant                                       Why it survives
==  ===========================================  ==========================================
4   's2_sweep | lane_update[i]' stuck at 1 in    every update writes all four lanes decayed
    u_channel3 macro 3's lane_write              to the epoch used and stamped with it;
    (score_pipeline.sv)                          shifts compose, so every later read gives
                                                 the same value (read in the RTL, not proved)
6   'late[m] | active[m]' stuck at 0 at an       needs a pass still active at the next
    epoch wrap in u_channel7's sweep             wrap; with windows of at least 256 cycles
    (score_sweep.sv)                             an overdue pass ends two windows earlier,
                                                 and a rate pass holds the epoch (read in
                                                 the RTL, not proved)
16  '!allocate' stuck at 1 in u_channel2's       hold_load already implies the term: proved
    hold_valid_next (request_input.sv)           equivalent (make check-mutant-proofs)
20  u_channel6's bank tally node 7 stuck at 0    the node sums entries 24 to 31, absent at
    (queue_tally.sv)                             a depth of 24, so it is constant 0: proved
                                                 equivalent (make check-mutant-proofs)
27  reset value of gen_spine[5]'s epoch stage    the partition's epoch register is held by
    bit 0 inverted (spine_control_pipeline.sv)   its own reset until the stage has loaded
                                                 the epoch (read in the RTL, not proved)
==  ===========================================  ==========================================

Sign-off replaces a mutant that a proof shows to change no output. At the top
no proof can run: mutants/proofs/proof.log shows the proof model at 2.64
million cells, since the 64 score memories are mapped into it (at the
partition, mutants/boxes.v holds fakeregfile_128x64 as a cut-out box and the
model has 62,000 cells; the top's boxes.v has only three kit cells), and
each of the 50 proofs (mutants/proofs/proofN.log.cmd: ABC under a CPU limit
of 20 s) ends with an empty log. Survivors 16 and 20, which a proof settles
in under a second at module scope, therefore stay. This is the sign-off
command's limit at this size, not the design's, so the pending row
cluster:mutants now starts with 'tool:'. Replaced, the two would be redrawn,
and the bar would need one of the two replacements caught; that is not known.

The stand-in is the smallest proof of the two: ``make check-mutant-proofs``
(scripts/mutant_equivalence.sh, cases in tests/cases/mutants) reads the
module and a copy with the mutated line, matches their registers with Yosys's
equiv_make and proves every matched signal equal (equiv_simple,
equiv_induct). Both pass (queue_tally at WIDTH 24 and LIMIT 4: 460 of 460
signals; request_input: 176 of 176). ``make check-mutant-proofs-cases``
gives it two mutants that do change an output (the same term stuck at 0,
and tally node 6, which holds entries 16 to 23): both are refused (1 and 9
signals unproved).

Flat timing: scan-in pins in functional mode
--------------------------------------------

Seven of the eight endpoints that failed flat func at slow in the fourth
round were SI pins of a partition's first chain flops, launched by the
previous partition's lockup latch on the falling edge. In functional mode
scan_en is held at 0, so SE is 0 at every scan flop and SI is not captured;
the scan flop's Liberty also has an unconditioned setup and hold check on
SI besides those conditioned on SE, so STA timed the link anyway. The flat
check now reads constraints/flat_func_scan_in.sdc after the functional SDC:
a false path to every SI pin, taken only if STA's own constant propagation
gives 0 on the SE pin of each such flop (49,173 of them), else the read and
the check fail. Three cases show it (make check-flat-timing-cases): a small
hierarchy with a scan flop at the top passes with its enable held, fails
with the enable free ('SE of s0 is X, not held at 0 by case analysis'), and
the clean case without a scan flop fails ('the design has no SI pin').

``make check-flat-timing-func-slow`` on the third top and channel run 7
with its ECOs, with sign-off's parasitics of the fourth round: setup
**-9.0 ps** (TNS -9.0 ps, one endpoint), hold +32.3 ps, 420 s. The one miss
is gen_spine[2]'s read pointer into u_channel2's input register
(input_data[43]): eight BUFx2 fanout buffers at 55 to 117 ps each from the
top's fanout cap of 32, the hash mux, and seven hold buffers inside the
partition. The top alone, on the partition's Liberty views, reads the same
path at +20.0 ps.

The top's setup ECO
-------------------

``make cluster-eco`` (flow/cluster/eco_vt.tcl in sta, then
flow/cluster/eco_vt_apply.tcl in OpenROAD) reads the cluster flat with the
flow's own parasitics of both levels (the top's and the partition's
6_final.spef) and swaps top cells only, never a partition's or a clock
network's (a first attempt also took the top register tree's delay buffer,
clock_register_delay_0, whose effect on hold the data-path check below
cannot see, so clock pins are now skipped):

===================================  ========================================
Step                                 Result
===================================  ========================================
setup, func at slow, margin 15 ps    round 1: -9.0 ps, 68 endpoints under the
                                     margin; 26 top cells to SLVT on
                                     gen_spine[2]'s read pointer: seven
                                     fanout buffers, a hold buffer, two
                                     placement buffers and the four mux cells
                                     of each of four request bits;
                                     round 2: +10.6 ps, no top cell left on
                                     the paths still under 15 ps (all inside
                                     partitions)
hold, func at fast, margin 10 ps     26 kept, 0 dropped; worst hold 0.0 ps
                                     (scan_out[0], untouched) before and after
hold, shift at fast, margin 10 ps    26 kept, 0 dropped; worst hold 1.9 ps
                                     before and after
apply, GDS                           26 swaps on 6_final.odb; DEF, netlist and
                                     GDS (merged with the partition's) written
                                     again
===================================  ========================================

The setup phase's first run died in round 2 with a segmentation fault: a
slack query after find_timing_paths frees the path ends it returned, so the
script now reads the worst slack first.

Own checks on the top with its setup ECO
----------------------------------------

``make check-flat-timing`` with sign-off's parasitics of the fourth round
(the ECO changes no wire) on the ECO's netlist:

==============  ==============  ==============  ========
Mode, corner    Setup ps        Hold ps         Result
==============  ==============  ==============  ========
func, slow      +10.6           +32.3           pass
func, fast      +334.5          +0.04           pass
shift, slow     +1127.5         +43.2           pass
shift, fast     +1151.1         +1.9            pass
==============  ==============  ==============  ========

The fast corner's hold in func mode is the top's scan_out[0] against its
output budget, as before the ECO. ``make check-vt-share``: 14.04% SLVT of
456,095 cells (partition 14.58%), pass. Clock insertion and skew, IR, the
scan shift and the netlist's reset simulation were not run again: the ECO
swaps no clock cell, changes no wire and changes no function.

Top sign-off
------------

``signoff run signoff/cluster.toml --out build/signoff/cluster_eco2
--record`` (whole, drc included; 1 h 0 min, beside the flat checks
and the CI rehearsal): **SIGNOFF OPEN cluster: 28 passed; open: mutants**;
not applicable: frozen, antenna, rebuilt, faults, record.

=============  ==========================  ===================================
Check          Fourth round                With the setup ECO
=============  ==========================  ===================================
slack          setup +20.0 ps, hold +0.3   setup +50.9 ps at SS (u_channel5's
               ps                          lockup latch into u_channel6 through
                                           the partition views, the read
                                           pointer's path no longer the worst),
                                           hold +0.256 ps at FF (gen_spine[6]'s
                                           count into gen_spine[5], unchanged)
drc, lvs       pass                        pass (drc 3,590 s)
routing, ir,   pass                        pass (IR 1.62%)
clocks,
electrical
mutants        24 of 30                    open: 25 of 30 (83.3%), control 17
                                           of 20 (85%); tool: row
=============  ==========================  ===================================

Partition, again
----------------

Nothing of the partition changed in this round. ``signoff run
signoff/channel.toml --out build/signoff/channel_final`` at commit c4b17ac
(whole, 14 minutes beside a CI rehearsal, not recorded): **SIGNOFF
PASS channel: 28 passed**; not applicable: frozen, antenna, rebuilt, levels,
goals, faults.
