PROOF_DIR ?= build/proof_dev
PROOF_RTL ?= rtl
PROOF_TIME_LIMIT ?= 1200

.PHONY: proof-access-lane proof-access-lane-no-rule proof-access-lane-any-start

# patch refuses to write through the build link, so the work folder is used by its real path.
# A mutant patch that no longer applies stops the run.
# $(call proof_setup,FOLDER)
define proof_setup
	rm -rf $(PROOF_DIR)/$(1)
	mkdir -p $(PROOF_DIR)/$(1)
	work=$$(realpath $(PROOF_DIR)/$(1)) && \
	patch -s -F0 --no-backup-if-mismatch -o $$work/histogram_mutant.sv $(PROOF_RTL)/histogram.sv \
		tests/proofs/access_lane_mutant.patch && \
	grep -q '^module histogram_mutant ' $$work/histogram_mutant.sv && \
	grep -q 'if (~acc_req) begin' $$work/histogram_mutant.sv && \
	sed -e 's|@PROOFS@|$(CURDIR)/tests/proofs|' -e "s|@RTL@|$$(realpath $(PROOF_RTL))|" \
		-e "s|@MUTANT@|$$work/histogram_mutant.sv|" tests/proofs/access_lane.sby > $$work/access_lane.sby
endef

# $(call proof_run,FOLDER,TASK)
proof_run = (cd $$(realpath $(PROOF_DIR)/$(1)) && timeout $(PROOF_TIME_LIMIT) sby -f access_lane.sby $(2) > $(2).log 2>&1)

# the proof must end PASS, and the witness under the same rule must be reached
proof-access-lane:
	$(call proof_setup,access_lane)
	$(call proof_run,access_lane,bus_rule); status=$$?; \
		grep -h 'summary:\|DONE' $(PROOF_DIR)/access_lane/bus_rule.log; \
		test $$status -eq 0 && grep -q 'DONE (PASS, rc=0)' $(PROOF_DIR)/access_lane/bus_rule.log \
		|| { echo "proof-access-lane: not proved"; exit 1; }
	$(call proof_run,access_lane,bus_rule_reach); \
		grep -h 'summary:\|DONE' $(PROOF_DIR)/access_lane/bus_rule_reach.log; \
		grep -q 'DONE (FAIL, rc=2)' $(PROOF_DIR)/access_lane/bus_rule_reach.log && \
		grep -q 'failed assertion' $(PROOF_DIR)/access_lane/bus_rule_reach.log \
		|| { echo "proof-access-lane: the witness under the bus rule was not reached"; exit 1; }
	echo "proof-access-lane: PROVEN"

# Expected to fail. Without the rule the miter must show a counterexample. A run that proves
# the miter, or that ends without an answer, is reported as such.
proof-access-lane-no-rule:
	$(call proof_setup,access_lane_no_rule)
	$(call proof_run,access_lane_no_rule,no_bus_rule); status=$$?; \
		grep -h 'summary:\|DONE' $(PROOF_DIR)/access_lane_no_rule/no_bus_rule.log; \
		if grep -q 'DONE (FAIL, rc=2)' $(PROOF_DIR)/access_lane_no_rule/no_bus_rule.log && \
			grep -q 'failed assertion' $(PROOF_DIR)/access_lane_no_rule/no_bus_rule.log; then \
			echo "proof-access-lane-no-rule: COUNTEREXAMPLE, as expected without the bus rule"; exit 1; \
		elif test $$status -eq 0; then \
			echo "proof-access-lane-no-rule: PROVEN without the bus rule, so the miter no longer sees the mutant"; \
		else \
			echo "proof-access-lane-no-rule: no answer (exit $$status)"; exit 2; \
		fi

# the same proof with every register of each copy at its own power-up value; it has not
# finished within the 20-minute limit (record m3)
proof-access-lane-any-start:
	$(call proof_setup,access_lane_any_start)
	$(call proof_run,access_lane_any_start,bus_rule_any_start); status=$$?; \
		grep -h 'summary:\|DONE' $(PROOF_DIR)/access_lane_any_start/bus_rule_any_start.log; \
		test $$status -eq 0 && grep -q 'DONE (PASS, rc=0)' $(PROOF_DIR)/access_lane_any_start/bus_rule_any_start.log \
		|| { echo "proof-access-lane-any-start: not proved"; exit 1; }
	echo "proof-access-lane-any-start: PROVEN"
