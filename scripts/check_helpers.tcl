# Layout check helpers

# Count and print each item's verdict
set passed 0
set failed 0
proc report {ok item detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $item: $detail"
  } else {
    incr failed
    puts "FAIL $item: $detail"
  }
}

# Print the counts and exit, with 1 when an item failed
proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed ? 1 : 0}]
}

# Convert to um. Both procs take dbu from the calling frame, so a proc that calls them must hold dbu.
proc um {value} {
  upvar 1 dbu dbu
  return [expr {double($value) / $dbu}]
}
proc box {object} {
  upvar 1 dbu dbu
  set b [$object getBBox]
  return [list [um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]]
}

# Find the output pin on a net, which drives it, or on an instance
proc output_pin {object} {
  foreach iterm [$object getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Tell buffers, inverters and delay cells
proc is_buffer {inst} {
  return [regexp {__(clk)?(buf|inv|clkinv|dlygate|clkdlybuf|dlymetal)[a-z0-9]*_\d+$} [[$inst getMaster] getName]]
}
