#!/usr/bin/env tclsh
package require json

set root [file normalize [file join [file dirname [info script]] .. ..]]
cd $root

set out build/xcheck
set files {}
foreach {option value} $argv {
  switch -- $option {
    -out { set out $value }
    -files { set files $value }
    default { puts stderr "xcheck: unknown option $option"; exit 2 }
  }
}

proc fail {message} {
  puts "XCHECK FAIL: $message"
  exit 1
}

proc defines {file module} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return [regexp "\\mmodule\\s+$module\\M" $text]
}

set channel [open design.json]
set design [json::json2dict [read $channel]]
close $channel
set top [dict get $design top]
if {$files eq {}} {
  set files [dict get $design files]
}
foreach file $files {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}

# macros stay black boxes through elaboration and get their models in simulation
set stubs {}
set models {}
foreach macro [dict get $design macros] {
  set found {}
  foreach file $files {
    if {[defines $file $macro]} {
      set found $file
    }
  }
  if {$found eq {} && [file exists sim/$macro.sv]} {
    set found sim/$macro.sv
  }
  if {$found eq {}} {
    fail "no module $macro in the design files or sim/"
  }
  lappend stubs $found
  if {$macro ne "d2d_phy"} {
    lappend models $found
  }
}
set sources {}
foreach file $files {
  if {$file ni $stubs} {
    lappend sources $file
  }
}

# Icarus cannot read every construct of the RTL, so Yosys elaborates it first. setundef replaces
# the x that proc writes for unused branches, which would otherwise show as unknown outputs.
file mkdir $out
set netlist $out/${top}_elaborated.v
set script $out/elaborate.ys
set channel [open $script w]
puts $channel "read_liberty -lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"
puts $channel "read_verilog -lib -sv $stubs"
puts $channel "read_slang $sources --top $top --ignore-assertions"
puts $channel "hierarchy -top $top"
puts $channel "proc"
puts $channel "memory -nomap"
puts $channel "bwmuxmap"
puts $channel "setundef -zero"
puts $channel "opt_clean"
puts $channel "write_verilog -noattr $netlist"
close $channel

if {[catch {exec yosys -q -l $out/elaborate.log $script >& /dev/null}]} {
  puts [exec grep -m 10 -i error $out/elaborate.log]
  fail "yosys could not elaborate the design (see $out/elaborate.log)"
}

# simulation with the kit's own models of the clock gate cells
set here tests/xcheck
set libraries {}
foreach library [glob -nocomplain $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v] {
  lappend libraries -l $library
}
if {$libraries eq {}} {
  fail "no ASAP7 cell models under $::env(FLOW_HOME)"
}

set program $out/${top}_xcheck.vvp
set testbench [list $here/ccb_xcheck_tb.sv $here/d2d_phy.sv]
if {[catch {exec iverilog -g2012 -o $program -s ccb_xcheck_tb {*}$testbench $netlist {*}$models {*}$libraries >& $out/compile.log}]} {
  puts [exec tail -n 20 $out/compile.log]
  fail "iverilog could not build the design (see $out/compile.log)"
}

set log $out/xcheck.log
if {[catch {exec timeout 900 vvp -n $program >& $log}]} {
  puts [exec tail -n 20 $log]
  fail "the simulation did not finish (see $log)"
}

set channel [open $log]
set lines [split [string trim [read $channel]] \n]
close $channel
foreach line $lines {
  if {[string match "XCHECK*" $line]} {
    puts $line
  }
}
if {[lsearch -exact $lines "XCHECK PASS"] < 0 || [lsearch -glob $lines "XCHECK FAIL*"] >= 0} {
  exit 1
}
