#!/bin/sh
# cell_models.sh LIBERTY OUT: simulation models of the cells of a Liberty file
set -e
[ $# -eq 2 ] || { echo "usage: cell_models.sh LIBERTY OUT" >&2; exit 2; }
exec yosys -q -p "read_liberty -ignore_miss_func $1; write_verilog -noattr $2"
