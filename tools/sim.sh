#!/usr/bin/env bash
# simulator call of the project's own checks, from the folder that holds the
# file list: sim.sh rtl|netlist FILE_LIST TOP [ARGUMENTS]
set -eu
kind=$1
list=$2
top=$3
shift 3

options=(--timescale 1ns/10ps --threads "${SIM_THREADS:-2}" --build-threads "${SIM_THREADS:-2}")

# the kit's cell models carry only zero delays, so netlists run without them
if [ "$kind" = netlist ]; then
  options+=(-nospecify)
fi

exec "${SIM_EXE:-poppy}" sim -f "$list" --top "$top" "${options[@]}" "$@"
