# Releases 2.0 and 2.1 rebuilt at the 800 MHz grade from a commit whose build inputs are those of the
# commit where release 2.1 landed. The commit is extracted into a tree of its own and built there by
# its own make, as releases 1.0 and 1.1 are.

RELEASE2X_COMMIT := 1da4940613c47ab48576311651f50198df493038
RELEASE2X_DIR := build/release2x
RELEASE2X_TREE := $(RELEASE2X_DIR)/tree
RELEASE2X_HASHES := runs/release_2_1.sha256
RELEASE2X_CORES := 8
RELEASE2X_STEPS := backend-checks check-floorplan check-spares eco2-checks

RELEASE2X_ENV := env -u BUILD_DIR -u SDC_FILE -u ECO_DIR

# The extracted tree is no clone, so its own release1x-floorplan finds the commit of release 1.1
# through this repository.
RELEASE2X_GIT_DIR = $(shell git rev-parse --absolute-git-dir 2>/dev/null)
RELEASE2X_MAKE = $(RELEASE2X_ENV) GIT_DIR=$(RELEASE2X_GIT_DIR) $(MAKE) --no-print-directory -C $(RELEASE2X_TREE)

.PHONY: release2x

# kept tree, extracted again only when it is missing or the commit changes
$(RELEASE2X_DIR)/tree.stamp: FORCE
	@git cat-file -e $(RELEASE2X_COMMIT)^{commit} 2>/dev/null || { \
	    echo "release2x: commit $(RELEASE2X_COMMIT) of release 2.1 is not in this clone (a shallow clone lacks it); fetch the full history with git fetch --unshallow"; \
	    exit 1; }
	@if [ ! -d $(RELEASE2X_TREE) ] || [ "$$(cat $@ 2>/dev/null)" != $(RELEASE2X_COMMIT) ]; then \
	    rm -rf $(RELEASE2X_TREE) && mkdir -p $(RELEASE2X_TREE) && \
	    git archive $(RELEASE2X_COMMIT) | tar -x -C $(RELEASE2X_TREE) && \
	    echo $(RELEASE2X_COMMIT) > $@ && echo "release2x: extracted $(RELEASE2X_COMMIT)"; \
	fi

# Release 2.1 must end open on its two tie-cell goals alone, each with its pending row, and every other
# item passed or not applicable.
define RELEASE2X_OPEN_SCRIPT
import json, sys

try:
    with open(sys.argv[1]) as source:
        report = json.load(source)
    verdict = report["verdict"]
    failed = {}
    for check, result in report["checks"].items():
        items = [item for item in result["items"] if item["status"] not in ("pass", "n/a")]
        for item in items:
            failed[f"{check}:{item['name']}"] = item
        if result["status"] not in ("pass", "n/a") and not items:
            failed[check] = {"status": result["status"], "text": "; ".join(result["notes"])}
    not_run = report["not_run"]
except (OSError, ValueError, KeyError, TypeError) as error:
    sys.exit(f"FAIL release 2.1 report: {sys.argv[1]} unread ({error!r})")

for key, item in sorted(failed.items()):
    print(f"  {item['status']} {key}: {item.get('text', '')}" + (" [pending]" if "pending" in item else ""))
expected = {"goals:cells_added", "goals:cells_removed"}
problems = []
if verdict != "OPEN":
    problems.append(f"verdict {verdict}")
if set(failed) != expected:
    problems.append("failed items " + (", ".join(sorted(failed)) or "none"))
if any(not failed[key].get("pending", "").startswith("tool:") for key in expected & set(failed)):
    problems.append("a tie-cell goal without its pending row")
if not_run:
    problems.append("not run: " + ", ".join(not_run))
if problems:
    sys.exit("FAIL release 2.1 report: " + "; ".join(problems))
print(f"PASS release 2.1 report: verdict {verdict}, open on {', '.join(sorted(expected))} alone")
endef

# Variables given on this make's command line would override the tree's own settings, so they are
# not passed on.
release2x: MAKEOVERRIDES :=
release2x: export RELEASE2X_OPEN_SCRIPT := $(RELEASE2X_OPEN_SCRIPT)

