#!/usr/bin/env bash
# simulator call of the trace comparison: the project's own call, with unpacked arrays in the trace
exec "$(dirname "$0")/sim.sh" "$@" +vcd_arrays
