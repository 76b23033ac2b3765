#!/usr/bin/env bash
# Verilator build and run of one file list
set -euo pipefail

list=$2
shift 2
name=$(basename "$list" .f)
objects="$PWD/verilator_$name"
top=tb_feature_path
[ "$name" = models ] && top=tb_macro_models

# Build again only when the list or a listed file changes
sum=$(cat "$list" $(cat "$list") | md5sum | cut -d' ' -f1)
if [ ! -x "$objects/Vtb" ] || [ "$(cat "$objects/sources.md5" 2>/dev/null)" != "$sum" ]; then
    echo "verilator_run: building $top" >&2
    mkdir -p "$objects"
    verilator --binary --timing -j "${VERILATOR_THREADS:-2}" -Wno-fatal -Wno-lint -Wno-style --assert \
        --top-module "$top" --Mdir "$objects" -o Vtb -f "$list" > "$objects/build.log" 2>&1 \
        || { cat "$objects/build.log"; exit 3; }
    echo "$sum" > "$objects/sources.md5"
fi

exec "$objects/Vtb" "$@"
