# The scaled estimate settings, like the platform's, put the vias at a tenth
# of the technology LEF's resistance and overwrite the value that extraction
# reads. The LEF's values are put back, in kilohms for the estimates and then
# in ohms for extraction, or the far sinks of long clock leaves come out 40 ps
# sharper than sign-off sees them.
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
