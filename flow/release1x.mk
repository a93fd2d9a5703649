# Releases 1.0 and 1.1 rebuilt from their own inputs, kept unchanged at the commit where release 1.1
# landed. The commit is extracted into a tree of its own and built there by its own make.

RELEASE1X_COMMIT := e201df49e55a4f7ce110cfd697d0376b65b80bd0
RELEASE1X_DIR := build/release1x
RELEASE1X_TREE := $(RELEASE1X_DIR)/tree
RELEASE1X_FLOORPLAN := $(RELEASE1X_DIR)/floorplan/1_floorplan.def
RELEASE1X_HASHES := runs/release_1_1.sha256

# The tree's make must see none of the variables that this flow exports or sets per recipe, so its
# stages write to its own folders with its own constraints.
RELEASE1X_MAKE := env -u BUILD_DIR -u SDC_FILE -u ECO_DIR $(MAKE) --no-print-directory -C $(RELEASE1X_TREE)

.PHONY: release1x-floorplan release1x eco1-timing-case

release1x-floorplan: $(RELEASE1X_FLOORPLAN)

# kept tree, extracted again only when it is missing or the commit changes
$(RELEASE1X_DIR)/tree.stamp: FORCE
	@git cat-file -e $(RELEASE1X_COMMIT)^{commit} 2>/dev/null || { \
	    echo "release1x: commit $(RELEASE1X_COMMIT) of release 1.1 is not in this clone (a shallow clone lacks it); fetch the full history with git fetch --unshallow"; \
	    exit 1; }
	@if [ ! -d $(RELEASE1X_TREE) ] || [ "$$(cat $@ 2>/dev/null)" != $(RELEASE1X_COMMIT) ]; then \
	    rm -rf $(RELEASE1X_TREE) && mkdir -p $(RELEASE1X_TREE) && \
	    git archive $(RELEASE1X_COMMIT) | tar -x -C $(RELEASE1X_TREE) && \
	    echo $(RELEASE1X_COMMIT) > $@ && echo "release1x: extracted $(RELEASE1X_COMMIT)"; \
	fi

# Variables given on this make's command line would override the tree's own settings, so they are
# not passed on.
$(RELEASE1X_FLOORPLAN) release1x eco1-timing-case: MAKEOVERRIDES :=

# synthesis and floorplan of release 1.0, the start of release 2.0's frozen check
$(RELEASE1X_FLOORPLAN): $(RELEASE1X_DIR)/tree.stamp FORCE
	$(RELEASE1X_MAKE) build/motala_iq/1_floorplan.odb
	mkdir -p $(dir $@)
	cmp -s $(RELEASE1X_TREE)/build/motala_iq/1_floorplan.def $@ || cp $(RELEASE1X_TREE)/build/motala_iq/1_floorplan.def $@

# the tree's whole sign-off, its DEFs against those of run release-1.1, and both verdicts
release1x: $(RELEASE1X_DIR)/tree.stamp
	status=0; \
	set -o pipefail; $(RELEASE1X_MAKE) signoff 2>&1 | tee $(RELEASE1X_DIR)/signoff.log || status=1; \
	(cd $(RELEASE1X_TREE) && sha256sum -c $(CURDIR)/$(RELEASE1X_HASHES)) || status=1; \
	for name in motala_iq motala_iq_eco1; do \
	    verdict=$$(grep -E "^SIGNOFF [A-Z]+ $$name[: ]" $(RELEASE1X_DIR)/signoff.log | tail -1); \
	    echo "$${verdict:-no verdict of $$name}"; \
	    [[ $$verdict == "SIGNOFF PASS $$name:"* ]] || status=1; \
	done; \
	[ $$status -eq 0 ] && echo "PASS release1x: both releases signed off, DEFs equal to run release-1.1's" || echo "FAIL release1x"; \
	exit $$status

# release 1.1's touched-path timing on its own ECO layout with the clock period cut by 150 ps, where
# the entry-state read (87 ps of setup at SS) must fail; -o keeps the tree's make from rebuilding
# the copied layout
ECO1_CASE_DIR := build/eco1_case
ECO1_CASE_PERIOD := 1100

eco1-timing-case: $(RELEASE1X_DIR)/tree.stamp
	(cd $(RELEASE1X_TREE) && sha256sum -c --quiet $(CURDIR)/$(RELEASE1X_HASHES)) || { \
	    echo "eco1-timing-case: the tree does not hold the layouts of run release-1.1; run make release1x first"; exit 1; }
	rm -rf $(RELEASE1X_TREE)/$(ECO1_CASE_DIR)
	mkdir -p $(RELEASE1X_TREE)/$(ECO1_CASE_DIR)
	cd $(RELEASE1X_TREE) && cp build/eco1/final.def build/eco1/final.odb build/eco1/final.spef build/eco1/eco1.touched.txt $(ECO1_CASE_DIR)
	sed 's/^    set period 1250$$/    set period $(ECO1_CASE_PERIOD)/' $(RELEASE1X_TREE)/constraints/motala_iq.sdc > $(RELEASE1X_TREE)/$(ECO1_CASE_DIR)/cut.sdc
	grep -q '^    set period $(ECO1_CASE_PERIOD)$$' $(RELEASE1X_TREE)/$(ECO1_CASE_DIR)/cut.sdc
	$(RELEASE1X_MAKE) -o $(ECO1_CASE_DIR)/final.def eco1-timing ECO1_DIR=$(ECO1_CASE_DIR) SDC_FILE=$(ECO1_CASE_DIR)/cut.sdc \
	    > $(RELEASE1X_DIR)/eco1_timing_case.log 2>&1; \
	    scripts/expect_fail.sh $(RELEASE1X_DIR)/eco1_timing_case.log $$? && grep -q '^FAIL touched paths' $(RELEASE1X_DIR)/eco1_timing_case.log
