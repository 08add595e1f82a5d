# Hand-off views of a finished layout, one corner a session

set out $::env(HANDOFF_OUT)
set corner $::env(HANDOFF_CORNER)
file mkdir $out

# Read the layout and the corner's libraries
read_liberty $::env(HANDOFF_CELL_LIB)
foreach lib $::env(HANDOFF_MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
puts "Hand-off: $corner from $::env(HANDOFF_DB)"

# Read the corner's hand-off SDC without its driving cells
read_sdc $::env(HANDOFF_SDC)

# Extract the routed wires and write the timing model from them
extract_parasitics -ext_model_file $::env(HANDOFF_RC_RULES)
write_spef $out/wve_$corner.spef
read_spef $out/wve_$corner.spef
write_timing_model -library_name wve_$corner $out/wve_$corner.lib
report_worst_slack -max
report_worst_slack -min

# Write the corner-free views once
if {$::env(HANDOFF_FIRST) eq "1"} {
  write_abstract_lef -bloat_occupied_layers $out/wve.lef
  write_verilog $out/wve.v
}
puts "Hand-off: views for $corner in $out"
