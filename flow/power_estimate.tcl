# workload power of one stage's layout at the typical corner, from the
# activity that the workload gave its instance in gate-level simulation
set started [clock seconds]
set out $::env(POWER_OUT)

foreach lef $::env(POWER_LEF) {
  read_lef $lef
}
foreach liberty $::env(POWER_LIBERTY) {
  read_liberty $liberty
}
read_def $::env(POWER_DEF)

# Loads and drivers are the stage's constraints, as in sign-off's check. The
# clocks stay out: a defined clock gives its pins the clock's full rate,
# whatever the workload gave them, and the timer crashed on the input delays
# once the clocks were deleted. The flow's driving cells also name the slow
# library, which this corner does not load.
set file [open $::env(POWER_SDC)]
set lines [split [read $file] \n]
close $file
set clock_ports {}
foreach line $lines {
  if {[regexp {^create_clock\s.*\[get_ports \{?([^\s\}\]]+)\}?\]} $line -> port]} {
    lappend clock_ports $port
  }
}
# Before the tree one port drives every clock pin, at a slew no tree gives,
# so there the clock ports can take a given slew in place of their driving
# cell.
set clock_slew $::env(POWER_CLOCK_SLEW)
set ports {}
foreach line $lines {
  if {![regexp {^set_(load|driving_cell)\s.*\[get_ports \{?([^\s\}\]]+)\}?\]} $line -> command port]} {
    continue
  }
  if {$clock_slew ne "" && $command eq "driving_cell" && $port in $clock_ports} {
    append ports "set_input_transition $clock_slew \[get_ports {$port}\]\n"
    continue
  }
  regsub {\s-library\s+\S+} $line {} line
  append ports $line \n
}
set file [open $out/ports.sdc w]
puts -nonewline $file $ports
close $file
read_sdc $out/ports.sdc

# parasitics: extracted where the stage has them, else the router's estimate
read_spef $::env(POWER_SPEF)

# classes as sign-off forms them: the SRAMs, the registers, the cells that
# a clock passes through from its port, and the rest
proc plain {object} {
  string map {\\ {}} [get_full_name $object]
}
set class [dict create]
foreach inst [sta::network_leaf_instances] {
  if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
    dict set class [plain $inst] macro
  }
}
foreach inst [all_registers -cells] {
  if {![dict exists $class [plain $inst]]} {
    dict set class [plain $inst] sequential
  }
}
# the flow names a port's net as the port
set pending [lmap port $clock_ports { get_nets $port }]
set clock_loads {}
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  foreach pin [get_pins -quiet -of_objects $net -filter {direction == input}] {
    lappend clock_loads $pin
    set inst [$pin instance]
    if {[dict exists $class [plain $inst]]} {
      continue
    }
    dict set class [plain $inst] clock
    foreach output [get_pins -quiet -of_objects $inst -filter {direction == output}] {
      set driven [get_nets -quiet -of_objects $output]
      if {$driven ne ""} {
        lappend pending $driven
      }
    }
  }
}

# The clock nets, unbuffered before the tree, would slow every pin on them by
# their wire alone, so those pins take the given slew too.
if {$clock_slew ne "" && [llength $clock_loads]} {
  set_assigned_transition $clock_slew $clock_loads
}

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

# every signal pin of a cell must take its activity from the workload
set pins 0
set annotated 0
set unannotated [open $out/unannotated.txt w]
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    error "no Liberty for [get_full_name $inst] ([get_property $inst ref_name])"
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    if {[lindex [get_property $pin activity] 2] in {saif user}} {
      incr annotated
    } else {
      puts $unannotated [get_full_name $pin]
    }
  }
}
close $unannotated
if {$pins == 0} {
  error "no cell pins in [file tail $::env(POWER_DEF)]"
}

# a hardened block counts with the power of its own estimate
set blocks [dict create]
foreach block $::env(POWER_BLOCKS) {
  lassign [split $block :] master figures
  set file [open $figures]
  if {![regexp -line {^power_mw\s+(\S+)$} [read $file] -> mw]} {
    error "no power_mw in $figures"
  }
  close $file
  dict set blocks $master $mw
}

