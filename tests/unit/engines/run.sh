#!/usr/bin/env bash
# Engine unit tests: random code-blocks and the workload image against the reference model.
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
build="${BUILD_DIR:-$root/build/engines}"
blocks="${BLOCKS:-400}"
seed="${SEED:-1}"
jobs="${JOBS:-3}"

for tool in verilator python3; do
    if ! command -v "$tool" >/dev/null; then
        echo "FAIL missing tool $tool" >&2
        exit 1
    fi
done

rtl=(
    rtl/gander_pkg.sv
    rtl/qe_table.sv
    rtl/byte_feed.sv
    rtl/mq_decoder.sv
    rtl/context_states.sv
    rtl/neighbour_counts.sv
    rtl/zc_context.sv
    rtl/sc_context.sv
    rtl/column_window.sv
    rtl/sp_engine.sv
    rtl/mr_engine.sv
    rtl/cu_engine.sv
)

cd "$root"
mkdir -p "$build"

# VECTORS
python3 "$here/gen_vectors.py" --seed "$seed" --blocks "$blocks" --out "$build/random"
python3 "$here/gen_vectors.py" --workload --out "$build/workload"
python3 "$here/gen_mq_vectors.py" --seed "$seed" --out "$build/mq"

# BUILD
passes=(sp mr cu)
for index in 0 1 2; do
    name=${passes[$index]}
    verilator --binary --timing --assert -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
        --top-module engine_tb -GPASS="$index" -Mdir "$build/obj_$name" -o tb \
        "${rtl[@]}" "$here/engine_tb.sv" > "$build/obj_$name.log" 2>&1 \
        || { echo "FAIL build of $name, see $build/obj_$name.log" >&2; exit 1; }
done

verilator --binary --timing --assert -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
    --top-module mq_tb -Mdir "$build/obj_mq" -o tb \
    rtl/qe_table.sv rtl/byte_feed.sv rtl/mq_decoder.sv rtl/context_states.sv "$here/mq_tb.sv" \
    > "$build/obj_mq.log" 2>&1 \
    || { echo "FAIL build of mq, see $build/obj_mq.log" >&2; exit 1; }

# RUN
status=0
for stall in 0 40; do
    log="$build/mq.$stall.log"
    if timeout 600 "$build/obj_mq/tb" +vectors="$build/mq/mq.hex" +stall="$stall" +seed="$seed" > "$log" 2>&1 \
            && grep -q '^PASS' "$log"; then
        echo "mq stall=$stall $(grep '^PASS' "$log")"
    else
        echo "FAIL mq stall=$stall, see $log"
        grep -m 3 -E 'FAIL|Assertion|Error' "$log" || true
        status=1
    fi
done
for name in "${passes[@]}"; do
    for set in random workload; do
        for stall in 0 30; do
            log="$build/$name.$set.$stall.log"
            if timeout 600 "$build/obj_$name/tb" +vectors="$build/$set/$name.hex" \
                    +stall="$stall" +seed="$seed" > "$log" 2>&1 \
                    && grep -q '^PASS' "$log"; then
                echo "$name $set stall=$stall $(grep '^PASS' "$log")"
            else
                echo "FAIL $name $set stall=$stall, see $log"
                grep -m 3 -E 'FAIL|Assertion|Error' "$log" || true
                status=1
            fi
        done
    done
done
exit $status
