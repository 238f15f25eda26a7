Eighth round: hold at every boundary pin, the ninth top, and make signoff from a clone
======================================================================================

Each figure below names its run. Sign-off figures are ``signoff run``'s;
"the flow's own" are ORFS's reports or the project's flow scripts. The
partition is channel run 9 with its ECOs throughout (SIGNOFF PASS, 27 passed,
runs/signoff_seventh.rst), and both tops read its views after its slew ECO.

The eighth top (build/cluster_r8): port_hold at every partition input
---------------------------------------------------------------------

The seventh top met hold in sign-off by 0.4 ps at FF on gen_spine[5]
req_valid into u_channel5 and missed it by 3.8 ps read flat. Such paths, from
the top's registers into a partition, had 19.6 ps or more at global route:
the same estimate error as on the pause inputs, which flow/cluster/port_hold.tcl
did not cover. From commit 0d0cc4e it gives every partition input but clk,
rst_n, scan_en and test_mode (req_valid, req_data, epoch, cfg_in, scan_in,
cmd_pause) BUFx2 cells up to 55 ps of hold at FF with the placement estimate,
setup floor 40 ps. The top flow from synthesis at 0d0cc4e:

- The flow's own: port_hold 1,042 boundary pins, 137 cells added (36 before
  req_data, 16 before epoch, 15 before req_valid, 20 before cfg_in, 24 before
  cmd_pause, 24 before scan_in, 2 before output buffers), none left under its
  margin; tree stage setup +78.2 ps, hold +19.8 ps; global route setup
  +87.1 ps, hold +19.8 ps (193 hold buffers), no overflow; detailed route 0
  violations in 31 minutes.
- The ECO stage's flat sessions (the flow's parasitics of both levels): setup
  +6.6 ps (inside the partition, 0 swaps); flat hold **-6.6 ps** at FF in func
  and -4.7 ps in shift.
- Flat timing, func at fast, with the flow's parasitics (make
  check-flat-timing-func-fast): hold -6.6 ps, TNS -13.8 ps, on three output
  ports launched by u_notice registers clocked at about 240 ps: scan_out[9]
  (-6.55 ps), notice_valid[7] (-4.10) and notice_valid[6] (-3.19). The
  partition inputs pass. Read with the top alone (sta, the partition's FF
  view, the same parasitics), notice_valid[7] has +38.6 ps and scan_out[9]
  +36.1 ps: an output budget's reference is the top registers' mean there
  (253.0 ps) and the mean over every register read flat (295.7 ps), 42.7 ps
  later. port_hold had left these pins at 55 ps at placement; they lost 17 to
  19 ps to the routed layout.
- Not signed off: superseded by the ninth top.

The ninth top (build/cluster_r8b): 80 ps at the output buffers
--------------------------------------------------------------

port_hold now gives the inputs of the buffers that drive output ports
CLUSTER_PORT_HOLD_OUTPUT_MARGIN = 80 ps (the others keep 55). The eighth top's
synthesis, floorplan and placement (the same at the same thread count) were
kept, and the flow ran again from the tree stage.

- The flow's own: port_hold 368 cells (211 before output buffers, 22 before
  scan_out buffers, the rest as on the eighth), none under its margin; tree
  stage setup +78.2 ps, hold +19.8 ps; global route setup +87.1 ps, hold
  +19.8 ps (193 hold buffers), no overflow, partition clock pins 266.1 to
  267.0 ps and top registers 418.2 to 464.7 ps at SS (estimate); detailed
  route 0 violations in 33 minutes. The ECO stage's flat sessions: setup
  +6.6 ps (0 swaps), flat hold **+12.7 ps** in func and **+12.4 ps** in shift
  at FF.
- First sign-off (``signoff run signoff/cluster.toml --record --out
  build/signoff/cluster_r8b``): timing closed (slack 30 of 30), electrical
  failed on one pin: _20681_/A at 320.1 ps at SS against 320 in both modes, a
  NOR2 fed by a BUFx3_ASAP7_75t_L 115 um away (a two-pin net). The run was
  stopped in drc, with no record written.
- Change: the top's ECO stage (make cluster-eco) gains a slew step,
  flow/cluster/eco_slew.tcl: the top alone at SS with the flow's parasitics;
  each top cell that drives a checked pin over 300 ps takes its SLVT flavour
  (same footprint and pins, no wiring change), and the swaps join those that
  are applied. Run on the ninth top (its commands as make cluster-eco runs
  them, from the restored pre-ECO database, with the flat phases' empty swap
  list of the flow run): one swap, place2070 to BUFx3_ASAP7_75t_SL, 308.6 ps
  after. The same reading gave the partitions' test_mode pins up to 499 ps;
  the partition's view sets no slew limit on its pins, sign-off does not
  judge them, and the step leaves them out (test_mode is held constant in
  both modes).
