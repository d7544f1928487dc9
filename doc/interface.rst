Snowfield-DTU interface
=======================

``dtu_top`` has three valid/ready ports, one clock, one reset and the scan
ports. The record formats are given in the specification. Every port is
sampled and driven on the rising edge of ``clk``.

Ports of dtu_top
----------------

==============  =====  =====  ===========================================
port            dir    width  function
==============  =====  =====  ===========================================
clk             in     1      core clock, 1111 ps in ``func``
rst_n           in     1      asynchronous reset, active low
ray_valid       in     1      a ray record is offered
ray_ready       out    1      the ray record is taken
ray_data        in     256    ray record
tri_valid       in     1      a triangle record or configuration packet
                              is offered
tri_ready       out    1      the record is taken
tri_data        in     320    triangle port record
cand_valid      out    1      at least one half of ``cand_data`` is valid
cand_ready      in     1      the receiver takes the word
cand_data       out    128    two candidate or status words
scan_en         in     1      scan shift enable, 0 in ``func``
scan_in         in     36     scan chain inputs
scan_out        out    36     scan chain outputs
==============  =====  =====  ===========================================

Handshake
---------

A transfer takes place in every cycle in which valid and ready are both high
at the rising edge. A sender keeps valid and its data unchanged until the
transfer. ``ray_ready`` and ``tri_ready`` come from registers and do not
depend on the valid of the same cycle. ``cand_valid`` and ``cand_data`` come
from registers and hold until ``cand_ready`` is high. The unit never lowers
``cand_valid`` without a transfer, except at reset.

Ray ``s`` holds buffer address ``s mod 256`` until it is dispatched, so
``ray_ready`` is low when one more ray would give the rays from the oldest
one not yet dispatched to the newest one a span of more than 256 arrival
numbers. It can therefore be low with fewer than 256 rays waiting. It is
also low on alternate cycles while the buffer's single port is wanted for a
read.
``tri_ready`` is low while the triangle queue holds 64 records, and on
alternate cycles while the queue's single port is also wanted for a read of
its head. Neither port waits for the other.

Reset
-----

``rst_n`` must stay low across at least two rising edges of ``clk``. It is
synchronized in the block, so its effect starts two or three cycles after
its falling edge. From then until the first cycle after the
synchronized reset ends, ``ray_ready``, ``tri_ready`` and ``cand_valid`` are
low and no transfer is taken on any port. Reset empties the ray buffer, the
triangle queue, every lane and the merge, and restores the configuration
(limit 4, cull mode 0, override off). A candidate or reply that had not left
before reset is never sent. ``ray_ready`` and ``tri_ready`` are high from
the second cycle after the synchronized reset ends.

There is one clock domain, so there is no partial reset.

Ordering and shared resources
-----------------------------

========================================  ====================================
case                                      outcome
========================================  ====================================
two candidates of one ray                 leave in traversal order
candidates of different rays or           order is free
triangles
a triangle's done reply and its           the reply leaves after every
candidates                                candidate of the triangle, or in
                                          the same word in half 1 after one in
                                          half 0
done replies of two triangles             in triangle port order
configuration acknowledge                 after the done replies of every
                                          triangle that arrived before the
                                          packet, before those that came after
configuration packet and triangles        the packet applies to triangles that
                                          follow it on the triangle port only
a rejected packet                         nothing changes; the acknowledge has
                                          bit 43 set
clock-gate override                       takes effect at decode, before
                                          earlier triangles are finished
ray before its triangle record            waits in the ray buffer
a ray and a ray-buffer read in one cycle  the write and the read take turns;
                                          no ray is lost or reordered within
                                          its bundle
two grid words for one bank in one cycle  never sent: the bank table places
                                          positions ``2k`` and ``2k + 1`` in
                                          different banks
a ray load and a pop update of one        the ray-state banks are written only
ray-state bank                            at load; pop fields are flops
grid words for a half in use              never sent: a half is loaded only
                                          after its bundle's done token has
                                          left the lane
========================================  ====================================

Configuration state
-------------------

The block has no register that software reads or writes. Its configuration
is set by packets on the triangle port.

=====================  ======  =====  ====================================
field                  reset   width  valid values
=====================  ======  =====  ====================================
subdivision limit      4       3      1 to 4
cull mode              0       1      0 every candidate, 1 first only
clock-gate override    0       1      1 holds every gate enabled
=====================  ======  =====  ====================================

Ports of dtu_lane
-----------------

The lane is a hardened partition, placed four times. Its inputs go straight
to registers at the pins, through at most a buffer, and its outputs come from
registers.

==============  =====  =====  ===========================================
port            dir    width  function
==============  =====  =====  ===========================================
clk             in     1      core clock, before the lane's root gate
rst_n           in     1      synchronous reset, active low, from the top
clk_en          in     1      enable of the lane's root clock gate
disp_valid      in     1      a dispatch transfer is present
disp_kind       in     2      grid, ray, start or end
disp_data       in     148    transfer payload
cand_valid      out    1      a candidate or done word is sent
cand_data       out    64     the word, in the format of a port half
cand_credit     in     1      the merge has freed one buffer entry
stat_release    out    1      one ray slot was freed
stat_done       out    1      a bundle's done token left the lane
stat_done_half  out    1      the half of that bundle
stat_busy       out    1      the lane must stay clocked
scan_en         in     1      scan shift enable
scan_in         in     8      scan chain inputs
scan_out        out    8      scan chain outputs
==============  =====  =====  ===========================================

The dispatch link has no ready. The dispatcher sends a ray only when its own
count of the lane's free slots is above zero, and loads a half only after
that half's ``stat_done``. The candidate link is credit based: the lane
starts with four credits, spends one for each word it sends and regains one
for each ``cand_credit`` pulse. A credit can be spent from the cycle after
its ``cand_credit`` pulse. A word is sent exactly once.

In the four cycles after the lane's ``rst_n`` rises, ``cand_valid`` is low.
From the fifth cycle ``stat_*`` are valid, and ``stat_busy`` is low until the
lane receives a transfer.
