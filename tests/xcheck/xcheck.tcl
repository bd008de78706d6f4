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

set channel [open design.json]
set design [json::json2dict [read $channel]]
close $channel
if {$files eq {}} {
  set files [dict get $design files]
}
set here tests/xcheck

# the PHY black box gives way to the loopback model
set sources {}
foreach file $files {
  if {![file exists $file]} {
    fail "$file is missing"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {\mmodule\s+d2d_phy\M} $text]} {
    lappend sources $file
  }
}

# macros
foreach macro [dict get $design macros] {
  if {$macro eq "d2d_phy"} {
    continue
  }
  if {![file exists sim/$macro.sv]} {
    fail "no model of $macro in sim/"
  }
  lappend sources sim/$macro.sv
}
lappend sources $here/ccb_xcheck_tb.sv $here/d2d_phy.sv

# kit cells instantiated in the RTL (the clock gates) come from the kit's own models
set libraries {}
foreach library [glob -nocomplain $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v] {
  lappend libraries -l $library
}
if {$libraries eq {}} {
  fail "no ASAP7 cell models under $::env(FLOW_HOME)"
}

set includes {}
foreach folder [dict get $design inc] {
  lappend includes -I$folder
}

file mkdir $out
set program $out/ccb_xcheck.vvp
set log $out/xcheck.log

if {[catch {exec iverilog -g2012 -o $program -s ccb_xcheck_tb {*}$includes {*}$sources {*}$libraries >& $out/compile.log}]} {
  puts [exec tail -n 20 $out/compile.log]
  fail "iverilog could not build the design (see $out/compile.log)"
}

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
