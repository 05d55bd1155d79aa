# Probe of the antenna report that the metal-only stage reads: a hand-drawn
# Metal2 wire of ANTENNA_PROBE_LENGTH um on one spare inverter input with no
# driver, then the antenna check, whose report must name the probe net in the
# form that flow/metal_eco.tcl parses ("Net: NAME"). A short wire, within the
# ratio, must leave it out. Run by 'make antenna-probe'; it changes no layout.
read_db $::env(ANTENNA_PROBE_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set inst [$block findInst $::env(ANTENNA_PROBE_INST)]
set pin [$inst findITerm A]
$inst setDoNotTouch 0
[$pin getNet] setDoNotTouch 0
set net [odb::dbNet_create $block antenna_probe]
$pin disconnect
$pin connect $net

set via NULL
foreach candidate [$tech getVias] {
  if {[[$candidate getBottomLayer] getName] == "Metal1" && [[$candidate getTopLayer] getName] == "Metal2"} {
    set via $candidate
    break
  }
}
set box [$pin getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
set length [expr {round($::env(ANTENNA_PROBE_LENGTH) * [$block getDbUnitsPerMicron])}]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer Metal1] ROUTED
$encoder addPoint $x $y
$encoder addTechVia $via
$encoder addPoint $x [expr {$y + $length}]
$encoder end

check_antennas -report_file $::env(ANTENNA_PROBE_REPORT)
set named {}
set report [open $::env(ANTENNA_PROBE_REPORT)]
while {[gets $report line] >= 0} {
  if {[regexp {^\s*Net:\s*(\S+)} $line -> name]} {
    lappend named $name
  }
}
close $report
puts "antenna probe: $::env(ANTENNA_PROBE_LENGTH) um of Metal2, report names: $named"
if {$::env(ANTENNA_PROBE_EXPECT) == "violation" && $named != "antenna_probe"} {
  error "antenna probe: the report does not name the probe net alone"
}
if {$::env(ANTENNA_PROBE_EXPECT) == "clean" && $named != ""} {
  error "antenna probe: the report names nets with a wire within the ratio"
}
