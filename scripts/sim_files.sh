#!/bin/sh
# usage: verilator --binary --timing $(scripts/sim_files.sh) BENCH.sv
#        scripts/sim_files.sh > design.f
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)

# kit cell models, read in place
cells="${PDK_ROOT:?PDK_ROOT is not set}/${PDK:-sky130A}/libs.ref/sky130_fd_sc_hd/verilog"
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
  if [ ! -f "$file" ]; then
    echo "sim_files.sh: $file not found" >&2
    exit 1
  fi
done

# The kit's models set their own time scale, so the RTL needs one as well.
echo "--timescale 1ns/1ps"
echo "-DFUNCTIONAL"
echo "-DUNIT_DELAY="
echo "-v $cells/primitives.v"
echo "-v $cells/sky130_fd_sc_hd.v"

for file in "$root"/tb/models/*.v "$root"/rtl/*.sv; do
  echo "$file"
done
