#!/bin/sh
# GDS from the final DEF: the kit's cell layouts merged by ORFS's def2stream, cells listed in
# GDS_ALLOW_EMPTY (SRAM and sensor abstracts without layout) left empty.
# gds.sh DESIGN DEF OUT_GDS LEF... -- GDS...
set -e
design=$1
def=$2
out=$3
shift 3
lefs=""
while [ "$1" != "--" ]; do lefs="$lefs $1"; shift; done
shift
gds="$*"

platform=$FLOW_HOME/platforms/asap7
folder=$(dirname "$def")
cp "$platform/lef/asap7_tech_1x_201209.lef" "$folder/klayout_tech.lef"
# The technology's LEF paths count from the DEF's folder, or the GDS loses its vias.
python3 "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/KLayout/asap7.lyt" \
  --output "$folder/klayout.lyt" --lef-files "$folder/klayout_tech.lef" $lefs --reference-dir "$folder"

klayout -zz -rd design_name="$design" -rd in_def="$def" -rd in_files="$gds" -rd seal_file="" \
  -rd out_file="$out" -rd tech_file="$folder/klayout.lyt" -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"
test -s "$out"

# end stubs that the DEF reader drops
klayout -zz -rd def_path="$def" -rd gds="$out" -rd top="$design" -r "$(dirname "$0")/gds_stubs.py"