set scene [sta::cmd_scene]
set sums [dict create]
foreach group {clock sequential combinational macro total} {
  dict set sums $group {0.0 0.0 0.0}
}
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tclass\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  set name [plain $inst]
  set group combinational
  if {[dict exists $class $name]} {
    set group [dict get $class $name]
  }
  set cell [get_property $inst ref_name]
  if {[dict exists $blocks $cell]} {
    set internal [expr {1e-3 * [dict get $blocks $cell]}]
    set switching 0.0
    set leakage 0.0
    set total $internal
  } else {
    lassign [sta::instance_power $inst $scene] internal switching leakage total
  }
  puts $table [join [list $name $cell $group $internal $switching $leakage $total] \t]
  foreach key [list $group total] {
    lassign [dict get $sums $key] sum_internal sum_switching sum_leakage
    dict set sums $key [list [expr {$sum_internal + $internal}] [expr {$sum_switching + $switching}] \
      [expr {$sum_leakage + $leakage}]]
  }
}
close $table

# Before the tree the clock port drives every clock pin itself, and no
# instance carries that net's switching, so it is added to the clock class.
set file [open [lindex $::env(POWER_LIBERTY) 0]]
regexp {nom_voltage\s*:\s*([\d.]+)} [read $file] -> volts
close $file
set port_mw 0.0
foreach port $clock_ports {
  set net [get_nets $port]
  set capacitance [$net capacitance $scene max]
  lassign [get_property [get_ports $port] activity] density
  set port_mw [expr {$port_mw + 500.0 * $capacitance * $volts * $volts * $density}]
}

set figures [open $out/power.txt w]
proc figure {name value} {
  upvar figures figures
  puts $figures [format "%s %.4f" $name $value]
  puts [format "%-26s %10.4f" $name $value]
}
lassign [dict get $sums total] internal switching leakage
figure power_mw [expr {1e3 * ($internal + $switching + $leakage) + $port_mw}]
figure internal_power_mw [expr {1e3 * $internal}]
figure switching_power_mw [expr {1e3 * $switching + $port_mw}]
figure leakage_power_mw [expr {1e3 * $leakage}]
foreach group {clock sequential combinational macro} {
  lassign [dict get $sums $group] internal switching leakage
  set mw [expr {1e3 * ($internal + $switching + $leakage)}]
  if {$group eq "clock"} {
    set mw [expr {$mw + $port_mw}]
  }
  figure ${group}_power_mw $mw
}
figure clock_port_power_mw $port_mw

# mean slew at the registers' clock pins, which the tree sets
set slews {}
foreach inst [all_registers -cells] {
  foreach pin [get_pins -quiet -of_objects $inst -filter {is_clock}] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      error "no slew at [get_full_name $pin] ($slew)"
    }
    lappend slews $slew
  }
}
if {[llength $slews]} {
  figure clock_pin_slew_ns [expr {[tcl::mathop::+ {*}$slews] / [llength $slews]}]
}

# the workload's length, for its energy
set file [open $::env(POWER_SAIF)]
set head [read $file 400]
close $file
if {![regexp {\(TIMESCALE\s+1\s*ps\)} $head] || ![regexp {\(DURATION\s+(\d+)\)} $head -> picoseconds]} {
  error "no duration in picoseconds in $::env(POWER_SAIF)"
}
figure workload_ns [expr {1e-3 * $picoseconds}]
lassign [dict get $sums total] internal switching leakage
figure workload_energy_nj [expr {(1e3 * ($internal + $switching + $leakage) + $port_mw) * 1e-6 * $picoseconds}]
figure annotated_pct [expr {100.0 * $annotated / $pins}]
puts $figures "pins $pins"
puts $figures "parasitics [file normalize $::env(POWER_SPEF)]"
puts $figures "layout [file normalize $::env(POWER_DEF)]"
puts $figures "activity [file normalize $::env(POWER_SAIF)] scope $::env(POWER_SCOPE)"
close $figures

puts "annotated $annotated of $pins pins; [expr {[clock seconds] - $started}] s"
if {$annotated < 0.95 * $pins} {
  error "the workload gives activity to $annotated of $pins pins, under 95%"
}
