# Setup repair on the placed design, ahead of legalization

# Repair now, so that placed timing shows what the clock tree and routing start from
estimate_parasitics -placement
repair_timing_helper -setup
