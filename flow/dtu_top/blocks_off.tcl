# hardened blocks off the tree
# A block's registers lie its own insertion delay behind its clock pin. Balanced against it by the builder, the top's
# registers lay 320 to 880 ps deep, with clock slews up to 460 ps at gates and block pins, and a second run of the
# builder for the blocks alone stops with CTS-0065. The blocks get a branch of their own once the registers' tree
# is built.
set block_clocks {}
foreach inst [$block getInsts] {
  if {[dict exists $block_views [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm $block_clock_pin]
    dict set block_clocks [$inst getName] [[$iterm getNet] getName]
    $iterm disconnect
  }
}
puts "clock: [dict size $block_clocks] blocks taken off the tree"
