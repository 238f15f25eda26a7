Score macro timing at each corner
=================================

Cause
-----

Until this round the score macro fakeregfile_128x64 was timed by the kit's
typical view at every corner, with a 10% cell derate. The kit's own cells
move much more between corners: DFFHQNx1 (RVT) takes 1.489 times its typical
clock-to-output delay at SS and 0.705 times at FF, the mean over both edges
and every table point. The macro's setup and hold checks were not derated at
all.

Fix
---

scripts/macro_views.py scales the typical view into one view for each corner
at run time (build/macro), by those ratios, and sets the kit's placeholder
energies to zero. The flow's slow and fast corners, the partition's Liberty
views, the own checks and sign-off (signoff/channel.toml, [[macro]] lib) read
them. The 10% derate stays, since the views are still derived from a
typical-only model. The method and the figures are in the specification
(Score memory timing).

Before and after
----------------

Channel run 9, read in sta with sign-off's
extracted parasitics of that run and the functional SDC, first with the
kit's view and then with the corner views. Each figure is the worst slack of
the paths launched at a macro (its read) or captured at one (address, data,
enables).

===========================  ==============  ============
Paths                        typical view    corner views
===========================  ==============  ============
SS setup, launched at macro  +570.0 ps       +451.2 ps
SS setup, captured at macro  +34.5 ps        +10.0 ps
FF hold, launched at macro   +165.1 ps       +106.7 ps
FF hold, captured at macro   +11.7 ps        +26.4 ps
===========================  ==============  ============

The read path ends in the s2 register right after the macro, so it keeps
over 450 ps at SS. The path that loses most is the read address into the
macro (u_score.g_macro[4] raddr_in[0]), which keeps +10.0 ps against the
setup of 74.5 ps. The partition's worst path stays in the picker (+6.6 ps).
No register stage was added, and the first command's latency is unchanged.
The hold check at FF becomes 35.3 ps and the worst hold into a macro moves
from +11.7 to +26.4 ps.

The partition was then laid out again from synthesis with the corner views in
the flow (channel run 10, commit 073ec3e); its synthesized netlist equals run
9's byte for byte. Read the same way with its own sign-off parasitics:

===========================  ============
Paths, channel run 10        corner views
===========================  ============
SS setup, launched at macro  +450.4 ps
SS setup, captured at macro  +22.4 ps
FF hold, launched at macro   +78.2 ps
FF hold, captured at macro   +10.1 ps
===========================  ============

The flow's repair now sees the macro's 74.5 ps setup at SS, and the address
paths gain 12 ps over run 9. The partition's worst setup is +7.5 ps at SS (a
queue eligibility flop) and its worst hold +6.7 ps at FF in shift mode, both
from sign-off (runs/signoff_tenth.rst).
