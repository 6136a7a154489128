#!/usr/bin/env bash
# ----------------------------------------------------------------------
# reset_xcheck.sh
# Four-state RTL simulation of the control outputs after reset
# ----------------------------------------------------------------------
set -euo pipefail

work=${XCHECK_DIR:-build/xcheck}
mkdir -p "$work"

fail() {
    echo "reset_xcheck: FAIL, $*"
    exit 1
}

command -v iverilog >/dev/null || fail "iverilog is not installed"
command -v vvp >/dev/null || fail "vvp is not installed"

# RTL of design.json, or of the design file that XCHECK_DESIGN names
# (D1 runs on B0's patched copy). A file given as an argument stands in
# for the design file of the same name.
design=${XCHECK_DESIGN:-design.json}
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
    || fail "$design has no file list"
sources=()
for file in $files; do
    for replacement in "$@"; do
        [ "$(basename "$replacement")" = "$(basename "$file")" ] && file=$replacement
    done
    [ -f "$file" ] || fail "$file does not exist"
    sources+=("$file")
done
for replacement in "$@"; do
    printf '%s\n' "${sources[@]}" | grep -qx "$replacement" || fail "$replacement replaces no design file"
done

# Cell and macro models of the level (C0's copy has its own SRAM clock gate)
models=${XCHECK_MODELS:-rtl/models}
[ -d "$models" ] || fail "no model folder $models"

# Icarus starts every variable at X and is given no random start
iverilog -g2012 -o "$work/reset_xcheck" -s reset_xcheck_tb tb/reset_xcheck_tb.sv "${sources[@]}" "$models"/*.v \
    > "$work/build.log" 2>&1 || { grep -v 'sorry: constant selects' "$work/build.log" | head -20; fail "build"; }

status=0
vvp -n "$work/reset_xcheck" > "$work/sim.log" 2>&1 || status=$?
grep -E 'unknown in|Data outputs' "$work/sim.log" || true
if [ $status -ne 0 ] || ! grep -q '^RESET XCHECK PASS' "$work/sim.log"; then
    grep -m 1 -E 'RESET XCHECK FAIL|error' "$work/sim.log" || true
    fail "a control output is unknown after reset"
fi
grep '^RESET XCHECK PASS' "$work/sim.log"
echo "reset_xcheck: PASS, no control output is unknown after reset"
