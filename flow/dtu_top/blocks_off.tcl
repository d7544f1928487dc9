# hardened blocks off the tree
# A block's registers lie its own insertion delay behind its clock pin. Balanced by the builder, that delay went
# into 229 delay buffers and left the top's registers 320 to 880 ps deep. The blocks get a tree of their own below.
set block_clocks {}
foreach inst [$block getInsts] {
  if {![dict exists $block_views [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm $block_clock_pin]
  dict set block_clocks [$inst getName] [[$iterm getNet] getName]
  $iterm disconnect
}
puts "clock: [dict size $block_clocks] blocks taken off the tree"

