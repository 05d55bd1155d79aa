# setup repair on the placement: repair_design buffers wide control nets (the
# lane hold enables, the SRAM capture enables) as slew chains, which setup
# repair rebuilds as trees before the tree and hold stages see them
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -verbose