# The tree's build, release 2.0 with the release bars, release 2.1 without them, the tree's own checks,
# the DEFs against those of run release-2.1 and the verdicts. Release 2.1 cannot take the release bars
# while sign-off counts its three moved revision ties as cells added and removed.
release2x: $(RELEASE2X_DIR)/tree.stamp
	status=0; failed=; set -o pipefail; \
	: > $(RELEASE2X_DIR)/signoff.log; : > $(RELEASE2X_DIR)/checks.log; rm -rf $(RELEASE2X_DIR)/ci; \
	rm -f $(RELEASE2X_TREE)/build/signoff/motala_iq_r2/report.json $(RELEASE2X_TREE)/build/signoff/motala_iq_eco2/report.json; \
	$(RELEASE2X_MAKE) final eco2 release1x-floorplan 2>&1 | tee $(RELEASE2X_DIR)/make.log || { status=1; failed="$$failed build"; }; \
	if [ $$status -eq 0 ]; then \
	    (cd $(RELEASE2X_TREE) && $(RELEASE2X_ENV) signoff run signoff/motala_iq_r2.toml --release -j $(RELEASE2X_CORES)) 2>&1 \
	        | tee -a $(RELEASE2X_DIR)/signoff.log; \
	    (cd $(RELEASE2X_TREE) && $(RELEASE2X_ENV) signoff run signoff/motala_iq_eco2.toml -j $(RELEASE2X_CORES)) 2>&1 \
	        | tee -a $(RELEASE2X_DIR)/signoff.log; \
	    rm -f $(addprefix $(RELEASE2X_TREE)/build/ci/,$(addsuffix .log,$(RELEASE2X_STEPS))); \
	    (cd $(RELEASE2X_TREE) && $(RELEASE2X_ENV) scripts/steps.sh $(RELEASE2X_STEPS)) 2>&1 \
	        | tee $(RELEASE2X_DIR)/checks.log || { status=1; failed="$$failed checks"; }; \
	    mkdir -p $(RELEASE2X_DIR)/ci; \
	    cp $(addprefix $(RELEASE2X_TREE)/build/ci/,$(addsuffix .log,$(RELEASE2X_STEPS))) $(RELEASE2X_DIR)/ci/ || { status=1; failed="$$failed check-logs"; }; \
	fi; \
	(cd $(RELEASE2X_TREE) && sha256sum -c $(CURDIR)/$(RELEASE2X_HASHES)) || { status=1; failed="$$failed hashes"; }; \
	verdict=$$(grep -E "^SIGNOFF [A-Z]+ motala_iq_r2[: ]" $(RELEASE2X_DIR)/signoff.log | tail -1); \
	echo "$${verdict:-no verdict of motala_iq_r2}"; \
	grep -qE "^SIGNOFF PASS motala_iq_r2[: ]" <<< "$$verdict" || { status=1; failed="$$failed motala_iq_r2"; }; \
	verdict=$$(grep -E "^SIGNOFF [A-Z]+ motala_iq_eco2[: ]" $(RELEASE2X_DIR)/signoff.log | tail -1); \
	echo "$${verdict:-no verdict of motala_iq_eco2}"; \
	grep -qE "^SIGNOFF OPEN motala_iq_eco2[: ]" <<< "$$verdict" || { status=1; failed="$$failed motala_iq_eco2"; }; \
	python3 -c "$$RELEASE2X_OPEN_SCRIPT" $(RELEASE2X_TREE)/build/signoff/motala_iq_eco2/report.json || { status=1; failed="$$failed eco2-report"; }; \
	cells=$$(grep -E "^cells (added|removed|moved|resized): " $(RELEASE2X_DIR)/ci/eco2-checks.log 2>/dev/null); \
	echo "$${cells:-no cell comparison in $(RELEASE2X_DIR)/ci/eco2-checks.log}"; \
	[ "$$(grep -cE '^cells (added|removed|moved|resized): 0$$' <<< "$$cells")" -eq 4 ] \
	    && grep -q "^PASS cells: " $(RELEASE2X_DIR)/ci/eco2-checks.log || { status=1; failed="$$failed compare-cells"; }; \
	[ $$status -eq 0 ] \
	    && echo "PASS release2x: release 2.0 signed off with the release bars, release 2.1 open on its two tie-cell goals alone, cells compared 0, DEFs equal to run release-2.1's" \
	    || echo "FAIL release2x:$$failed"; \
	exit $$status
