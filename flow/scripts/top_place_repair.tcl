# SETUP REPAIR
# The spatial logic spreads from the band into the middle of the die, and
# some of its nets cross hundreds of microns behind the smallest gates. They
# are sized and buffered here, so that the placed database already meets the
# core period and the clock tree starts from real slack.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_last_gasp

# LEGALIZATION
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_wns
report_tns
