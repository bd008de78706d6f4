# the database named by CHECK_DB: an odb, or a DEF over the kit's and the
# project's LEFs from the flow's environment
proc read_design {} {
  set path [check_setting CHECK_DB]
  if {![file exists $path]} {
    error "no database $path"
  }
  if {[file extension $path] eq ".def"} {
    foreach lef [concat [check_setting TECH_LEF] [check_setting SC_LEF] [check_setting ADDITIONAL_LEFS]] {
      read_lef $lef
    }
    read_def $path
  } else {
    read_db $path
  }
  puts "database $path"
  return [ord::get_db_block]
}

proc check_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

# fill, decap, taps, end caps and antenna diodes are placed by rule and hold no logic
proc physical_only {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
                || [string match ENDCAP* [$master getType]]}]
}

proc standard_cell {master} {
  return [string match CORE* [$master getType]]
}

proc percent {part whole} {
  return [expr {$whole > 0 ? 100.0 * $part / $whole : 0.0}]
}

proc grouped {number} {
  regsub -all {\d(?=(\d{3})+$)} $number {&,} number
  return $number
}

# runs the check, and turns any error into a failure that says why
proc run_check {name body} {
  if {[catch {uplevel #0 $body} message]} {
    puts "FAIL $name: cannot run, $message"
    exit 1
  }
}

# a miss prints its row for signoff/pending ahead of the verdict
proc verdict {key met summary {reason ""}} {
  if {$met} {
    puts "PASS $key: $summary"
    exit 0
  }
  puts "$key  $summary, $reason"
  puts "FAIL $key: $summary"
  exit 1
}
