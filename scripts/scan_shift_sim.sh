#!/usr/bin/env bash
# ------------------------------------------------------------------
# scan_shift_sim.sh     scan shift simulation of every chain (Verilator)
# ------------------------------------------------------------------

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
    echo "scan_shift_sim: $*"
    echo "SCAN SHIFT FAIL"
    exit 1
}

# ------------------------------------------------------------------
# Options
# ------------------------------------------------------------------

scan_db=build/scan/scanned.odb
chain_list=build/scan/scan_chains.txt
out_dir=build/scan/sim
cut_chain=""

while [ $# -gt 0 ]; do
    case "$1" in
        --db)     scan_db=${2:-};    shift 2 ;;
        --chains) chain_list=${2:-}; shift 2 ;;
        --out)    out_dir=${2:-};    shift 2 ;;
        --cut)    cut_chain=${2:-};  shift 2 ;;
        *)        fail "unknown option $1" ;;
    esac
done

for tool in openroad verilator timeout cmp sed; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -f "$scan_db" ]      || fail "missing $scan_db"
[ -f "$chain_list" ]   || fail "missing $chain_list"
case "$cut_chain" in
    ""|[0-7]) ;;
    *)        fail "--cut takes a chain from 0 to 7" ;;
esac

# ------------------------------------------------------------------
# Chain list
# ------------------------------------------------------------------

# Every line but a comment is one chain: index, clock, length, then
# wire length and end flops, which the simulation does not need.
lengths=()
expected_index=0
while read -r index clock length rest; do
    case "$index" in
        ""|\#*) continue ;;
    esac
    [ "$index" = "$expected_index" ] || fail "chain $expected_index expected in $chain_list, found '$index'"
    [[ "$length" =~ ^[1-9][0-9]*$ ]] || fail "chain $index has no length in $chain_list"
    lengths+=("+chain_length_$index=$length")
    expected_index=$((expected_index + 1))
done < "$chain_list"
[ ${#lengths[@]} -eq 8 ] || fail "${#lengths[@]} chains in $chain_list, 8 expected"

# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

variant=stitched
[ -n "$cut_chain" ] && variant=cut_$cut_chain
work=$out_dir/$variant
mkdir -p "$work" || fail "cannot create $work"
netlist=$work/downham_dsp.v
start=$SECONDS

# The netlist is replaced only when it changed, so that an unchanged
# design is not compiled again.
export SCAN_DB=$scan_db SCAN_NETLIST=$work/downham_dsp.new.v
if [ -n "$cut_chain" ]; then
    export SCAN_CUT_CHAIN=$cut_chain
else
    unset SCAN_CUT_CHAIN
fi
timeout 300 openroad -no_init -no_splash -exit -threads 4 scripts/scan_shift_sim.tcl > "$work/netlist.log" 2>&1
status=$?
grep "^cut:" "$work/netlist.log"
[ $status -eq 0 ] || { tail -n 20 "$work/netlist.log"; fail "netlist not written (exit $status)"; }
[ -s "$SCAN_NETLIST" ] || fail "netlist not written"
if cmp -s "$SCAN_NETLIST" "$netlist"; then
    rm -f "$SCAN_NETLIST"
else
    mv "$SCAN_NETLIST" "$netlist"
fi
echo "netlist: $(grep -c 'sg13g2_sdf' "$netlist") scan flops, $((SECONDS - start)) s"

# ------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------

# Verilator skips the kit's specify blocks, so the delayed_ copies of
# the pins that $setuphold drives stay undriven and no flop ever
# switches. A copy in the build folder reads the pins directly.
cell_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$out_dir/sg13g2_stdcell_undelayed.v
[ -f "$cell_dir/sg13g2_stdcell.v" ] || fail "missing $cell_dir/sg13g2_stdcell.v"
sed -e 's/\bdelayed_//g' "$cell_dir/sg13g2_stdcell.v" > "$cells.new" || fail "cannot write $cells"
if cmp -s "$cells.new" "$cells"; then
    rm -f "$cells.new"
else
    mv "$cells.new" "$cells"
fi

sources=(
    tests/scan/scan_shift_tb.v
    "$netlist"
    "$cells"
    "$cell_dir/sg13g2_udp.v"
    "$sram_dir/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
    "$sram_dir/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    "$sram_dir/RM_IHPSG13_2P_256x16_c2_bm_bist.v"
    "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$sram_dir/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
for file in "${sources[@]}"; do
    [ -f "$file" ] || fail "missing $file"
done

# ------------------------------------------------------------------
# Compile
# ------------------------------------------------------------------

binary=$work/obj_dir/scan_shift_tb
compile_log=$work/compile.log
stale=0
[ -x "$binary" ] || stale=1
for file in "${sources[@]}"; do
    [ "$file" -nt "$binary" ] && stale=1
done

if [ $stale -eq 1 ]; then
    start=$SECONDS
    rm -rf "$work/obj_dir"
    # The C++ is built without optimization: the run is seconds either
    # way, and an optimized build of the full netlist takes over ten
    # minutes.
    timeout 1800 verilator --binary --timing -j 4 -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
        -Wno-SPECIFYIGN -Wno-MULTIDRIVEN --top-module scan_shift_tb -Mdir "$work/obj_dir" \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        -o scan_shift_tb "${sources[@]}" > "$compile_log" 2>&1
    status=$?
    [ $status -eq 124 ] && fail "compile timed out after 1800 s"
    [ $status -eq 0 ] || { tail -n 30 "$compile_log"; fail "compile error (exit $status)"; }
    [ -x "$binary" ] || fail "compile gave no $binary"
    echo "compile: $((SECONDS - start)) s, log in $compile_log"
else
    echo "compile: $binary is up to date"
fi

# ------------------------------------------------------------------
# Simulate
# ------------------------------------------------------------------

start=$SECONDS
run_log=$work/shift.log
timeout 600 "$binary" "${lengths[@]}" > "$run_log" 2>&1
status=$?
grep -v "^- " "$run_log"
echo "simulation: $((SECONDS - start)) s"
[ $status -eq 124 ] && fail "simulation timed out after 600 s"
[ $status -eq 0 ] || fail "simulation exited with $status"

verdict=$(grep -v "^- " "$run_log" | tail -n 1)
case "$verdict" in
    "SCAN SHIFT PASS") exit 0 ;;
    "SCAN SHIFT FAIL") exit 1 ;;
    *)                 fail "final line missing from $run_log" ;;
esac
