#!/usr/bin/env bash
# usage: tools/eq_run.sh JOB NETLIST [scan]
# Proves NETLIST against the RTL of design.json. With "scan", scan_en is held
# at 0 and scan_out is taken off both designs, since the RTL ties it low.
# DESIGN_JSON and SYN_DIR name another design and its synthesis, such as the
# patched copy of release 1.1.
set -euo pipefail

job=$1
netlist=$2
scan=${3:-}

design=${DESIGN_JSON:-design.json}
syn=${SYN_DIR:-build/syn}
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design")
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")

# A netlist of older RTL fails only after a long search, so stop at once.
if ! sha256sum --check --quiet "$syn/rtl.sha256"; then
    echo "eq_run: the RTL has changed since synthesis; run make syn first" >&2
    exit 3
fi

# eqcheck refuses paths through a link and inputs in its own folder
folder=$(realpath -m build/eq)/$job
rm -rf "$folder"
mkdir -p "$folder/in"

mapfile -t libs < <(tclsh <<<'source build/kit/platform.tcl; puts [join $kit_libs_slow \n]')
lib_args=()
lib_list=
for lib in "${libs[@]}"; do
    lib=$(realpath "$lib")
    lib_args+=(--lib "$lib")
    lib_list+="${lib_list:+, }'$lib'"
done

ref_args=()
constants={}
if [[ $scan == scan ]]; then
    ref_args+=(--remove-port scan_out)
    constants="{scan_en: 0}"
    python3 - "$netlist" "$folder/in/net.v" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(";", 1)
head = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", head)
body = re.sub(r"\boutput(\s*\[[^]]*\])?\s+scan_out\s*;", r"wire\1 scan_out;", body, count=1)
open(sys.argv[2], "w").write(head + ";" + body)
EOF
else
    cp "$netlist" "$folder/in/net.v"
fi

# A metal-only change holds new registers in spare flops. EQ_REGISTER_MAP
# lists each as "spare register", and the copy of the netlist gives the flop
# the name that synthesis gave the register, so that the proof pairs them.
if [[ -n ${EQ_REGISTER_MAP:-} ]]; then
    python3 - "$EQ_REGISTER_MAP" "$syn/$top.v" "$folder/in/net.v" <<'PY'
import re, sys
pairs = [line.split() for line in open(sys.argv[1]) if line.strip()]
reference = open(sys.argv[2]).read()
path = sys.argv[3]
text = open(path).read()
if not pairs:
    sys.exit(f"eq_run: {sys.argv[1]} maps no register")
for spare, register in pairs:
    names = re.findall(r"\\" + re.escape(register) + r"\$\S*", reference)
    if len(names) != 1:
        sys.exit(f"eq_run: {register} is {len(names)} registers in {sys.argv[2]}")
    text, count = re.subn(r"^(\s*\w+\s+)" + re.escape(spare) + r"(?=\s*\()",
                          lambda match: match.group(1) + names[0] + " ", text, flags=re.M)
    if count != 1:
        sys.exit(f"eq_run: spare flop {spare} is {count} instances in the netlist")
    print(f"eq_run: {spare} renamed {names[0]} for the proof")
open(path, "w").write(text)
PY
fi

cp -rL "$syn/stages" "$folder/in/stages"

gatesyn ref --top "$top" "${lib_args[@]}" "${ref_args[@]}" \
    -o "$folder/in/ref.v" --findings "$folder/in/findings.txt" "${rtl[@]}"

# An x that the reference keeps (a read past the end of a mux, say) may take
# any value in the netlist, as the findings of the reference ask.
golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case) ' "$folder/in/findings.txt"; then
    golden_x=dont_care
fi

sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|$lib_list|" -e "s|@CONSTANTS@|$constants|" -e "s|@GOLDEN_X@|$golden_x|" \
    tools/eq_job.yaml.in >"$folder/job.yaml"

# The spare flops hold a gated register's value with its enable on D, on an
# ungated clock, so with a register map the clock gates are read as enables.
if [[ -n ${EQ_REGISTER_MAP:-} ]]; then
    echo "clock_gates: as_enables" >>"$folder/job.yaml"
fi

cd "$folder"
eqcheck --config job.yaml 2>&1 | tee eqcheck.log
exit "${PIPESTATUS[0]}"
