read_db $::env(HANDOFF_ODB)

write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

# obstructions on M1 to M7 only
# The writer also covers the implant layers, M8 and M9 whole, and its M9
# obstruction would hide the supply pins from the top's grid.
set file [open $::env(HANDOFF_LEF)]
set lines [split [read $file] \n]
close $file
set kept {}
set obstruction 0
set keep 1
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set obstruction 1
  } elseif {$obstruction && [regexp {^\s*END\s*$} $line]} {
    set obstruction 0
    set keep 1
  } elseif {$obstruction && [regexp {^\s*LAYER (\S+)} $line -> layer]} {
    set keep [expr {$layer in {M1 M2 M3 M4 M5 M6 M7}}]
  }
  if {$keep} {
    lappend kept $line
  }
}
set file [open $::env(HANDOFF_LEF) w]
puts -nonewline $file [join $kept \n]
close $file

# logical netlist without the cells that have no signal pin (taps, fill, decap)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        set signal 1
        break
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)

# every cell and the supplies, for LVS at the top
write_verilog -include_pwr_gnd $::env(HANDOFF_LVS_NETLIST)
