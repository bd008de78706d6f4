# cells added since the grid was built join the supply nets here
global_connect

# before placement only the grid itself can be checked
set placed 1
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isPlaced]} {
    set placed 0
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
