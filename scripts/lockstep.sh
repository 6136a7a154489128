#!/usr/bin/env bash
# ----------------------------------------------------------------------
# lockstep.sh
# B0 and C0 RTL in lockstep on the bench
# ----------------------------------------------------------------------
set -uo pipefail

usage="usage: lockstep.sh [--short] [--bad] B0_DESIGN_JSON C0_DESIGN_JSON OUT_DIR"
short=0
bad=0
while [ $# -gt 0 ]; do
    case "$1" in
        --short) short=1; shift ;;
        --bad)   bad=1; shift ;;
        -*)      echo "$usage"; exit 2 ;;
        *)       break ;;
    esac
done
[ $# -eq 3 ] || { echo "$usage"; exit 2; }
reference=$1
stepping=$2
out=$3

threads=${THREADS:-4}
build_seconds=${LOCKSTEP_BUILD_SECONDS:-1200}
run_seconds=${LOCKSTEP_RUN_SECONDS:-300}

finish() {
    echo "LOCKSTEP FAIL $1"
    exit 1
}

command -v verilator > /dev/null || finish "verilator is not on PATH"
command -v python3 > /dev/null || finish "python3 is not on PATH"

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------

rm -rf "$out"
mkdir -p "$out"
start=$SECONDS

python3 scripts/lockstep_sources.py "$reference" "$stepping" "$out/src" || finish "the lockstep sources were not written"

# Failing case: the read clock gate of C0's context file takes the write
# enable. The edit must match exactly once, or the case is not the one
# intended and the run stops.
if [ "$bad" -eq 1 ]; then
    python3 - "$out/src/c0/c0_scr_ram_context.sv" <<'EOF' || finish "the failing case's edit did not apply"
import sys

path = sys.argv[1]
text = open(path).read()
old = "  c0_scr_macro_gate u_read_gate (\n    .clk         (clk),\n    .enable      (ren),"
new = "  c0_scr_macro_gate u_read_gate (\n    .clk         (clk),\n    .enable      (wen),"
if text.count(old) != 1:
    print(f"{path}: the read gate's enable connection was found {text.count(old)} times, not once")
    sys.exit(1)
open(path, "w").write(text.replace(old, new))
print(f"failing case: {path} read gate enabled by wen")
EOF
fi

# ----------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------

read -r bench_top < "$out/src/bench.txt"
period=$(sed -n 2p "$out/src/bench.txt" | awk '{print $2}')
[ -n "$bench_top" ] && [ -n "$period" ] || finish "no bench top or clock period in $out/src/bench.txt"

# Signoff's flags, except that a module defined twice is an error: the
# renamed designs must not fall back on each other's modules. The bench's
# main process becomes one 14 MB coroutine that g++ needs about seven
# minutes to optimise, so fast code is compiled at -O0.
timeout --kill-after=10 "$build_seconds" \
    verilator --binary --timing --timescale 1ns/1ps \
        -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -Werror-MODDUP \
        -DFUNCTIONAL -DUNIT_DELAY= \
        --x-initial unique --x-assign unique \
        --top-module "$bench_top" --Mdir "$out/obj" -o bench -j "$threads" --output-split-cfuncs 1000 \
        -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_GLOBAL=-O1 -MAKEFLAGS OBJCACHE= \
        -f "$out/src/files.f" > "$out/build.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -x "$out/obj/bench" ]; then
    grep -m 5 "%Error" "$out/build.log"
    finish "the bench did not build (exit $status, $out/build.log)"
fi
echo "built in $((SECONDS - start)) s"

# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------

mapfile -t runs < "$out/src/runs.txt"
[ "${#runs[@]}" -gt 0 ] || finish "the design file lists no bench runs"

# Short mode: the workload, which opens every macro gate under traffic,
# and the core reset in mid-traffic, which repeats the meter sweep
if [ "$short" -eq 1 ]; then
    reset_run=""
    for plusargs in "${runs[@]}"; do
        [ "$plusargs" = "+test=core_reset" ] && reset_run=$plusargs
    done
    [ -n "$reset_run" ] || finish "the design file lists no +test=core_reset run"
    runs=("${runs[0]}" "$reset_run")
fi

failed=0
for plusargs in "${runs[@]}"; do
    name=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g' -e 's#case=[^ ,]*/#case=#g')
    log="$out/run.$name.log"
    began=$SECONDS

    # shellcheck disable=SC2086
    timeout --kill-after=10 "$run_seconds" "$out/obj/bench" +verilator+seed+1 $plusargs "+period_ns=$period" > "$log" 2>&1
    status=$?

    last=$(grep -v -e '^- ' -e '^[[:space:]]*$' "$log" | tail -n 1)
    difference=$(grep -m 1 "LOCKSTEP DIFF" "$log" | sed 's/.*LOCKSTEP DIFF/LOCKSTEP DIFF/')
    error=$(grep -m 1 -e "%Error" -e "BENCH FAIL" "$log")
    cycles=$(grep -m 1 "^FIGURE cycles" "$log" | awk '{print $3}')
    seconds=$((SECONDS - began))

    if [ $status -eq 124 ] || [ $status -eq 137 ]; then
        echo "FAIL $name: did not end within $run_seconds s"
        failed=$((failed + 1))
    elif [ -n "$difference" ]; then
        echo "FAIL $name: $difference"
        failed=$((failed + 1))
    elif [ $status -ne 0 ] || [ -n "$error" ] || [ "$last" != "BENCH PASS" ]; then
        echo "FAIL $name: exit $status, last line '${error:-$last}'"
        failed=$((failed + 1))
    else
        echo "PASS $name: ${cycles:-?} cycles, every output equal, ${seconds} s"
    fi
done

if [ $failed -ne 0 ]; then
    finish "$failed of ${#runs[@]} runs, $((SECONDS - start)) s"
fi
echo "LOCKSTEP PASS ${#runs[@]} runs, $((SECONDS - start)) s"
