#!/usr/bin/env bash
# ------------------------------------------------------------------
# simulate.sh     bench runs of one RTL folder with port traces
# ------------------------------------------------------------------

# simulate.sh RTL_FOLDER OUT_FOLDER

set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

fail() {
    echo "simulate: $*"
    exit 2
}

[ $# -eq 2 ] || fail "usage: simulate.sh RTL_FOLDER OUT_FOLDER"
rtl_dir=$1
out_dir=$2

for tool in verilator python3 timeout; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------

rtl_files=("$rtl_dir"/*.v)
[ -e "${rtl_files[0]}" ] || fail "no RTL in $rtl_dir"

mapfile -t bench_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
[ ${#bench_files[@]} -gt 0 ] || fail "no bench files in design.json"

sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sources=(
    tests/xcheck/kit_cell_models.v
    "$sram_dir/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
    "$sram_dir/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    "$sram_dir/RM_IHPSG13_2P_256x16_c2_bm_bist.v"
    "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$sram_dir/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "${rtl_files[@]}"
    "${bench_files[@]}"
    tests/cycle_exact/port_trace.v
)
for file in "${sources[@]}"; do
    [ -f "$file" ] || fail "missing $file"
done

# ------------------------------------------------------------------
# Compile
# ------------------------------------------------------------------

# The testbench and port_trace are both top modules. Every unknown is
# read as 0, at start and where the RTL assigns X, so that both builds
# start from the same state.
rm -rf "$out_dir/obj" "$out_dir/runs"
mkdir -p "$out_dir/runs" || fail "cannot create $out_dir"
compile_log=$out_dir/compile.log
start=$SECONDS
timeout 900 verilator --binary --timing --timescale 1ns/1ps -DFUNCTIONAL \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP -Wno-ZERODLY \
    --x-assign 0 --x-initial 0 -O1 --build-jobs 3 \
    --Mdir "$out_dir/obj" -o bench "${sources[@]}" > "$compile_log" 2>&1
status=$?
[ $status -eq 124 ] && fail "compile timed out after 900 s"
[ $status -eq 0 ] || { tail -n 30 "$compile_log"; fail "compile error (exit $status)"; }
binary=$out_dir/obj/bench
[ -x "$binary" ] || fail "compile gave no $binary"
echo "compile $rtl_dir: $((SECONDS - start)) s"

# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------

# Each run is named after its plusargs, and gets the period last, as in
# the sign-off bench check. A period other than the first clock's is
# added to the name.
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
[ ${#runs[@]} -gt 0 ] || fail "no bench runs in design.json"
first_period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') \
    || fail "no clock period in design.json"
periods=${CYCLE_EXACT_PERIODS:-$first_period}

start=$SECONDS
count=0
for period in $periods; do
    for plusargs in "${runs[@]}"; do
        name=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g')
        [ "$period" = "$first_period" ] || name=$name,period_ns=$period
        log=$out_dir/runs/$name.log
        timeout 120 "$binary" +verilator+seed+1 $plusargs +period_ns=$period \
            +port_trace="$out_dir/runs/$name.trace" > "$log" 2>&1
        echo $? > "$out_dir/runs/$name.status"
        count=$((count + 1))
    done
done
echo "runs $rtl_dir: $count in $((SECONDS - start)) s"
