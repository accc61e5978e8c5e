#!/usr/bin/env bash
# Queue depth bench runs
set -euo pipefail
cd "$(dirname "$0")/.."

depths=${DEPTHS:-"1 2 3"}
runs=${RUNS:-"throughput=command_interval_cycles,back_to_back_commands mixed_throughput=mixed_descriptors_per_cycle>=1.0"}
root=${QD_BUILD:-build/qd_bench}
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Read the design and bench lists
field() {
    python3 -c "import json; design = json.load(open('design.json')); print($1)"
}
top=$(field "design['top']")
bench_top=$(field "design['bench']['top']")
period=$(field "design['clocks'][0]['period_ns']")
mapfile -t files < <(field "'\n'.join(design['files'])")
mapfile -t bench_files < <(field "'\n'.join(design['bench']['files'])")
mapfile -t macros < <(field "'\n'.join(design['macros'])")
top_file=$(grep -l "^module $top\b" "${files[@]}" || true)
if [ -z "$top_file" ]; then
    echo "queue depth bench: no RTL file defines module $top" >&2
    exit 1
fi
pattern="^\(\s*parameter QUEUE_DEPTH = \)[0-9]\+$"
if [ "$(grep -c "$pattern" "$top_file")" -ne 1 ]; then
    echo "queue depth bench: $top_file has no single 'parameter QUEUE_DEPTH = N' line to change" >&2
    exit 1
fi

# Kit SRAM models, and a clock gate model that Verilator can build, since the kit's uses a primitive table
models=("$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for macro in "${macros[@]}"; do
    models+=("$srams/$macro.v")
done
for file in "${models[@]}"; do
    [ -f "$file" ] || { echo "queue depth bench: $file is missing" >&2; exit 1; }
done
mkdir -p "$root"
cat > "$root/clock_gate_cell.sv" <<'EOF'
module sg13g2_slgcp_1 (output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
  logic enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
EOF

# Copy the RTL for each depth with the top's default changed
for depth in $depths; do
    if ! [[ $depth =~ ^[1-9][0-9]*$ ]]; then
        echo "queue depth bench: depth '$depth' is not a whole number" >&2
        exit 1
    fi
    folder=$root/$depth
    rm -rf "$folder"
    for file in "${files[@]}"; do
        mkdir -p "$folder/$(dirname "$file")"
        cp "$file" "$folder/$file"
    done
    sed -i "s/$pattern/\1$depth/" "$folder/$top_file"
    if [ "$(grep -c "^\s*parameter QUEUE_DEPTH = $depth$" "$folder/$top_file")" -ne 1 ]; then
        echo "queue depth bench: depth $depth was not written into $folder/$top_file" >&2
        exit 1
    fi
done

# Build the bench on each copy, side by side with one thread each
for depth in $depths; do
    folder=$root/$depth
    echo "queue depth $depth: building the bench in $folder"
    verilator --binary --timing -j 1 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
        -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir "$folder/obj" --top-module "$bench_top" -o bench \
        "$root/clock_gate_cell.sv" "${models[@]}" "${files[@]/#/$folder/}" "${bench_files[@]}" \
        > "$folder/build.log" 2>&1 &
done
status=0
for job in $(jobs -p); do
    wait "$job" || status=1
done
if [ $status -ne 0 ]; then
    echo "queue depth bench: a build failed, see $root/*/build.log" >&2
    exit 1
fi

# Run each bench run at each depth, and check its verdict and figures
failed=0
for depth in $depths; do
    for run in $runs; do
        name=${run%%=*}
        IFS=, read -r -a figures <<< "${run#*=}"
        log=$root/$depth/$name.log
        echo "queue depth $depth: running test=$name"
        result=0
        "$root/$depth/obj/bench" "+test=$name" "+period_ns=$period" > "$log" 2>&1 || result=$?
        grep "^FIGURE" "$log" | sed "s/^/queue depth $depth: test=$name: /" || true
        grep -m 1 "BENCH FAIL" "$log" | sed "s/^/queue depth $depth: test=$name: /" || true
        missing=""
        short=""
        for figure in "${figures[@]}"; do
            figure_name=${figure%%>=*}
            value=$(grep -m 1 "^FIGURE $figure_name " "$log" | awk '{print $3}' || true)
            if [ -z "$value" ]; then
                missing="$missing $figure_name"
            elif [ "$figure" != "$figure_name" ]; then
                minimum=${figure#*>=}
                awk -v value="$value" -v minimum="$minimum" 'BEGIN { exit !(value + 0 >= minimum + 0) }' \
                    || short="$short $figure_name $value below $minimum"
            fi
        done
        if [ ${#figures[@]} -eq 0 ] || [ -n "$missing" ]; then
            echo "queue depth $depth: test=$name: FAIL, no FIGURE${missing:- named in RUNS}"
            failed=1
        elif [ -n "$short" ]; then
            echo "queue depth $depth: test=$name: FAIL,$short"
            failed=1
        elif [ $result -ne 0 ] || grep -q "BENCH FAIL" "$log" || ! grep -q "^BENCH PASS$" "$log"; then
            echo "queue depth $depth: test=$name: FAIL"
            failed=1
        else
            echo "queue depth $depth: test=$name: PASS"
        fi
    done
done
if [ $failed -ne 0 ]; then
    echo "queue depth bench: FAIL"
    exit 1
fi
echo "queue depth bench: PASS"
