#!/usr/bin/env bash
# Layout stream

set -euo pipefail
platform=$FLOW_HOME/platforms/asap7

# Write the technology with absolute LEF paths, so the stream keeps its vias
lefs=("$platform/lef/asap7_tech_1x_201209.lef" "$platform/lef/asap7sc7p5t_28_L_1x_220121a.lef" "$platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef" "$platform/lef/fakeram_256x64.lef")
if [ "$LEVEL" = ciu_top ]; then
    lefs+=("$TILE_LEF")
fi
echo "stream: technology for $LEVEL"
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/KLayout/asap7.lyt" \
    --output "$BUILD_DIR/klayout.lyt" --lef-files "${lefs[@]}" --reference-dir "$BUILD_DIR"

# Merge the cell layouts into the routed DEF. The kit's SRAM has no layout.
echo "stream: $BUILD_DIR/final.gds from $BUILD_DIR/final.def"
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name="$LEVEL" -rd in_def="$BUILD_DIR/final.def" \
    -rd in_files="$GDS_FILES" -rd seal_file="" -rd out_file="$BUILD_DIR/final.gds" \
    -rd tech_file="$BUILD_DIR/klayout.lyt" -rd layer_map="" -r "$FLOW_HOME/util/def2stream.py"
echo "stream: done"
