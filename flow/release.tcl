# READ REGISTERS
# Held at the macro pins through placement, and released for the later repairs, which may resize them.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "Read registers: $released released"
