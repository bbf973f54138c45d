# Layout reading for the checks

source flow/txg/setup.tcl

set failures 0

# Print one item and count it when it fails
proc item {name passed detail} {
  global failures
  puts "[expr {$passed ? "PASS" : "FAIL"}] $name $detail"
  if {!$passed} {
    incr failures
  }
}

# End the check with its count of failures
proc finish {check} {
  global failures
  puts "$check: $failures failed"
  exit [expr {$failures > 0}]
}

# Read a database or a DEF, or fail the check
proc open_layout {check file} {
  if {![file exists $file]} {
    item $check 0 "$file is missing"
    finish $check
  }
  puts "$check: reading $file"
  if {[file extension $file] eq ".def"} {
    read_def $file
  } else {
    read_db $file
  }
  return [ord::get_db_block]
}

# Tell whether an instance is a logic cell, not a tap, filler or macro
proc logic_cell {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && [$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}}
}
