# Routed database to a netlist for the equivalence check

read_db $::env(NETLIST_FROM)

# Leave out cells that have no logic
set physical {}
foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
        set name [$cell getName]
        if {[regexp {__(fill|decap|tapvpwrvgnd|diode)_} $name]} {
            lappend physical $name
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_TO)
puts "netlist: wrote $::env(NETLIST_TO) without [llength $physical] physical cell kinds"