- Sign-off after the ECO (``signoff run signoff/cluster.toml --record --out
  build/signoff/cluster_r8b_eco``), 53 minutes, drc alone 3,210 s:
  **SIGNOFF OPEN**, 28 passed, open only mutants (the tool: row, 25 of 30);
  electrical (13 of 13), drc, lvs, routing, ir and levels pass, and 21
  figures were written to runs/signoff.csv. Setup +58.1 ps at SS
  (u_channel5/scan_out[0] to u_channel6/scan_in[0], a scan hop between
  partitions, timed in func), hold +2.2 ps at FF in both modes (a top scan hop,
  gen_spine[3]'s notice pipeline valid into gen_spine[2]'s request buffer
  entry 6); all 30 slack items pass. The seventh top's worst hold path
  (req_valid into u_channel5, +0.4 ps) is no longer the worst.
- The project's own checks (sign-off's parasitics of both levels; channel run
  9's from its recording run):

  - flat timing (make -k check-flat-timing, after the slew ECO): **passes**
    in both modes at both corners: func slow setup +6.6 ps (inside the
    partition), hold +15.4 ps; func fast setup +333.8 ps, hold +12.7 ps; shift
    slow hold +46.5 ps; shift fast hold +12.4 ps (the seventh top: -3.8 ps at
    fast in both modes). The same four sessions before the ECO gave the same
    figures;
  - flat clock (make -k check-clock-insertion-flat): root to any sink 514.9 ps
    at SS (limit 595), skew 92.3 ps at SS and 96.5 ps at TT (limit 100,
    pass), **113.1 ps at FF** (fails; from gen_spine[6]'s request-buffer
    entry 7 gate copy at 263.0 ps to u_channel5's latest flop at 376.2 ps);
  - the clock check's top part: the top's own skew 59.4 ps at SS, 43.9 at TT,
    40.9 at FF (limit 100), top registers up to 493.2 ps at SS, root to
    partition pins **282.0 to 300.0 ps at SS** and up to 247.2 ps at TT
    (u_channel1 and u_channel5; limit 245), within it at FF (up to 219.0 ps);
    the partition part as on run 9 (skew 74.2, 61.3, 57.5 ps; insertion
    265.0 ps);
  - the VT share after the ECO: 14.76% of 426,711 cells (the top 909 SLVT of
    23,247 before it, 910 after), partition 15.38%, utilization 54.1%;
    the four-state reset checks pass at both levels on RTL and netlist; scan
    shift passes through the partition's 8 chains (5,597 flops, 764 shift
    cycles) and the top's 16 (49,173 flops, 3,139 shift cycles, netlist
    written before the ECO, which changes no function); IR at 1.25 times
    peak (before the ECO) passes: the partition 0.479% on VDD and 0.420% on
    VSS, the top 1.663% and 1.508%, summed 2.142% and 1.928% (limit 3%), the
    maps in runs/ir_*.png.

make signoff from a clean clone
-------------------------------

``make signoff`` was started in a fresh clone of commit 0d0cc4e with an empty
build folder, beside the runs above. channel-final took 8,721 s (2 h 25 min),
channel-views 188 s, and the partition's sign-off 728 s, SIGNOFF PASS with
27 passed; the netlist and the three Liberty views it built are byte for byte
those of channel run 9, and every recorded figure matched. The run was then
stopped in the top's global route to free the machine for the ninth top: the
top's layout, its sign-off and the own checks were not run from the clone,
and ``make views`` as one command was not run either. Those steps run on
their own take about 1 h 40 min (the eighth top's flow), 85 to 95 minutes and
about 75 minutes (the top's scan shift), so the whole command needs about six
and a half hours on this machine.

The mutant item at the top, tried again
---------------------------------------

``signoff run signoff/cluster.toml --only mutants`` (signoff 1.6d, 659 s):
the same 25 of 30 caught (83.3%, bar 85%), and the same note, 'survivors were
not tried for differences that no output uses: the design is too large'. The
tool: row stays.

Where this leaves the cluster
-----------------------------

- Partition: channel run 9 with its ECOs, SIGNOFF PASS (27 passed), built
  again from a clean clone with the same netlist and views.
- Top: the ninth top, SIGNOFF OPEN with only the tool: row open; timing
  closed at sign-off and, for the first time, read flat in both modes.
- Open in the project's own checks (signoff/pending): the cluster's flat skew
  at FF (113.1 ps against 100) and root to partition pin against the plan's
  245 ps (282.0 to 300.0 ps at SS, 247.2 at TT).
- Not done: ``make signoff`` from a clean clone stopped after the partition;
  ``make views`` as one command has not been run.

Pictures
--------

.. image:: cluster_routed_ninth.png
   :width: 480

The ninth top's routed layout (the flow's final_all image, before the slew
ECO, which changes no shape); cluster_worst_path_ninth.png is the flow's
picture of its worst path.
