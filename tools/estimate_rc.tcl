# wire estimates from the kit's extraction rules, so that placement, the tree
# and the repairs see the wires that extraction will give; the platform's
# layer values stay for steps that read them alone
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file $::env(ESTIMATE_RULES) -flow
