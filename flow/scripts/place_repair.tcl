# Setup repair before the clock tree
# The clocks are still ideal, so only data paths are repaired here. Detailed placement legalizes what
# the repair adds.
estimate_parasitics -placement
repair_timing_helper -setup
