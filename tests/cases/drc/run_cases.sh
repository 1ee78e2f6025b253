#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../../.."

cases=tests/cases/drc
out=${1:-build/drc_cases}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/sky130hd
pdk=${PDK_ROOT:-/opt/pdk}/sky130A
cell_gds=$pdk/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
cell_lef=$platform/lef/sky130_fd_sc_hd_merged.lef
deck=$pdk/libs.tech/klayout/drc/sky130A_mr.drc
mkdir -p "$out"
out=$(realpath "$out")

# The whole deck runs on each pair of cells, so a marker of any rule is seen.
run_deck() {
    local name=$1
    local top
    top=$(awk '$1 == "DESIGN" { print $2 }' "$cases/$name.def")
    python3 scripts/gds_merge.py --def "$cases/$name.def" --tech "$platform/sky130hd.lyt" \
        --lef "$platform/lef/sky130_fd_sc_hd.tlef" --lef "$cell_lef" --gds "$cell_gds" \
        --out "$out/$name.gds" > "$out/$name.merge.log"
    rm -f "$out/$name.lyrdb"
    klayout -b -r "$deck" -rd input="$out/$name.gds" -rd report="$out/$name.lyrdb" -rd top_cell="$top" \
        -rd thr=1 -rd feol=1 -rd beol=1 -rd offgrid=1 > "$out/$name.drc.log" 2>&1
}

markers() {
    local name=$1
    shift
    python3 scripts/npc_markers.py --markers "$out/$name.lyrdb" --def "$cases/$name.def" \
        --lef "$cell_lef" --gds "$cell_gds" "$@" > "$out/$name.markers.txt"
}

# CELLS THAT MUST BREAK NPC.2
# and2_0 has an npc finger 0.16 um inside its west edge (east when flipped), which faces the
# neighbour's npc across the abutment. The marker must name that pair, and no other rule may fire.
for pair in "and2_0_decap:and2_0 | decap_4  abutted, flipped/unflipped" "o21ai_and2_0:o21ai_0 | and2_0  abutted, unflipped/unflipped"; do
    name=${pair%%:*}
    run_deck "$name"
    if markers "$name" --max-markers 0; then
        echo "$name: no npc.2 marker"
        exit 1
    fi
    grep -q "other rules with markers: none" "$out/$name.markers.txt" || { echo "$name: other rules fired"; exit 1; }
    grep -qF "${pair#*:}" "$out/$name.markers.txt" || { echo "$name: the marker is not on ${pair#*:}"; exit 1; }
    echo "$name: $(grep -c '^place ' "$out/$name.markers.txt") npc.2 place, $(grep '^place ' "$out/$name.markers.txt" | head -1)"
done

# THE SAME PLACEMENTS WITH AND2_1
for name in and2_1_decap o21ai_and2_1; do
    run_deck "$name"
    markers "$name" --max-markers 0 || { echo "$name: markers found"; cat "$out/$name.markers.txt"; exit 1; }
    echo "$name: clean"
done

# A MARKER THAT NO CELL EXPLAINS
if python3 scripts/npc_markers.py --markers "$cases/stray_marker.lyrdb" --def "$cases/and2_0_decap.def" \
    --lef "$cell_lef" --gds "$cell_gds" > "$out/stray_marker.markers.txt"; then
    echo "stray_marker: a marker away from every npc shape was accepted"
    exit 1
fi
grep -q "no npc shape of a placed cell carries its edge" "$out/stray_marker.markers.txt"
echo "stray_marker: rejected"
