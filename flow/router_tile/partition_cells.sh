#!/bin/bash
# ============================================================================
# partition_cells.sh : partition cells of the tile netlist by master name
# ============================================================================
# The partitions are laid out at the default of 2 VCs, and their views
# carry the plain names. A partition that Yosys elaborated with other
# parameters, as a derived module, is an error.
set -euo pipefail
netlist=$1

if grep -q 'paramod.router_\(port\|switch\)' "$netlist"; then
    echo "partition_cells: a partition with a NUM_VCS other than 2 in $netlist" >&2
    exit 1
fi
for master in router_port router_switch; do
    if ! grep -q "^ *$master " "$netlist"; then
        echo "partition_cells: no $master cell in $netlist" >&2
        exit 1
    fi
done
