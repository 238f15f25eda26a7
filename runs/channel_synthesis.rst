Channel synthesis
=================

The partition is synthesized by ``make channel-synth``: ORFS with the slang
front end, the slow (WC) Liberty, LVT, RVT and SLVT cells with LVT first, no
adder map, SYNTH_ARGS ``-noabc`` with ORFS's speed script for ABC, and
DFFHQx4 barred. Cell figures come from ORFS's synth_stat.txt.

==================  ===========  ======  ========  ===========  =====  ======  =====  ========
RTL                 QUEUE_DEPTH  Cells   Buffers   Without      Flops  Clock   SLVT   Area um2
                                         and ties  buffers,            gates
                                                   ties
==================  ===========  ======  ========  ===========  =====  ======  =====  ========
first to elaborate  32           52,549  4,518     48,031       7,385  133     22.3%  8,883
placed in run 2     32           51,544  4,620     46,924       6,537  125     24.1%  8,661
placed in run 3     24           44,158  4,051     40,107       5,621  118     22.9%  7,791
placed in run 4     24           43,672  3,951     39,721       5,597  118     22.0%  7,683
==================  ===========  ======  ========  ===========  =====  ======  =====  ========

Area includes the eight score macros (2,247 um2). At a depth of 32 the
netlist holds twice the plan's 26,000 cells with 6,500 to 7,400 flops against
the plan's 6,200, so most of the excess lies in the combinational logic
(about 40,000 cells against 14,000). At the lowest allowed depth of 24 it
still holds 43,672. The partition limit of 52,000 cells, with the structure
check's allowance of 1.5 times that, leaves room for either netlist.

Synthesis takes 8 to 11 minutes, nearly all of it in ABC on one thread.
