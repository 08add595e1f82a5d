# Wire parasitics for the flow's estimates

# Load the platform's layer values, then let laypnr estimate from the kit's maximum extraction rules, which
# sign-off extracts the slow corner with. Set alone, the layer values read about half the slew that
# extraction gives on long nets.
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file -flow $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
