The top's trunk at global route: routing layers and resistance
===============================================================

Question
--------

The root to partition clock pin limit is 245 ps at SS. The fourth top read
269.3 to 299.0 ps once routed and extracted, with the trunk's six BUFx16f
stages and the mux most of the delay. The router's layer choice for the trunk
was the open lever: with the stock settings the top's global route used no M7
at all (0.00% of its resource) and the clock nets ran on M4 to M6.

How it was judged
-----------------

The fifth top's tree database (cluster_r5, the flow at commit 9896479 on
channel run 7's views, its 4_cts.odb) was routed globally five times in
OpenROAD sessions of their own, on 3 threads, each with the platform's signal
layer range M2 to M7 and its 0.25 adjustment, 30 congestion iterations,
clock wires estimated at M5, then global-route parasitics, the func SDC with
propagated clocks, slow and fast corners loaded. The figures are each
partition clock pin's rise arrival (mean of early and late, as the SDC's
at_mean_arrival reads it) and the worst slacks of the session. A script
outside the flow ran them; it is not kept.

======================================  =============  =========  ========  =======  ========  ========
Variant                                 partition      pins at    top       setup    hold      M7
                                        pins at SS ps  FF ps      mean SS   ps       ps        usage
======================================  =============  =========  ========  =======  ========  ========
A: stock (clock nets M4 to M7)          265.2 - 270.6  189.2 -    447.5     +92.5    +9.7      0.00%
                                                       194.7
B: clock nets M6 to M7                  258.9 - 264.5  183.3 -    428.7     +91.4    +4.6      0.22%
                                                       189.2
C: stock layers, resistance-aware       253.0 - 254.3  176.9 -    427.2     +97.1    +10.2     0.51%
                                                       178.2
E: clock nets M6 to M7,                 252.8 - 254.2  177.1 -    426.9     +96.2    +10.1     0.64%
resistance-aware                                       178.4
F: clock nets M5 to M7,                 253.0 - 254.2  177.0 -    427.1     +97.2    +10.1     0.51%
resistance-aware                                       178.2
======================================  =============  =========  ========  =======  ========  ========

(A variant with the clock nets on M7 alone stopped at ODB-0137, since the
layer range must span two layers.) No variant left overflow. The hold figure
is the session's worst over every endpoint after the tree stage's repair,
before the global-route stage's own repair.

Outcome
-------

The resistance-aware router (ORFS's ENABLE_RESISTANCE_AWARE, global_route
-resistance_aware) takes 12 to 16 ps off every partition pin and narrows
their spread from 5.4 to 1.3 ps, and it gives setup 4.6 ps more; holding the
clock nets to the upper layers adds nothing beside it. The top's flow takes
it (flow/cluster/config.mk) from the sixth top on. At 253 to 254 ps the
estimate is still 8 to 9 ps over the 245 ps limit. How far the routed and
extracted trunk moves from its global-route estimate was not measured on the
fourth top (its pins read 269.3 to 299.0 ps routed, with no global-route
figure taken), so the limit is not expected to be met by this change alone.

Routed
------

The resistance-aware router's gain did not survive detailed routing. The
seventh top, laid out with it (runs/signoff_seventh.rst), reads root to
partition pins of 286.6 to 308.7 ps at SS once routed and extracted (make
check-clock-insertion, top part, sign-off's parasitics), against 260.2 to
285.2 ps on the fifth top with the stock router. The two tops differ in more
than the router (the partition's views, the register offset, and so the
placement and repair around the trunk), and no run has separated the
router's share, so this is not a measurement of the router alone; nor was
the routed trunk read wire by wire.
