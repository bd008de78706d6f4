# cells added since the grid was built join the supply nets here
global_connect

set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced] && ![$inst isFixed]} {
    set placed 1
    break
  }
}
foreach net {VDD VSS} {
  if {$placed} {
    check_power_grid -net $net
  } else {
    check_power_grid -net $net -floorplanning
  }
}
