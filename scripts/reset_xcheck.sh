#!/usr/bin/env bash
# ------------------------------------------------------------------
# reset_xcheck.sh     four-state reset check of downham_dsp (Icarus)
# ------------------------------------------------------------------

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
    echo "reset_xcheck: $*"
    echo "RESET XCHECK FAIL"
    exit 1
}

# ------------------------------------------------------------------
# Options
# ------------------------------------------------------------------

# --no-reset builds the bad case, in which the reset pins never fall.
case "${1:-}" in
    "")         variant=reset;    defines=() ;;
    --no-reset) variant=no_reset; defines=(-DXCHECK_NO_RESET) ;;
    *)          fail "unknown option $1" ;;
esac

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------

for tool in iverilog vvp timeout; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# The kit's SRAM models compile in Icarus with FUNCTIONAL defined, which
# leaves out their specify blocks and delayed pins.
sram_models=(
    "$sram_dir/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
    "$sram_dir/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    "$sram_dir/RM_IHPSG13_2P_256x16_c2_bm_bist.v"
    "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$sram_dir/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)

rtl_files=(rtl/*.v)
[ -e "${rtl_files[0]}" ] || fail "no RTL in rtl/"

sources=(
    tests/xcheck/kit_cell_models.v
    "${rtl_files[@]}"
    "${sram_models[@]}"
    tests/xcheck/reset_xcheck_tb.v
)
for file in "${sources[@]}"; do
    [ -f "$file" ] || fail "missing $file"
done

# ------------------------------------------------------------------
# Compile
# ------------------------------------------------------------------

build_dir=${XCHECK_BUILD_DIR:-build/xcheck}
mkdir -p "$build_dir" || fail "cannot create $build_dir"
image=$build_dir/$variant.vvp
compile_log=$build_dir/$variant.compile.log
run_log=$build_dir/$variant.log
rm -f "$image" "$compile_log" "$run_log"

compile_seconds=60
timeout $compile_seconds iverilog -g2005 -Wall -Wno-timescale -DFUNCTIONAL "${defines[@]}" \
    -s reset_xcheck_tb -o "$image" "${sources[@]}" > "$compile_log" 2>&1
status=$?
[ $status -eq 124 ] && fail "compile timed out after $compile_seconds s"
[ $status -eq 0 ] || { cat "$compile_log"; fail "compile error (exit $status)"; }
echo "compiled with $(grep -c 'warning:' "$compile_log") warnings, listed in $compile_log"

# ------------------------------------------------------------------
# Simulate
# ------------------------------------------------------------------

run_seconds=60
timeout $run_seconds vvp -n "$image" > "$run_log" 2>&1
status=$?
cat "$run_log"
[ $status -eq 124 ] && fail "simulation timed out after $run_seconds s"
[ $status -eq 0 ] || fail "simulation exited with $status"

# Icarus adds its own note after $finish, so the verdict is the last
# line that the testbench printed.
verdict=$(grep -v '\$finish called' "$run_log" | tail -n 1)
case "$verdict" in
    "RESET XCHECK PASS") exit 0 ;;
    "RESET XCHECK FAIL") exit 1 ;;
    *)                   fail "final line missing from $run_log" ;;
esac
