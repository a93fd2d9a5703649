# Commands of the layout and simulation tools for the stages after placement and their checks.

# a check on a layout database: $(1) script, $(2) log; the check's own lines are shown
run_layout_check = laypnr -exit $(1) > $(2) 2>&1; status=$$?; grep -E '^(PASS|FAIL|corner|SS |FF )' $(2); exit $$status

# four-state simulation: $(1) sources or -f list, $(2) top, $(3) log; cell models run without timing
run_sim = poppy sim $(1) --top $(2) -nospecify > $(3) 2>&1; status=$$?; grep -E '^(PASS|FAIL|ERROR|scan)' $(3); exit $$status

# the testbench in the simulator from a random power-up state: $(1) seed, $(2) extra options, $(3) log
run_random_start = poppy sim -f build/bench/bench.f --top motala_iq_tb --seed $(1) --two-state=random:$(1) \
    --two-state-module motala_iq $(2) +test=directed +period_ns=1.25 > $(3) 2>&1; status=$$?; \
    grep -E '^(BENCH|ERROR)' $(3) | head -3; exit $$status
