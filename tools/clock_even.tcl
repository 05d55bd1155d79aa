# the router evens out the standing tree by its own estimates; skew that the
# tree holds on purpose, such as the SRAM lead, stays where setup needs it
estimate_parasitics -placement
repair_clock_tree -rounds 3
