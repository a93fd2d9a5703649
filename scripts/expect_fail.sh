#!/usr/bin/env bash
# expect_fail.sh OUTPUT STATUS: passes only when a check failed by its own verdict, with a FAIL line in
# its output and a non-zero exit, so that a crash or a missing file is not taken for a catch
output=$1
status=$2
if [ "$status" -ne 0 ] && grep -qw 'FAIL' "$output"; then
    echo "caught: $(grep -m1 -w 'FAIL' "$output")"
    exit 0
fi
echo "not caught (exit $status), see $output"
exit 1
