# Fault case for the floorplan check's power_only_top item: a copy of the
# final database with one signal net given a 20 um path on TopMetal2

read_db $::env(CHECK_SOURCE_DATABASE)
set block [ord::get_db_block]
set top_metal2 [[ord::get_db_tech] findLayer TopMetal2]
set chosen ""
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] eq "NULL" || [llength [$net getITerms]] == 0} continue
  lassign [[lindex [$net getITerms] 0] getAvgXY] found x y
  if {$found} { set chosen $net; break }
}
if {$chosen eq ""} { error "topmetal2_fault: no routed signal net" }
set encoder [odb::dbWireEncoder]
$encoder append [$chosen getWire]
$encoder newPath $top_metal2 ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 20000}] $y
$encoder end
puts "topmetal2_fault: [$chosen getName] has a 20 um path on TopMetal2 at ($x, $y) dbu"
write_db $::env(CHECK_FAULT_DATABASE)
