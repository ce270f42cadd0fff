# FLAT TIMING
# In test mode every domain runs from the core clock, so the shift
# constraints serve both levels flat as they stand.
source constraints/garfish_top_shift.sdc
