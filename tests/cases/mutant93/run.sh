#!/usr/bin/env bash
# Mutant 93 model check
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
rtl=$(cd "$here/../../.." && pwd)/rtl/completion_merge.v

# Check the tools and inputs
for tool in sby yosys yosys-abc python3; do
    command -v "$tool" > /dev/null || { echo "mutant93: $tool is not installed" >&2; exit 1; }
done
for file in "$rtl" "$here/miter.sby" "$here/guarded.sby" "$here/clock_gate_latch.v" "$here/stage4_shadow.vh"; do
    [ -f "$file" ] || { echo "mutant93: $file is missing" >&2; exit 1; }
done

work=$(mktemp -d)
cp "$rtl" "$here/miter.sby" "$here/guarded.sby" "$here/clock_gate_latch.v" "$work/"
echo "mutant93: working in $work"

# Copy the RTL with edits, each of text found exactly once
edit() {
    python3 - "$rtl" "$@" <<'EOF'
import sys
source, target, *pairs = sys.argv[1:]
text = open(source).read()
for old, new in zip(pairs[0::2], pairs[1::2]):
    if text.count(old) != 1:
        sys.exit(f"mutant93: {old.strip()!r} is not in {source} exactly once")
    text = text.replace(old, new)
open(target, "w").write(text)
EOF
}

# Take the reset off one stage 4 register, keeping its clock and hold
drop_reset() {
    local register=$1 output=$2
    local load="            $register <= stage3_${register#stage4_};"
    edit "$work/$output" \
        "            $register <= 1'b0;"$'\n' "" \
        "$load"$'\n' "" \
        $'    wire stage4_clk;\n' $'    always @(posedge clk)\n        if (!hold)\n'"$load"$'\n\n    wire stage4_clk;\n'

    # Check that only the reset and load lines moved
    local changes expected
    changes=$(diff "$rtl" "$work/$output" | grep '^[<>]' | sort) || true
    expected=$(printf '%s\n' "<             $register <= 1'b0;" "< $load" "> $load" \
        ">     always @(posedge clk)" ">         if (!hold)" "> " | sort)
    if [ "$changes" != "$expected" ]; then
        echo "mutant93: $output differs from the RTL in more than the reset of $register" >&2
        diff "$rtl" "$work/$output" >&2 || true
        exit 1
    fi
    echo "mutant93: $output takes the reset off $register"
}

drop_reset stage4_child_live mutant.v
drop_reset stage4_valid control.v

# Add the guarded property at the end of the module
edit "$work/guarded.v" $'\nendmodule\n' $'\n'"$(cat "$here/stage4_shadow.vh")"$'\n\nendmodule\n'
if diff "$rtl" "$work/guarded.v" | grep -q '^<'; then
    echo "mutant93: guarded.v lost lines of the RTL" >&2
    exit 1
fi

# Run one proof and compare its status with the expected one
failed=0
prove() {
    local config=$1 task=$2 expected=$3
    local name=${config%.sby}${task:+_$task}
    local start=$SECONDS
    echo "mutant93: proving $name, expecting $expected"
    (cd "$work" && sby -f "$config" ${task:+"$task"} > "$name.log" 2>&1) || true
    local status
    status=$(cut -d' ' -f1 "$work/$name/status" 2>/dev/null || echo ERROR)
    if [ "$status" = "$expected" ]; then
        echo "mutant93: $name $status as expected ($((SECONDS - start)) s)"
    else
        echo "mutant93: $name $status, expected $expected ($((SECONDS - start)) s)"
        grep 'summary' "$work/$name.log" || tail -n 20 "$work/$name.log"
        failed=1
    fi
}

prove miter.sby mutant PASS
prove miter.sby control FAIL
prove guarded.sby "" PASS

if [ "$failed" -ne 0 ]; then
    echo "mutant93: FAIL, logs and traces are in $work"
    exit 1
fi
rm -rf "$work"
echo "mutant93: PASS"
