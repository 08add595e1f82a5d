# Endpoint slack under one SDC

set corner $::env(SLACK_CORNER)
set mode $::env(SLACK_MODE)
set failures 0
proc fail {item detail} {
  incr ::failures
  puts "FAIL $item: $detail"
}

proc existing {path} {
  if {![file readable $path]} {
    puts "FAIL input: $path is missing"
    exit 1
  }
  return $path
}

# Read the layout, the corner's libraries and the parasitics
foreach lef $::env(SLACK_LEFS) {
  read_lef [existing $lef]
}
foreach lib $::env(SLACK_LIBS) {
  read_liberty [existing $lib]
}
read_def [existing $::env(SLACK_DEF)]
read_spef [existing $::env(SLACK_SPEF)]
puts "Slack: $mode $corner, $::env(SLACK_SPEF)"

# Read the constraints. The project's SDC takes its port budgets from the built tree, and a hand-off SDC
# must stand without that flag.
if {$::env(SLACK_TREE_BUILT) eq "1"} {
  set ::clock_tree_built 1
}
read_sdc [existing $::env(SLACK_SDC)]
puts "Slack: $::env(SLACK_SDC)"
report_worst_slack -max -digits 6
report_worst_slack -min -digits 6

# Write the constraints back, with the port budgets' reference pins resolved
if {[info exists ::env(SLACK_WRITE_SDC)] && $::env(SLACK_WRITE_SDC) ne ""} {
  write_sdc -digits 6 $::env(SLACK_WRITE_SDC)
  puts "Slack: wrote $::env(SLACK_WRITE_SDC)"
}

# Write the setup and hold slack of every endpoint, in ns; an unconstrained one reads none
proc slack_of {pin side} {
  set slack [get_property $pin slack_$side]
  if {[string is double -strict $slack] && abs($slack) < 1e6} {
    return $slack
  }
  return none
}
if {[info exists ::env(SLACK_TABLE)] && $::env(SLACK_TABLE) ne ""} {
  set table [open $::env(SLACK_TABLE) w]
  puts $table "# endpoint setup_ns hold_ns, $mode $corner, $::env(SLACK_SDC)"
  set count 0
  foreach pin [sta::endpoints] {
    puts $table [list [get_full_name $pin] [slack_of $pin max] [slack_of $pin min]]
    incr count
  }
  close $table
  puts "Slack: $count endpoints in $::env(SLACK_TABLE)"
  if {$count == 0} {
    fail endpoints "no endpoint was timed"
  }
}

# Compare with the table of another SDC
if {[info exists ::env(SLACK_AGAINST)] && $::env(SLACK_AGAINST) ne ""} {
  set tolerance $::env(SLACK_TOLERANCE)
  set worst_count $::env(SLACK_WORST_COUNT)
  proc read_table {path} {
    set slacks {}
    set file [open [existing $path]]
    while {[gets $file line] >= 0} {
      if {[string match "#*" $line]} continue
      if {[llength $line] != 3} {
        puts "FAIL table: $path: unread line '$line'"
        exit 1
      }
      dict set slacks [lindex $line 0] [lrange $line 1 2]
    }
    close $file
    return $slacks
  }
  set reference [read_table $::env(SLACK_AGAINST)]
  set own [read_table $::env(SLACK_TABLE)]

  # Pair the endpoints
  foreach {from to name} [list $reference $own "the reference SDC" $own $reference "this SDC"] {
    set alone [lmap pin [dict keys $from] { if {[dict exists $to $pin]} continue; set pin }]
    if {[llength $alone]} {
      fail endpoints "[llength $alone] endpoints are timed under $name only, [lindex $alone 0] first"
    }
  }
  if {![dict size $reference]} {
    puts "FAIL endpoints: $::env(SLACK_AGAINST) lists no endpoint"
    exit 1
  }

  # Compare the worst slack, the worst endpoints of either table and every endpoint
  set row [list $mode $corner]
  foreach side {setup hold} column {0 1} {
    set worst {}
    set chosen {}
    foreach slacks [list $reference $own] {
      set ranked {}
      dict for {pin values} $slacks {
        if {[lindex $values $column] ne "none"} {
          lappend ranked [list $pin [lindex $values $column]]
        }
      }
      if {![llength $ranked]} {
        puts "FAIL $side: no endpoint has $side slack"
        exit 1
      }
      set ranked [lsort -real -index 1 $ranked]
      lappend worst [lindex $ranked 0 1]
      foreach entry [lrange $ranked 0 [expr {$worst_count - 1}]] {
        dict set chosen [lindex $entry 0] 1
      }
    }
    set step [expr {[lindex $worst 1] - [lindex $worst 0]}]
    lappend row {*}$worst [format %.6f $step]
    if {abs($step) > $tolerance} {
      fail $side "$mode $corner: worst slack [lindex $worst 0] ns under the reference SDC, [lindex $worst 1] ns under this one"
    }
    foreach group [list "the $worst_count worst endpoints of either SDC" "all endpoints"] \
        pins [list [dict keys $chosen] [dict keys $reference]] {
      set largest 0.0
      set where ""
      set one_sided {}
      foreach pin $pins {
        if {![dict exists $own $pin]} continue
        set that [lindex [dict get $reference $pin] $column]
        set this [lindex [dict get $own $pin] $column]
        if {$this eq "none" || $that eq "none"} {
          if {$this ne $that} {
            lappend one_sided $pin
          }
          continue
        }
        set difference [expr {abs($this - $that)}]
        if {$difference > $largest} {
          set largest $difference
          set where $pin
        }
      }
      lappend row [format %.6f $largest]
      if {$largest > $tolerance} {
        fail $side "$mode $corner: [format %.6f $largest] ns apart at $where, the largest over $group"
      }
      if {[llength $one_sided]} {
        fail $side "$mode $corner: [llength $one_sided] of $group have $side slack under one SDC only, [lindex $one_sided 0] first"
      }
    }
  }
  if {[info exists ::env(SLACK_REPORT)] && $::env(SLACK_REPORT) ne ""} {
    set report [open $::env(SLACK_REPORT) a]
    puts $report [join [concat $row [expr {$failures ? "FAIL" : "PASS"}]] " "]
    close $report
  }
  puts "Slack: $mode $corner against $::env(SLACK_AGAINST): [join $row { }]"
}

if {$failures} {
  puts "Slack: $failures failures"
  exit 1
}
puts "Slack: PASS $mode $corner"
