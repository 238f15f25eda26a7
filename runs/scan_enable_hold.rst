Hold from scan_en at the top
============================

Shift mode times scan_en from its port against scan_clk since the tenth
round (constraints/cluster_shift.sdc), with the port's -min 0 counted from the
top registers' mean clock arrival (at_mean_arrival). The top's flow, whose SDC
is the functional one with SCAN_ENABLE_FREE set, cut every path from scan_en
(set_false_path -from), so none of its repair steps timed the port.

Before: the tenth top
---------------------

Sign-off of the tenth top (``--only
function,logic,timing,layout,lvs,lock,levels,goals``, channel run 10's views,
sign-off's parasitics) missed hold in shift mode on two to three paths from
scan_en to SE pins of front-end flops:

======  ==================  ======================================
Corner  Worst hold, shift   Endpoint
======  ==================  ======================================
SS      -14.3 ps            gen_port[1].u_ingress.spare_data[55]
TT      -18.1 ps            gen_port[1].u_ingress.spare_data[55]
FF      -17.6 ps            gen_port[1].u_ingress.spare_data[55],
                            then head_data[36] at -12.5 ps
======  ==================  ======================================

At FF the port's reference clock arrives at 287.2 ps, scan_en reaches the
flop 42.4 ps later through two buffers (329.6 ps), and the flop's clock, from
column 0's trunk tap and its group tree, arrives at 334.9 ps. Read flat with
the flow's parasitics, the ECO stage's shift session at fast gave -10.6 ps
(build log of the tenth top's ECO stage, hold_shift.log).

The fix
-------

The SCAN_ENABLE_FREE branch of constraints/cluster_func.sdc now cuts only
scan_en's setup (set_false_path -setup -from scan_en). Its hold is timed
against clk from the same -min 0 at the same reference, with the same hold
uncertainty (8 ps), on the same tree behind the root clock mux as scan_clk in
shift mode, so the hold repair after the tree (cts_post.tcl, slow and fast
corners, 20 ps margin) and after global routing covers the SE pins and the
clock-gate test enables. The setup of scan_en stays with shift mode, where it
has 30% of the scan period. Sign-off's functional mode still holds scan_en at
0.

After: the eleventh top
-----------------------

The eleventh top is the tenth top's placement (build cache, the tenth top's
synthesis, floorplan and placement databases) laid out again from the tree
stage with the changed SDC, on 4 threads (the flow's default is 6, and 8 for
detailed routing), on channel run 10's views. The placement database's own
SDC still carried the old exception, which read_sdc in cts_post.tcl adds to
rather than replaces (a first attempt showed the same repair counts as the
tenth top and was stopped), so the exception was changed in that copy of
3_place.sdc before the restart. A run from synthesis carries the new SDC
through every stage.

=====================================  ==============  ================
Figure                                 tenth top       eleventh top
=====================================  ==============  ================
hold endpoints repaired after the      4,392           4,415
tree (flow, placement estimate)
hold buffers after the tree            5,124           5,128
worst hold after the tree repair       +19.6 ps        +19.6 ps
detailed route violations              0               0 (71 min)
flat hold, shift, fast (ECO session,   -10.6 ps        +3.6 ps
flow's parasitics)
sign-off hold, shift, SS / TT / FF     -14.3 / -18.1   +23.6 / +12.7
                                       / -17.6 ps      / +3.4 ps
sign-off hold, func, FF                +3.2 ps         +3.4 ps
sign-off setup, func, SS               +70.9 ps        +70.9 ps
=====================================  ==============  ================

The eleventh top's sign-off (``signoff run signoff/cluster.toml -D
layout=build/cluster_r11 --only timing -j 4``) passed 30 of 31 slack items.
The one failing item is the pending list itself: 'nothing fails under the
pending row cluster:slack: remove the row'. No path from scan_en is among the
worst hold paths of shift mode at FF there; the worst (+3.4 ps) is a scan hop
from gen_spine[3]'s epoch pipeline into gen_spine[5]'s request pipeline, the
same path as in functional mode. Parasitics, electrical, corners, clocks,
constrained, exceptions and sdc passed. The other groups were not run on the
eleventh top, and it is not the layout that the release run builds (that run
lays the top out from synthesis on 6 threads).
