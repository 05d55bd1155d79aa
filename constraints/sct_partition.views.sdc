# the functional constraints, with scan_en left free so that the views carry
# its checks, which the top times in mode capture; in func the top holds the
# pin at 0 as this level does
source [file join [file dirname [info script]] sct_partition.func.sdc]

# scan_en free: the views are timing models of every mode
unset_case_analysis [get_ports scan_en]
