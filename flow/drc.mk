# DRC over the whole die: the sign-off deck checks some 36 windows of about 10 um in a run, and each
# seed draws others. With the default draw, the first twenty seeds below reached 175 of the 176
# windows on release 1.0's layout and 172 on release 2.0's, since the draw also follows the layout;
# the last four reach the rest on release 2.0's layout.
DRC_SEEDS := 1 2 7 8 9 10 11 13 16 19 24 27 34 53 56 58 60 73 806 1005 12 613 2003 2005
DRC_PARALLEL := 4
DRC_DEFAULT := build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))

.PHONY: drc-windows

# each seed in a folder of its own, then the windows that the passing draws checked
drc-windows: $(BUILD_DIR)/final.gds
	mkdir -p build/signoff
	printf '%s\n' $(DRC_SEEDS) | xargs -P $(DRC_PARALLEL) -I {} sh -c \
	    'signoff run $(SIGNOFF_CONFIG) --only drc --seed {} -j 3 --out build/signoff/drc_{} > build/signoff/drc_{}.log 2>&1; \
	     echo "seed {}: $$(tail -1 build/signoff/drc_{}.log)"'
	$(PYTHON_EXE) scripts/drc_windows.py $(DRC_DEFAULT) $(addprefix build/signoff/drc_,$(DRC_SEEDS)) | tee $(BUILD_DIR)/drc_windows.txt
