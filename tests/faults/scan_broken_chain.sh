#!/bin/sh
# Broken scan chain
# deliberate test bug: a copy of a placed netlist in which one scan flop's SI is open (open),
# chains 1 and 3 swap their scan inputs (crossed), or one scan flop has SE tied low and
# captures D while the chain shifts (enable). scripts/scan_shift.py must fail on every
# copy, on the first two when it traces the chains and on the third in simulation.
set -e
kind=$1
netlist=$2
out=$3
test -f "$netlist"
mkdir -p "$(dirname "$out")"

case "$kind" in
  open)
    # open the SI pin of the 2000th scan flop
    awk '/\.SI\(/ && ++count == 2000 { sub(/\.SI\([^)]*\)/, ".SI()") } { print }' "$netlist" > "$out"
    ;;
  crossed)
    # swap the loads of scan_in[1] and scan_in[3]
    grep -q 'scan_in\[1\]' "$netlist"
    grep -q 'scan_in\[3\]' "$netlist"
    sed -e 's/scan_in\[1\]/SWAPPED/g' -e 's/scan_in\[3\]/scan_in[1]/g' -e 's/SWAPPED/scan_in[3]/g' \
      "$netlist" > "$out"
    ;;
  enable)
    # tie low the SE pin of the 2000th scan flop
    awk '/\.SE\(/ && ++count == 2000 { sub(/\.SE\([^)]*\)/, ".SE(1'"'"'b0)") } { print }' "$netlist" > "$out"
    ;;
  *)
    echo "scan_broken_chain: kind must be open, crossed or enable" >&2
    exit 2
    ;;
esac

# the copy must differ from the netlist
if cmp -s "$netlist" "$out"; then
  echo "scan_broken_chain: $kind left $out unchanged" >&2
  exit 1
fi
echo "scan_broken_chain: $kind copy in $out"
diff "$netlist" "$out" | head -4
