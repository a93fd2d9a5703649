#!/usr/bin/env bash
# runs each named make target, prints one line per step and a closing count
set -u
passed=0
failed=0
log_dir=build/ci
mkdir -p "$log_dir"

for target in "$@"; do
    start=$(date +%s)
    if make --no-print-directory "$target" >"$log_dir/$target.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $target ($(( $(date +%s) - start )) s)"
    else
        failed=$((failed + 1))
        echo "FAIL $target ($(( $(date +%s) - start )) s), last lines of $log_dir/$target.log:"
        tail -n 30 "$log_dir/$target.log" | sed 's/^/    /'
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
