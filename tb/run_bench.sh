#!/bin/sh
# Builds the testbench once in Verilator and runs every run that design.json lists.
# Each argument adds a run; one that starts with ! must fail, such as
# '!+test=random +seed=1 +break=lsu', which shows a stimulus rule check firing,
# '!+test=ready_table +break=table', which shows a purpose check firing, or
# '!+test=ready_table +break=idle', which shows the check of the idle broadcast buses firing.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
build=build/bench
mkdir -p "$build"

# the kit has no model of the LVT clock gate, so the RVT model is renamed into the build folder
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
if [ ! -f "$cells" ]; then
  echo "missing clock gate model $cells"
  echo "0 passed, 1 failed"
  exit 1
fi
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$cells" > "$build/asap7_seq_lvt_cells.v"

python3 - > "$build/bench.f" <<'EOF'
import json
design = json.load(open("design.json"))
for name in design["files"] + ["models/fakeregfile_32x46.v", "build/bench/asap7_seq_lvt_cells.v"] + design["bench"]["files"]:
    print(name)
EOF
python3 - > "$build/runs.txt" <<'EOF'
import json
design = json.load(open("design.json"))
period = design["clocks"][0]["period_ns"]
for run in design["bench"]["plusargs"]:
    print(f"{run} +period_ns={period}")
EOF
for extra in "$@"; do
  echo "$extra +period_ns=1.25" >> "$build/runs.txt"
done

rm -rf "$build/obj"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 8 --top-module motala_iq_tb \
    -Mdir "$build/obj" -o benchsim -f "$build/bench.f" > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0
while read -r run; do
  expect=pass
  case "$run" in
    !*) expect=fail; run=${run#!} ;;
  esac
  name=$(echo "$run" | sed 's/ +period_ns=.*//; s/^+//; s/ +/,/g')
  log="$build/$(echo "$name" | tr '=,' '__').log"
  # shellcheck disable=SC2086
  timeout 60 "$build/obj/benchsim" $run > "$log" 2>&1
  last=$(grep -v '^- ' "$log" | tail -1)
  outcome=fail
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    outcome=pass
  fi
  if [ "$outcome" = "$expect" ]; then
    passed=$((passed + 1))
    echo "PASS $name $(grep -m1 'BENCH FAIL' "$log")"
  else
    failed=$((failed + 1))
    echo "FAIL $name: $(grep -m1 'BENCH FAIL' "$log" || echo "$last")"
  fi
done < "$build/runs.txt"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
