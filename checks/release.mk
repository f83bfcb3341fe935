# ----------------------------------------------------------------------------
# release.mk
# Released layouts' fingerprints and their check
# ----------------------------------------------------------------------------

# The metal-only revision must start from exactly the base layers that were
# released, so a rebuild's routed and final DEFs are compared with the
# SHA-256 recorded at release 1.2 before the revision is applied.
RELEASE_DEFS    = $(ROUTED_DEF) $(FINAL_DEF)
RELEASE_RECORD ?= runs/release_1_2.sha256
RELEASE_DIR     = $(CHECK_DIR)/release

.PHONY: record-release-defs check-release-defs check-release-defs-fault

# Writes the record from the DEFs of this build. Run once, on the release
# run's clean build, and commit the result.
record-release-defs: $(RELEASE_DEFS)
	@{ echo "# SHA-256 of release 1.2's routed and final DEFs, written by make record-release-defs"; \
	  cd $(PNR_DIR) && sha256sum $(notdir $(RELEASE_DEFS)); } > $(RELEASE_RECORD)
	@cat $(RELEASE_RECORD)

check-release-defs: $(RELEASE_DEFS)
	@test -s $(RELEASE_RECORD) || { echo "no record in $(RELEASE_RECORD)"; exit 1; }
	@test "$$(grep -vc '^#' $(RELEASE_RECORD))" -eq 2 || { echo "$(RELEASE_RECORD) must hold two DEFs"; exit 1; }
	@grep -v '^#' $(RELEASE_RECORD) | (cd $(PNR_DIR) && sha256sum --check --strict -) \
	  || { echo "the rebuilt layout differs from the one recorded in $(RELEASE_RECORD)"; exit 1; }
	@echo "rebuilt routed and final DEFs equal the record in $(RELEASE_RECORD)"

# The same check against a record with one digit of the final DEF's hash
# changed must fail.
check-release-defs-fault: $(RELEASE_DEFS)
	@mkdir -p $(RELEASE_DIR)
	@awk '$$NF == "$(notdir $(FINAL_DEF))" { $$0 = (substr($$0, 1, 1) == "0" ? "1" : "0") substr($$0, 2) } { print }' \
	  $(RELEASE_RECORD) > $(RELEASE_DIR)/damaged.sha256
	@! cmp -s $(RELEASE_RECORD) $(RELEASE_DIR)/damaged.sha256 || { echo "the damaged record equals the record"; exit 1; }
	@$(MAKE) --no-print-directory check-release-defs RELEASE_RECORD=$(RELEASE_DIR)/damaged.sha256 \
	  > $(RELEASE_DIR)/fault.log 2>&1; status=$$?; grep -E "FAILED|differs" $(RELEASE_DIR)/fault.log; \
	  test $$status -ne 0 && grep -q "$(notdir $(FINAL_DEF)): FAILED" $(RELEASE_DIR)/fault.log \
	  && ! grep -q "$(notdir $(ROUTED_DEF)): FAILED" $(RELEASE_DIR)/fault.log \
	  || { echo "DEF check did not catch the changed record"; exit 1; }
	@echo "DEF check caught the changed record"
