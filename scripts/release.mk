# digests of the earlier releases
RELEASE_BUILD ?= build
RELEASE_RUN ?= the build of the release run of commit 4575627 (make signoff THREADS=8)
RELEASE_DIGESTS := runs/release_digests.sha256
BAD_DIGESTS := tests/cases/digests
BAD_DIGESTS_DIR := $(CHECKS_DIR)/digests

.PHONY: release-digests release-digests-add check-release-digests check-release-digests-bad

# the list's header names RELEASE_RUN as its source, which must be given when writing from any other build
release-digests:
	python3 scripts/release_digests.py write $(RELEASE_BUILD) $(RELEASE_DIGESTS) --source "$(RELEASE_RUN)"

# a later release's digests, from the build of its own release run, which RELEASE_RUN must name
release-digests-add:
	@[ -n "$(RELEASE)" ] || { echo "release-digests-add: give RELEASE"; exit 1; }
	python3 scripts/release_digests.py add $(RELEASE_BUILD) $(RELEASE_DIGESTS) --release $(RELEASE) --source "$(RELEASE_RUN)"

check-release-digests:
	@python3 scripts/release_digests.py check $(RELEASE_BUILD) $(RELEASE_DIGESTS)

# a copy of the list with the digest of release 1.0's routed DEF changed must fail on that file
check-release-digests-bad:
	@mkdir -p $(BAD_DIGESTS_DIR)
	sed -f $(BAD_DIGESTS)/changed_digest.sed $(RELEASE_DIGESTS) > $(BAD_DIGESTS_DIR)/changed_digest.sha256
	@! cmp -s $(RELEASE_DIGESTS) $(BAD_DIGESTS_DIR)/changed_digest.sha256 || { echo "$@: the list was not changed"; exit 1; }
	@if python3 scripts/release_digests.py check $(RELEASE_BUILD) $(BAD_DIGESTS_DIR)/changed_digest.sha256 \
	    > $(BAD_DIGESTS_DIR)/changed_digest.log 2>&1; then \
	  echo "$@: the check passed a changed digest"; exit 1; fi
	@while read -r line; do \
	  grep -qxF "$$line" $(BAD_DIGESTS_DIR)/changed_digest.log || { echo "$@: missing: $$line"; exit 1; }; \
	done < $(BAD_DIGESTS)/expected.txt
	@echo "$@: failed as expected"

# peak disk use during make signoff
# sampled every 30 s until the make's shell ends, for the build folder and for the file system that holds it.
# The second figure takes in the copies of the project and its build that the sign-off command makes for the
# faults outside the build folder, and whatever else runs on the machine.
DISK_PEAK := build/signoff/disk_peak.txt

define start_disk_sampler
mkdir -p $(dir $(DISK_PEAK)); \
( build_peak=0; disk_peak=0; \
  while kill -0 $$$$ 2>/dev/null; do \
    now=$$(date '+%F %T'); \
    build_mb=$$(du -s -D --block-size=1MB build 2>/dev/null | cut -f1); \
    disk_mb=$$(df -P --block-size=1MB build/ | awk 'NR == 2 {print $$3}'); \
    if [ "$${build_mb:-0}" -gt "$$build_peak" ]; then build_peak=$$build_mb; build_at=$$now; fi; \
    if [ "$${disk_mb:-0}" -gt "$$disk_peak" ]; then disk_peak=$$disk_mb; disk_at=$$now; fi; \
    printf 'build folder: %s MB at %s\nits file system: %s MB in use at %s\n' \
      "$$build_peak" "$$build_at" "$$disk_peak" "$$disk_at" > $(DISK_PEAK).new && mv $(DISK_PEAK).new $(DISK_PEAK); \
    sleep 30; \
  done ) > /dev/null 2>&1 & \
trap "kill $$! 2>/dev/null" EXIT
endef
