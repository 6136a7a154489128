#!/bin/sh
# The B0 exception list generated from this build's record against the
# committed one. Fails when the two differ, when the generator left a
# net off the list (the frozen check then lists it), or when a file is
# missing.
# Usage: check_b0_except.sh COMMITTED GENERATED GENERATOR_REPORT
committed=$1
generated=$2
report=$3
status=0
for file in "$committed" "$generated" "$report"; do
    if [ ! -f "$file" ]; then echo "FAIL: $file is missing"; exit 1; fi
done
if diff -u "$committed" "$generated" > "$generated.diff"; then
    echo "PASS: the generated list equals $committed"
else
    head -40 "$generated.diff"
    echo "FAIL: the generated list differs from $committed"
    status=1
fi
if grep -q "^LEFT OFF" "$report"; then
    grep "^left off:" "$report"
    echo "FAIL: nets left off the list, which the frozen check then lists"
    status=1
fi
if ! grep -q "^nets differing on V0 and M1: [0-9]*; listed: [0-9]*; left off: [0-9]*$" "$report"; then
    echo "FAIL: $report has no summary line"
    status=1
fi
if [ $status -eq 0 ]; then
    grep "^nets differing on V0 and M1" "$report"
fi
exit $status
