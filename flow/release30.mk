# Release 3.0 rebuilt at 900 MHz on release 1.0's floorplan from the kept commit that recorded its DEF's
# sum (runs/release_3_0.sha256), whose build inputs are those of commit ad8d61a, where release 3.0 was
# signed off. The commit is extracted into a tree of its own and built there by its own make, as
# releases 1.x and 2.x are. The working tree carries release 4.0.

RELEASE30_COMMIT := 28a30effd1f54ea4b62d4462444c8899f16a38e4
RELEASE30_DIR := build/release30
RELEASE30_TREE := $(RELEASE30_DIR)/tree
RELEASE30_HASHES := runs/release_3_0.sha256

# The extracted tree is no clone, so its own release1x-floorplan finds the commit of release 1.1
# through this repository. It sees none of the variables that this flow exports.
RELEASE30_GIT_DIR = $(shell git rev-parse --absolute-git-dir 2>/dev/null)
RELEASE30_MAKE = env -u BUILD_DIR -u SDC_FILE -u ECO_DIR GIT_DIR=$(RELEASE30_GIT_DIR) \
    $(MAKE) --no-print-directory -C $(RELEASE30_TREE)

.PHONY: release30

# kept tree, extracted again only when it is missing or the commit changes
$(RELEASE30_DIR)/tree.stamp: FORCE
	@git cat-file -e $(RELEASE30_COMMIT)^{commit} 2>/dev/null || { \
	    echo "release30: commit $(RELEASE30_COMMIT) of release 3.0 is not in this clone (a shallow clone lacks it); fetch the full history with git fetch --unshallow"; \
	    exit 1; }
	@if [ ! -d $(RELEASE30_TREE) ] || [ "$$(cat $@ 2>/dev/null)" != $(RELEASE30_COMMIT) ]; then \
	    rm -rf $(RELEASE30_TREE) && mkdir -p $(RELEASE30_TREE) && \
	    git archive $(RELEASE30_COMMIT) | tar -x -C $(RELEASE30_TREE) && \
	    echo $(RELEASE30_COMMIT) > $@ && echo "release30: extracted $(RELEASE30_COMMIT)"; \
	fi

# Variables given on this make's command line would override the tree's own settings, so they are
# not passed on.
release30: MAKEOVERRIDES :=

# The tree's whole sign-off (its layout, sign-off with the release bars on motala_iq_900 and its own
# checks), its DEF against that of run release-3.0, and the verdict.
release30: $(RELEASE30_DIR)/tree.stamp
	status=0; failed=; set -o pipefail; \
	rm -f $(RELEASE30_TREE)/build/signoff/motala_iq_900/report.json; \
	$(RELEASE30_MAKE) signoff 2>&1 | tee $(RELEASE30_DIR)/signoff.log || { status=1; failed="$$failed signoff"; }; \
	(cd $(RELEASE30_TREE) && sha256sum -c $(CURDIR)/$(RELEASE30_HASHES)) || { status=1; failed="$$failed hashes"; }; \
	verdict=$$(grep -E "^SIGNOFF [A-Z]+ motala_iq_900[: ]" $(RELEASE30_DIR)/signoff.log | tail -1); \
	echo "$${verdict:-no verdict of motala_iq_900}"; \
	grep -qE "^SIGNOFF PASS motala_iq_900[: ]" <<< "$$verdict" || { status=1; failed="$$failed motala_iq_900"; }; \
	checks=$$(grep -cE "^PASS (backend-checks|check-floorplan|check-spares) " $(RELEASE30_DIR)/signoff.log); \
	[ "$$checks" -eq 3 ] || { status=1; failed="$$failed own-checks($$checks of 3)"; }; \
	[ $$status -eq 0 ] \
	    && echo "PASS release30: release 3.0 signed off with the release bars, own checks passed, DEF equal to run release-3.0's" \
	    || echo "FAIL release30:$$failed"; \
	exit $$status
