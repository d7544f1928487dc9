# A net named as an instance, such as a memory's clock buffer and its output, loses its nodes in OpenSTA's SPEF reader.
proc rename_instance_nets {} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename [$net getName]_net
    }
  }
}
