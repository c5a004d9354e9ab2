#!/bin/bash
# Runs a check on a bad input: it passes only if the check exits non-zero and prints every line of
# the expected file.
# Arguments: EXPECTED_FILE COMMAND...
set -uo pipefail
expected=$1
shift
output=$("$@" 2>&1)
code=$?
status=0
if [ $code -eq 0 ]; then
    echo "FAIL $expected: the check exited 0"
    status=1
fi
while IFS= read -r line; do
    if ! grep -qF -- "$line" <<< "$output"; then
        echo "FAIL $expected: no line with '$line'"
        status=1
    fi
done < "$expected"
if [ $status -ne 0 ]; then
    grep -E '^(PASS|FAIL) ' <<< "$output" | sed 's/^/    seen: /'
else
    echo "PASS $expected: failed as expected (exit $code)"
fi
exit $status
