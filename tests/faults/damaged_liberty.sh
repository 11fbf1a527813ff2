#!/bin/sh
# Damaged Liberty folder
# deliberate test bug: a copy of the NLDM folder in which one RVT SS file is missing
# (missing) or holds a cell name that cell_list.py cannot parse (garbled).
set -e
kind=$1
out=$2
lib=${FLOW_HOME:?}/platforms/asap7/lib/NLDM
victim=asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz

# Link the kit's files
rm -rf "$out"
mkdir -p "$out"
for file in "$lib"/*; do
  ln -s "$file" "$out/"
done
rm "$out/$victim"

# Garble one cell name
if [ "$kind" = garbled ]; then
  zcat "$lib/$victim" | sed '0,/cell (OA211x2_ASAP7_75t_R)/s//cell (OA211x2_ASAP7_75t_R-2)/' | gzip > "$out/$victim"
fi
echo "damaged_liberty: $kind copy in $out"
