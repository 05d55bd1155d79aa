# wire estimates from the kit's extraction rules, so that placement, the tree
# and the repairs see the wires that extraction will give; the platform's
# layer values stay for steps that read them alone
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file $::env(ESTIMATE_RULES) -flow

# The platform's values put every via at a tenth of the technology LEF's
# resistance in the estimates, and also overwrite the LEF's value that
# extraction reads, in kilohms where it reads ohms, so the flow extracted
# vias with almost no resistance. Clock leaves with many vias then came out of
# sign-off's extraction up to 0.15 ns later than in the flow. The LEF's values
# are put back, in kilohms for the estimates and then in ohms for extraction.
set tech [ord::get_db_tech]
set lef [open $::env(TECH_LEF)]
set cut 0
while {[gets $lef line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
    set cut 0
  } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$cut && [regexp {^\s*RESISTANCE\s+([\d.eE+-]+)\s*;} $line -> ohms]} {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    [$tech findLayer $layer] setResistance $ohms
  }
}
close $lef
