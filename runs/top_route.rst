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
lanes from their south edge to their north edge, and heaviest above the
lanes' pin span. Each overflowing gcell there has a capacity of 0 and one
net, so the router has put those nets on M3 or M5 over a lane, where the
lane's abstract blocks M1 to M6, while M7 over the lanes is 8% used. A second
run with no adjustment on M7 raised its resource to 886,731 and left the
overflow at 21,970, so M7's capacity is not what is short. Another 130
overflows lie along the triangle queue's east pin edge, and 13 near the ray
ports on the west edge.

The plan routes the north lanes' wires over the south lanes on M7. Why the
router assigns them to blocked layers instead has not been found, and the
full global-route stage, which repairs and reroutes, was stopped after 50
rounds of overflow removal. The next steps are to read the guides of one
such net, and to spread the lanes' pins along more of their south edge.
