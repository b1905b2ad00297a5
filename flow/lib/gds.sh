#!/usr/bin/env bash
# GDS from the final DEF
set -euo pipefail

build=$1
kit=$FLOW_HOME/platforms/asap7
vts=${KIT_VTS:-"L R SL"}

# Write the KLayout technology with the kit's LEFs
lefs=("$kit/lef/asap7_tech_1x_201209.lef")
gds=()
for vt in $vts; do
  lefs+=("$kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef")
  gds+=("$kit/gds/asap7sc7p5t_28_${vt}_220121a.gds")
done
lefs+=("$kit/lef/fakeram_256x128.lef")
echo "gds: writing $build/klayout.lyt"
${PYTHON_EXE:-python3} "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$kit/KLayout/asap7.lyt" --output "$build/klayout.lyt" \
  --lef-files "${lefs[@]}" --reference-dir "$build" \
  --map-files $(ls "$kit"/*map 2>/dev/null || true)

# Stream out and merge the cells
# The kit ships no layout of fakeram_256x128, so its cell stays empty.
echo "gds: streaming $build/6_final.def"
GDS_ALLOW_EMPTY='fakeram_256x128' klayout -zz -rd design_name=quilotoa_rab \
  -rd in_def="$build/6_final.def" -rd in_files="${gds[*]}" -rd seal_file= \
  -rd out_file="$build/6_final.gds" -rd tech_file="$build/klayout.lyt" \
  -rd layer_map= -r "$FLOW_HOME/util/def2stream.py"
test -s "$build/6_final.gds"
echo "gds: wrote $build/6_final.gds"
