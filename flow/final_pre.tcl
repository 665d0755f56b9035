# Net names apart from instance names
# The clock hooks named each net they added after its buffer. Yosys refuses a
# netlist in which a net and a cell share a name, so such nets get a suffix
# before the final netlist is written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$block findInst $name] != "NULL" } {
    set new_name "${name}_net"
    while { [$block findNet $new_name] != "NULL" || [$block findInst $new_name] != "NULL" } {
      append new_name _
    }
    $net rename $new_name
    incr renamed
  }
}
utl::info FLW 981 "Nets renamed apart from instances: $renamed"
