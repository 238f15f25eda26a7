Cluster detailed route and final stage
======================================

The top was routed in detail and taken to its final database and GDS from
the global-routed database of runs/cluster_cts.rst, that is on the views of
the partition's tree stage (channel run 5, parasitics estimated from
placement). The partition's abstract LEF, which gives the top its pins and
obstructions, has the same outline and pins in its routed version, so the
top's layout stands; its timing is judged by sign-off on the routed
partition's views (build/channel/views, channel run 6).

Detailed route
--------------

``make cluster-route`` (flow/cluster.mk: 6 threads, at most four passes,
no antenna rounds, since the kit has no antenna rules). Violations after
each pass (DRT-0199):

=====================  ==============
Pass                   Violations
=====================  ==============
0                      6,168 (27 min)
1                      590 (36 min)
2                      280 (14 min)
3                      1 (8 min)
guide tiles pass       0
=====================  ==============

The route took 1 h 32 min with a peak of 9.7 GB. check_antennas found no
violation. ``make cluster-final`` then wrote the final database, netlist and
GDS in about 10 minutes (the partitions' cells stay empty in the top's GDS;
sign-off reads the partition's own GDS, build/channel/final.gds).

.. image:: cluster_routed.png
   :width: 480

The picture (the flow's final_routing image) shows the routed spine between
the two rows of partitions. cluster_worst_path.png is the flow's picture of
its worst path.

The top has 23,879 standard cells (1,075 SLVT) and 3,281.9 um2 of cell area
in a core of 180,994 um2 (make check-vt-share on the final database).
