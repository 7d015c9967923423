#!/usr/bin/env bash
# Builds the run-time view of the ASAP7 platform in build/kit. Only the RVT and
# LVT flavours are taken, because this product's mask set has no SLVT implant.
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
platform=$flow_home/platforms/asap7
kit=${KIT_DIR:-$root/build/kit}
script=$root/flow/setup_kit.sh

flavours="R L"
corners="SS TT FF"
macros="fakeram7_256x256 fakeram_256x128 fakeram7_256x32"

# inputs
tech_lef=$platform/lef/asap7_tech_1x_201209.lef
cell_lefs=()
gds=()
for flavour in $flavours; do
    cell_lefs+=("$platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef")
    gds+=("$platform/gds/asap7sc7p5t_28_${flavour}_220121a.gds")
done

macro_lefs=()
macro_libs=()
for macro in $macros; do
    macro_lefs+=("$platform/lef/$macro.lef")
    macro_libs+=("$platform/lib/NLDM/$macro.lib")
done

cell_libs() {
    local corner=$1 vt
    for vt in RVT LVT; do
        echo "$platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz"
        echo "$platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz"
        echo "$platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz"
        echo "$platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib"
        echo "$platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz"
    done
}

libs=()
for corner in $corners; do
    mapfile -t -O "${#libs[@]}" libs < <(cell_libs "$corner")
done

rc_script=$platform/setRC.tcl
rcx_rules=$platform/rcx_patterns.rules
lyt=$platform/KLayout/asap7.lyt
lyp=$platform/KLayout/asap7.lyp

inputs=("$script" "$tech_lef" "${cell_lefs[@]}" "${gds[@]}" "${macro_lefs[@]}" "${macro_libs[@]}" "${libs[@]}"
        "$rc_script" "$rcx_rules" "$lyt" "$lyp")
for file in "${inputs[@]}"; do
    [[ -f $file ]] || { echo "setup_kit: missing $file" >&2; exit 1; }
done

# nothing of the SLVT or SRAM flavours may be left in the view
# The check also runs on a view that is up to date, because a file put into
# it by hand would otherwise stay there.
check_no_slvt() {
    local leaks file
    leaks=$(find -L "$kit" -type f | grep -E '_SL_|SLVT|_SRAM_' || true)
    for file in $(find -L "$kit" -type f ! -name inputs.sha256); do
        if zcat -f "$file" | grep -a -q -E 'SLVT|_ASAP7_75t_SL\b|_ASAP7_75t_SRAM\b'; then
            leaks+=" $file"
        fi
    done
    if [[ -n ${leaks// /} ]]; then
        echo "setup_kit: SLVT or SRAM flavour found in $leaks" >&2
        exit 1
    fi
}

# skip when nothing changed
mkdir -p "$kit"
sums=$(sha256sum "${inputs[@]}")
if [[ -f $kit/inputs.sha256 && -f $kit/platform.tcl ]] && [[ $(cat "$kit/inputs.sha256") == "$sums" ]]; then
    check_no_slvt
    echo "setup_kit: $kit is up to date"
    exit 0
fi

rm -rf "${kit:?}"/*
mkdir -p "$kit/lef" "$kit/lib" "$kit/gds" "$kit/KLayout"

# technology lef without the SLVT implant layers
awk '/^LAYER SLVT/ {skip = 1} !skip {print} skip && /^END SLVT/ {skip = 0}' "$tech_lef" >"$kit/lef/$(basename "$tech_lef")"

# cell and macro views
for file in "${cell_lefs[@]}" "${macro_lefs[@]}"; do
    ln -s "$file" "$kit/lef/"
done
for file in "${libs[@]}" "${macro_libs[@]}"; do
    ln -s "$file" "$kit/lib/"
done
for file in "${gds[@]}"; do
    ln -s "$file" "$kit/gds/"
done
ln -s "$rcx_rules" "$kit/"

# parasitic estimates
# Clock nets are estimated on M5, where the tree runs, instead of the platform's
# blended 51 ohm/um. M8 and M9 get the extraction rules' resistance because the
# platform leaves them at zero and the drop analysis stops on that.
cat "$rc_script" >"$kit/set_rc.tcl"
cat >>"$kit/set_rc.tcl" <<EOF
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
EOF

# klayout technology for the GDS merge
sed -e "s|<base-path>[^<]*</base-path>|<base-path>$kit/KLayout/</base-path>|" \
    -e "s|<lef-files>[^<]*</lef-files>|<lef-files>$kit/lef/$(basename "$tech_lef")</lef-files>|" \
    "$lyt" >"$kit/KLayout/asap7.lyt"
python3 - "$lyp" "$kit/KLayout/asap7.lyp" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"\s*<properties>(?:(?!</properties>).)*?(SLVT|SRAMVT)(?:(?!</properties>).)*</properties>", "", text, flags=re.S)
open(sys.argv[2], "w").write(text)
EOF

# platform.tcl
tcl_list() {
    local item
    for item in "$@"; do
        printf ' \\\n    %s' "$item"
    done
}

lib_list() {
    local corner=$1 file
    for file in $(cell_libs "$corner") "${macro_libs[@]}"; do
        printf ' \\\n    %s' "$kit/lib/$(basename "$file")"
    done
}

kit_lefs=() kit_macro_lefs=() kit_gds=()
for file in "${cell_lefs[@]}"; do kit_lefs+=("$kit/lef/$(basename "$file")"); done
for file in "${macro_lefs[@]}"; do kit_macro_lefs+=("$kit/lef/$(basename "$file")"); done
for file in "${gds[@]}"; do kit_gds+=("$kit/gds/$(basename "$file")"); done

{
    echo "set kit_dir $kit"
    echo "set kit_tech_lef $kit/lef/$(basename "$tech_lef")"
    echo "set kit_cell_lefs [list$(tcl_list "${kit_lefs[@]}")]"
    echo "set kit_macro_lefs [list$(tcl_list "${kit_macro_lefs[@]}")]"
    echo
    echo "set kit_libs_slow [list$(lib_list SS)]"
    echo "set kit_libs_typical [list$(lib_list TT)]"
    echo "set kit_libs_fast [list$(lib_list FF)]"
    echo
    echo "set kit_gds [list$(tcl_list "${kit_gds[@]}")]"
    echo "set kit_site asap7sc7p5t"
    echo "set kit_tap_cell TAPCELL_ASAP7_75t_R"
    echo "set kit_fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}"
    echo "set kit_tie_cells {{TIEHIx1_ASAP7_75t_R H} {TIELOx1_ASAP7_75t_R L}}"
    echo "set kit_rc_script $kit/set_rc.tcl"
    echo "set kit_rcx_rules $kit/$(basename "$rcx_rules")"
    echo "set kit_lyt $kit/KLayout/asap7.lyt"
} >"$kit/platform.tcl"

check_no_slvt
echo "$sums" >"$kit/inputs.sha256"
echo "setup_kit: wrote $kit/platform.tcl"
