# ==============================================================================
# drop_spares.tcl: a placed design without lane 2's spare group
# ==============================================================================

# Reads SPARE_DB, removes every spare cell of lane 2 with its tie nets, and
# writes SPARE_OUT, on which the floorplan check must fail spare_groups.
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set removed 0
set nets [lsearch -all -inline -glob [lmap net [$block getNets] { $net getName }] spare_lane2_*]
foreach name $nets {
  [$block findNet $name] setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if { [string match spare_lane2_* [$inst getName]] } {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach name $nets {
  odb::dbNet_destroy [$block findNet $name]
}
if { $removed == 0 } {
  puts "no spare cell of lane 2 in $::env(SPARE_DB)"
  exit 1
}
puts "Removed $removed spare cells of lane 2"
write_db $::env(SPARE_OUT)
