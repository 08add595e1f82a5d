# Scan twins of the kit's flip-flops

proc scan_twin {master} {
  set name [$master getName]
  if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+)_(\d+)$} $name -> kit base drive]} {
    return ""
  }
  set db [ord::get_db]
  set twin_base [expr {[string index $base 0] eq "e" ? "se[string range $base 1 end]" : "s$base"}]
  foreach candidate [list ${kit}${twin_base}_$drive ${kit}${twin_base}_1] {
    set twin [$db findMaster $candidate]
    if {$twin ne "NULL"} {
      return $twin
    }
  }
  return ""
}
