# Scan enable free for repair

# Free the scan enable from the constraints' case analysis, so that repair sees the slew on its buffer tree
# and the hold of the shift paths. Held at 0, the enable's tree gets no slew at all from the timer.
unset_case_analysis [get_ports scan_en]
