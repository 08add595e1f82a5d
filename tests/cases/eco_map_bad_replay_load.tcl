# A load of lane 5's replay that feeds both the lane's own register and the scheduler

set expected_failure "B lane 5"

# Find the gate that holds replay in its own register, and a scheduler load beside it
set replay [pin_net [register {g_lane[5].u_ctrl.replay}] Q]
set own ""
set scheduler ""
set pending [list $replay]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [is_scan_pin $iterm]} {
      continue
    }
    if {[buffer_kind $inst] != 0} {
      lappend pending [[output_pin $inst] getNet]
      continue
    }
    set ends [dict keys [cone_ends [[output_pin $inst] getNet]]]
    if {[llength [lsearch -all -glob $ends u_sched.*]] == [llength $ends]} {
      set scheduler $iterm
    } else {
      set own [output_pin $inst]
    }
  }
}

# Move the scheduler load onto the output of the lane's own gate
$scheduler disconnect
$scheduler connect [$own getNet]
puts "Moved [pin_name $scheduler] onto [plain [[$own getNet] getName]], which feeds replay's own register"
