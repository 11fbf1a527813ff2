#!/bin/sh
# Swap one flop to SLVT
# deliberate test bug: the first LVT or RVT DFFHQNx1 of the netlist becomes its SLVT flavour,
# which the approved list removes, so scripts/cell_report.py must fail on the result.
set -e
netlist=$1
grep -q 'DFFHQNx1_ASAP7_75t_[LR] ' "$netlist"
sed -i '0,/DFFHQNx1_ASAP7_75t_[LR] /s//DFFHQNx1_ASAP7_75t_SL /' "$netlist"
echo "slvt_flop: one DFFHQNx1 in $netlist is now SLVT"
