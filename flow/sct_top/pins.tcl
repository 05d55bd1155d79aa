# Pins stay where release 1.0 put them: the sample link on the west edge and
# the joint detector on the east edge, both facing the strip, AHB-Lite and the
# fabric clock on the south edge at the mouth of the center channel, and the
# core clock and reset at the southwest corner with the scan pins beside them.
# The pin placer chose each pin's place within its group's span from the
# netlist, which follows the partition's timing views, so the places are read
# from a table.
source [file join [file dirname [info script]] pin_table.tcl]
