# DRC over the whole die: the sign-off deck checks some 36 windows of about 10 um in a run, and each
# seed draws others, following the layout. On release 4.0's first layout 45 seeds were drawn up to
# their window clips and stopped before the deck ran, and 19 picked from them covered every one of the
# 176 windows. On the layout that release 4.0 takes now they covered 175, all but the window over bank
# 3's east pair (14, 3), and of 55 more seeds drawn up to their clips only seed 64 drew it.
DRC_SEEDS := 1 41 32 9 56 8 18 57 10 16 806 5 11 20 25 60 73 1005 2003 64
DRC_PARALLEL := 4

.PHONY: drc-windows

# each seed in a folder of its own, then the windows that the passing draws checked
drc-windows: $(BUILD_DIR)/final.gds
	mkdir -p build/signoff
	printf '%s\n' $(DRC_SEEDS) | xargs -P $(DRC_PARALLEL) -I {} sh -c \
	    'signoff run $(SIGNOFF_CONFIG) --only drc --seed {} -j 3 --out build/signoff/drc_{} > build/signoff/drc_{}.log 2>&1; \
	     echo "seed {}: $$(tail -1 build/signoff/drc_{}.log)"'
	$(PYTHON_EXE) scripts/drc_windows.py $(addprefix build/signoff/drc_,$(DRC_SEEDS)) | tee $(BUILD_DIR)/drc_windows.txt
