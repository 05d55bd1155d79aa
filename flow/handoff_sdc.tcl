# constraints of one routed level in one mode at one corner, standing alone:
# the port budgets, which the block's own constraints count from the mean
# clock arrival at the registers, are written as plain numbers from the clock port
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set design $::env(HANDOFF_DESIGN)

foreach liberty $::env(HANDOFF_LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $design

# the constraints place the budgets once the parasitics are in, and their
# port loads need the parasitics read once more
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

set written $::env(HANDOFF_OUT).written
write_sdc -no_timestamp -digits 4 $written
set source [open $written]
set lines [split [read $source] \n]
close $source
file delete $written

# clock arrival at a reference pin: a -max delay counts from the late
# arrival of the rising edge and a -min delay from the early one, as the
# timer takes them
proc reference_arrival {pin clock bound} {
  with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) \^\) r (\S+):(\S+)} $line -> source early late] && $source == $clock} {
      return [expr {$bound == "max" ? $late : $early}]
    }
  }
  error "no arrival of $clock at $pin"
}

set arrivals [dict create]
set groups [dict create]
set order {}
foreach line $lines {
  if {$line == "" || [string index $line 0] == "#"} {
    continue
  }

  # delays against a register's clock pin
  if {[regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} $line \
      -> command direction value options pin rest]} {
    set bound [expr {[string match "*-min*" $options] ? "min" : "max"}]
    if {![string match "*-min*" $options] && ![string match "*-max*" $options]} {
      error "delay without -min or -max: $line"
    }
    set clock [lindex [regexp -inline {get_clocks \{([^\}]*)\}} $options] 1]
    set arrival [reference_arrival $pin $clock $bound]
    dict set arrivals "$clock $bound" [list $pin $arrival]
    if {$direction == "input"} {
      set value [expr {$value + $arrival}]
    } else {
      set value [expr {$value - $arrival}]
    }
    set line [format "%s %.4f %s %s" $command $value $options $rest]
  }

  # one line for every port that takes the same constraint
  if {[regexp {^(set_(input_delay|output_delay|load|driving_cell|case_analysis) .*) \[get_ports \{([^\}]*)\}\]$} $line \
      -> head - port]} {
    if {![dict exists $groups $head]} {
      lappend order [list group $head]
    }
    dict lappend groups $head $port
    continue
  }
  lappend order [list line $line]
}

# whole buses as one pattern
proc port_list {ports} {
  set bits [dict create]
  set names {}
  foreach port $ports {
    if {[regexp {^(.*)\[\d+\]$} $port -> base]} {
      if {![dict exists $bits $base]} {
        lappend names $base\[*\]
      }
      dict lappend bits $base $port
    } else {
      lappend names $port
    }
  }
  set result {}
  foreach name $names {
    set base [string range $name 0 end-3]
    if {[dict exists $bits $base] && [llength [dict get $bits $base]] == [llength [get_ports $name]]} {
      lappend result $name
    } elseif {[dict exists $bits $base]} {
      lappend result {*}[dict get $bits $base]
    } else {
      lappend result $name
    }
  }
  return $result
}

set out [open $::env(HANDOFF_OUT) w]
puts $out "# $design, $mode mode, $corner corner: constraints of the routed block with its clocks propagated."
puts $out "# Port delays count from the clock port. Each is the block's budget plus the mean clock arrival at its"
puts $out "# registers on this layout at this corner (late for -max, early for -min), added at inputs and taken off at"
puts $out "# outputs. They hold for this corner only."
dict for {key reference} [lsort -stride 2 [dict get $arrivals]] {
  lassign $key clock bound
  puts $out [format "# %s %s arrival %.4f ns at %s" $clock $bound [lindex $reference 1] [lindex $reference 0]]
}
foreach item $order {
  lassign $item kind text
  if {$kind == "line"} {
    puts $out $text
    continue
  }
  puts $out "$text \[get_ports {[port_list [dict get $groups $text]]}\]"
}
close $out
