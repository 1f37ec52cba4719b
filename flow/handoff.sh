#!/usr/bin/env bash
# Hand-off views

set -euo pipefail
handoff=$HANDOFF_DIR
constraints=$CONSTRAINTS_DIR

# Drop the checksum list of an earlier hand-off first. It is written last, so
# a folder without it holds no complete hand-off.
rm -f "$handoff/SHA256SUMS"

# List the views of each level, each source followed by its name in the
# hand-off folder
views=()
for level in ciu_tile ciu_top; do
    if [ "$level" = ciu_tile ]; then
        build=$TILE_DIR
    else
        build=$TOP_DIR
    fi
    views+=("$build/final.gds" "$level.gds")
    views+=("$build/$level.lef" "$level.lef")
    views+=("$build/final.def" "$level.def")
    views+=("$build/final.v" "$level.v")
    views+=("$build/final.spef" "$level.spef")
    views+=("$build/${level}_SS.lib" "${level}_SS.lib")
    views+=("$build/${level}_FF.lib" "${level}_FF.lib")
    views+=("$constraints/${level}_func.sdc" "${level}_func.sdc")
    views+=("$constraints/${level}_shift.sdc" "${level}_shift.sdc")
done
views+=("$constraints/ciu_environment.sdc" ciu_environment.sdc)

# Check every source before copying any
missing=0
for ((index = 0; index < ${#views[@]}; index += 2)); do
    view=${views[index]}
    if [ ! -s "$view" ]; then
        echo "handoff: missing or empty: $view"
        missing=$((missing + 1))
    fi
done
if [ "$missing" -gt 0 ]; then
    echo "handoff: FAIL, $missing views missing or empty"
    exit 1
fi

# Copy the views, replacing those of an earlier hand-off
mkdir -p "$handoff"
for ((index = 0; index < ${#views[@]}; index += 2)); do
    rm -f "$handoff/${views[index + 1]}"
    cp "${views[index]}" "$handoff/${views[index + 1]}"
    echo "handoff: $handoff/${views[index + 1]} from ${views[index]}"
done

# Write the top's south pin order and hold it to the interface
rm -f "$handoff/ciu_top_south_pins.txt"
BUILD_DIR=$TOP_DIR INTERFACE_DOC=$INTERFACE_DOC PIN_ORDER_FILE=$handoff/ciu_top_south_pins.txt \
    openroad -python -exit "$FLOW_DIR/pin_order.py"

# Check the copies once more, then list their checksums
files=(ciu_top_south_pins.txt)
for ((index = 1; index < ${#views[@]}; index += 2)); do
    files+=("${views[index]}")
done
for file in "${files[@]}"; do
    if [ ! -s "$handoff/$file" ]; then
        echo "handoff: FAIL, $handoff/$file is missing or empty"
        exit 1
    fi
done
(cd "$handoff" && sha256sum "${files[@]}" > SHA256SUMS)
echo "handoff: PASS, ${#files[@]} views in $handoff"
