read_db $::env(ODB)
set block [ord::get_db_block]

# A net that keeps the name of a port it is no longer on is written as that port, which shorts it to the
# port's own driver. Such a net is renamed here and reported, so that the flush sees the database's wiring.
set port_nets {}
foreach bterm [$block getBTerms] {
  dict set port_nets [$bterm getName] [$bterm getNet]
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $port_nets $name] || [dict get $port_nets $name] eq $net} {
    continue
  }
  set pins [lmap iterm [$net getITerms] {
    format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]
  puts "write netlist: net $name is not on port $name, pins: [join $pins {, }]"
  $net rename "${name}_off_port"
}

write_verilog $::env(NETLIST)
