#!/usr/bin/env bash
# usage: tools/mutant_eq.sh MUTANT
# valid_stage and tap_column are the survivors of the mutation check and must
# prove. last_stage, clear_stuck and tap_column_bit change what the block
# shows and must fail, and original must prove.
set -euo pipefail

mutant=$1
main=$(pwd -P)

# work folder
folder=$(realpath -m build/mutant_dev)/$mutant
rm -rf "$folder"
mkdir -p "$folder/rtl"

# mutated copy of one file
case $mutant in
    valid_stage)
        file=rtl/hdn_mac_array.sv
        old="      valid_stage <= 4'd0;\n"
        new="      valid_stage <= 4'b1000;\n"
        expect=pass
        ;;
    last_stage)
        file=rtl/hdn_mac_array.sv
        old="      last_stage <= 5'd0;\n"
        new="      last_stage <= 5'b10000;\n"
        expect=fail
        ;;
    original)
        file=rtl/hdn_mac_array.sv
        old=
        new=
        expect=pass
        ;;
    clear_stuck)
        file=rtl/hdn_mac.sv
        old="    clear <= first;\n"
        new="    clear <= 1'b0;\n"
        expect=fail
        ;;
    tap_column)
        file=rtl/hdn_sequencer.sv
        old="        model_word <= layer_base(phase);\n      end\n    end\n  end\n"
        new="        model_word <= layer_base(phase);\n      end\n    end\n\n    if (!(step_may_start && step_has_work) && tap_bin == 2'd2) begin\n      tap_column <= (tap_column == 2'd2) ? 2'd0 : tap_column + 2'd1;\n    end\n  end\n"
        expect=pass
        ;;
    tap_column_bit)
        file=rtl/hdn_sequencer.sv
        old="        model_word <= layer_base(phase);\n      end\n    end\n  end\n"
        new="        model_word <= layer_base(phase);\n      end\n    end\n\n    if (!(step_may_start && step_has_work)) begin\n      tap_column[1] <= 1'b1;\n    end\n  end\n"
        expect=fail
        ;;
    *)
        echo "mutant_eq: unknown mutant $mutant" >&2
        exit 4
        ;;
esac

python3 - "$file" "$folder/$file" "$old" "$new" <<'PYTHON'
import sys
source, target, old, new = sys.argv[1:]
old = old.encode().decode("unicode_escape")
new = new.encode().decode("unicode_escape")
text = open(source).read()
if old and text.count(old) != 1:
    sys.exit(f"mutant_eq: the text to change occurs {text.count(old)} times in {source}")
open(target, "w").write(text.replace(old, new) if old else text)
PYTHON
diff "$file" "$folder/$file" >"$folder/mutant.diff" || true

start=$SECONDS

# A sequencer mutant is compared with the original sequencer at the
# outputs that the block reads. A MAC array mutant is checked for what
# makes its sums equal: every snapshot follows a reload of the sums after
# the first edge out of reset, the only edge at which valid_stage differs.
if [[ $file == rtl/hdn_sequencer.sv ]]; then
    top=sequencer_miter
    sed "s/^module hdn_sequencer /module hdn_sequencer_mutant /" "$folder/$file" \
        >"$folder/rtl/hdn_sequencer_mutant.sv"
    files=("$main/rtl/hdn_sequencer.sv" "$folder/rtl/hdn_sequencer_mutant.sv" "$main/tools/sequencer_miter.sv")
    multiclock=off
else
    top=sum_reload_check
    files=("$main/tools/icg_model.sv" "$main/rtl/hdn_clock_gate.sv" "$main/rtl/hdn_sequencer.sv"
           "$main/tools/sum_reload_check.sv")
    for source in rtl/hdn_mac.sv rtl/hdn_mac_array.sv; do
        if [[ $source == "$file" ]]; then
            files+=("$folder/$source")
        else
            files+=("$main/$source")
        fi
    done
    multiclock=on
fi

{
    printf '[options]\nmode prove\nmulticlock %s\ntimeout 900\n\n' "$multiclock"
    printf '[engines]\nabc pdr\n\n'
    printf '[script]\nread_slang --top %s' "$top"
    for source in "${files[@]}"; do
        printf ' %s' "$(basename "$source")"
    done
    # the design's own assertions need the rest of the block
    printf '\nchformal -remove a:src=*hdn_*\nprep -top %s\n\n[files]\n' "$top"
    printf '%s\n' "${files[@]}"
} >"$folder/proof.sby"

status=0
(cd "$folder" && sby -f proof.sby) >"$folder/sby.log" 2>&1 || status=$?
grep -E 'summary: +(engine|failed)|DONE' "$folder/sby.log" | sed -e 's/^SBY *[0-9:]* //' -e "s|^|$mutant: |" || true

# sby exits 0 on a proof and 2 on a counterexample, anything else is no answer
seconds=$((SECONDS - start))
case $expect:$status in
    pass:0 | fail:2)
        echo "$mutant: sby exit $status after $seconds s, expected $expect: ok"
        ;;
    *)
        echo "$mutant: sby exit $status after $seconds s, expected $expect: WRONG"
        exit 1
        ;;
esac
