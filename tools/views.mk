# Commands of the layout tool for the hand-off views.

# one session of flow/views.tcl: $(1) corner, $(2) log; the log's end is shown on a failure
run_views = VIEW_CORNER=$(1) laypnr -exit flow/views.tcl > $(2) 2>&1 || { tail -5 $(2); exit 1; }

# one side of the trial top's timing: $(1) flat or top, $(2) corner, $(3) model, $(4) output folder; the table is shown
run_trial_timing = TRIAL_SIDE=$(1) TRIAL_CORNER=$(2) TRIAL_MODEL=$(3) TRIAL_OUT=$(4) \
    laypnr -exit flow/trial_top_timing.tcl > $(4)/$(1)_$(2).log 2>&1; status=$$?; \
    grep -E '^(PASS|FAIL|interface|flat|Error)|^[a-z0-9]+ +(setup|hold) ' $(4)/$(1)_$(2).log; exit $$status

# the abstract routed at a trial top: $(1) abstract, $(2) output folder; the table is shown
run_trial_abstract = TRIAL_LEF=$(1) TRIAL_OUT=$(2) laypnr -exit flow/trial_top_abstract.tcl > $(2)/abstract.log 2>&1; \
    status=$$?; grep -E '^(PASS|FAIL|interface|router|Error)|^[a-z0-9]+ +[NSEW,]+ +M[0-9]' $(2)/abstract.log; exit $$status
