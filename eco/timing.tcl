set scenes [lmap scene [get_scenes] { get_name $scene }]

proc read_parasitics {spef} {
  foreach scene $::scenes {
    read_spef -corner $scene $spef
  }
}

# B0 figures of every scene: worst slack, endpoints that fail, endpoints within the hold margin, and the
# pins over the slew, load and fanout limits.
proc report_b0 {title} {
  puts "B0 $title"
  foreach scene $::scenes {
    foreach side {max min} name {setup hold} {
      set worst inf
      foreach path [find_timing_paths -path_delay $side -scenes $scene] {
        set worst [expr {min($worst, [get_property $path slack])}]
      }
      set failing [find_timing_paths -path_delay $side -scenes $scene -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0]
      set short [find_timing_paths -path_delay $side -scenes $scene -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $::env(ECO_HOLD_MARGIN)]
      puts [format "B0 %-10s %-5s worst %8.1f ps, %5d endpoints below 0, %5d below %s ps" \
        $scene $name $worst [llength $failing] [llength $short] $::env(ECO_HOLD_MARGIN)]
      foreach path [lrange $short 0 9] {
        puts [format "B0     %7.1f  %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
      }
    }
  }
  with_output_to_variable checks { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  puts "B0 pins over their limits: [regexp -all -line {\(VIOLATED\)} $checks]"
  foreach line [split $checks \n] {
    if {[string match *VIOLATED* $line]} { puts "B0     $line" }
  }
}
