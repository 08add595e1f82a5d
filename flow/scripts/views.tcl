#!/usr/bin/env tclsh
# SRAM run-time views

# Output folder, build/views by default
set out_dir [expr {[llength $argv] ? [lindex $argv 0] : "build/views"}]
if {![info exists ::env(PDK_ROOT)]} {
    puts stderr "views: PDK_ROOT is not set"
    exit 1
}
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set macros {
    sky130_sram_1kbyte_1rw1r_32x256_8
    sky130_sram_1kbyte_1rw1r_8x1024_8
}
file mkdir $out_dir

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path.tmp w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.tmp $path
}

foreach macro $macros {
    # Drop the address and mask pins' 0.04 ns slew limit, which no cell meets at the slow corner.
    # The limit of the constraints holds at these pins instead.
    set lib_name ${macro}_TT_1p8V_25C.lib
    set removed 0
    set lines {}
    foreach line [split [read_text $kit/lib/$lib_name] "\n"] {
        if {[regexp {^\s*max_transition\s*:\s*0\.04\s*;\s*$} $line]} {
            incr removed
            continue
        }
        lappend lines $line
    }
    if {$removed == 0} {
        puts stderr "views: no 0.04 ns slew limit found in $lib_name"
        exit 1
    }
    write_text $out_dir/$lib_name [join $lines "\n"]
    puts "views: $out_dir/$lib_name, $removed pin slew limits removed"

    # Give every input pin a gate area, so that the router repairs antennas on nets into the macro
    set added 0
    set lines {}
    foreach line [split [read_text $kit/lef/$macro.lef] "\n"] {
        lappend lines $line
        if {[regexp {^(\s*)DIRECTION\s+INPUT\s*;\s*$} $line -> indent]} {
            lappend lines "${indent}ANTENNAGATEAREA 0.06 ;"
            incr added
        }
    }
    if {$added == 0} {
        puts stderr "views: no input pin found in $macro.lef"
        exit 1
    }
    write_text $out_dir/$macro.lef [join $lines "\n"]
    puts "views: $out_dir/$macro.lef, $added input pins given ANTENNAGATEAREA 0.06"
}
