# Commands of the layout tool for the hand-off views.

# one session of flow/views.tcl: $(1) corner, $(2) log; the log's end is shown on a failure
run_views = VIEW_CORNER=$(1) laypnr -exit flow/views.tcl > $(2) 2>&1 || { tail -5 $(2); exit 1; }
