# A database from the flow, or a DEF with the kit's and the macros' LEFs.
proc load_design {path} {
  if {[file extension $path] eq ".def"} {
    foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
      read_lef $lef
    }
    read_def $path
  } else {
    read_db $path
  }
}

proc area_um2 {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

proc check_result {name passed text} {
  puts [format "%-6s %-24s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
  if {!$passed} { set ::failed 1 }
}
