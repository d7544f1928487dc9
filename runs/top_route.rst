Top global route
================

The top was globally routed once, on a separate build: the tree stage of the
top placed from commit d1fc7dd's netlist, with lane views written from the
lane's clock-tree database. The lanes' pins and outline are the same in the
final views. Routing used M2 to M7 with the flow's 0.25 adjustment on every
layer, and ``-allow_congestion`` so that the run ends with its overflow.

=====  =========  =========  ========  ========
layer  resource   demand     usage     overflow
=====  =========  =========  ========  ========
M2     836,699    314,184    37.6%     74
M3     1,062,705  389,503    36.7%     13,910
M4     812,984    295,431    36.3%     114
M5     846,795    216,670    25.6%     6,455
M6     608,126    160,932    26.5%     25
M7     600,698    48,756     8.1%      1,747
total  4,768,007  1,425,476  29.9%     22,325
=====  =========  =========  ========  ========

Nearly all of the overflow is vertical, in 20 um bins over the two south
lanes from their south edge to their north edge. Each overflowing gcell
there has a capacity of 0 and one net on M3 or M5, which the lane's
abstract blocks. The nets read there are pairs of repeaters that repair put
in the band and in the channel between the lane rows, so their wires cross a
south lane straight north. Over a lane only M7 is free, and the router puts
on it what fits. M7's 8% is an average over the whole die, most of which no
net needs to cross. A second run with no adjustment on M7 raised its resource by 48%
and its use to 69,230, and left the overflow at 21,970. Another 130
overflows lie along the triangle queue's east pin edge, and 13 near the ray
ports on the west edge.

The plan routes the north lanes' wires over the south lanes on M7. Each lane
has 241 signal pins along 107 um of its south edge, so the two north lanes'
wires need M7 across the south lanes at about the density of the lane's own
pin row, beside the repeaters that repair adds. The full global-route stage,
which repairs and reroutes, was stopped after 50 rounds of overflow removal.
The next steps are to count M7's tracks per gcell over a lane against the
nets that cross it, to route the north lanes' wires up the channel between
the lane columns as well, and to spread the lanes' pins along their whole
south edge.
