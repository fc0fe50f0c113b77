# Proofs that the mutant check's survivors cannot show at the partition's ports
# mutant-proofs runs each proof and fails unless every one passes. mutant-proofs-bad runs the buffer
# miter on a write buffer whose word 1 slot takes every write, which a commit reads, and exits 0 only
# when that proof fails. Each proof gives up after ten minutes, and an error or a time-out is not a
# pass in either target. partition95 does not close (tests/proofs/README.rst), and
# make mutant-proofs PROOF_NAMES=partition95 shows its counterexample.

PROOF_DIR := $(BUILD)/proofs
PROOF_NAMES ?= top95 top103 top107 partition12

# the miter of each proof, and the file its mutant is made from
PROOF_UNIT_top95 := sets
PROOF_UNIT_top103 := buffer
PROOF_UNIT_top107 := buffer
PROOF_UNIT_partition95 := sets
PROOF_UNIT_partition12 := reset
PROOF_UNIT_slot1 := buffer
PROOF_FILE_top95 := rtl/channel/iqc_coef_sets.sv
PROOF_FILE_top103 := rtl/channel/iqc_write_buffer.sv
PROOF_FILE_top107 := rtl/channel/iqc_write_buffer.sv
PROOF_FILE_partition95 := rtl/channel/iqc_coef_sets.sv
PROOF_FILE_partition12 := rtl/lib/iqc_reset_sync.sv
PROOF_FILE_slot1 := rtl/channel/iqc_write_buffer.sv

# the script of each miter
PROOF_SCRIPT_sets := channel
PROOF_SCRIPT_buffer := channel
PROOF_SCRIPT_reset := reset

# The mutated module is renamed with the suffix _mutant, so that the miter holds both. The sed script
# must change exactly one line, or the RTL has moved under it.
$(PROOF_DIR)/mutants/%.sv: tests/proofs/mutants/%.sed $(wildcard rtl/lib/*.sv rtl/channel/*.sv)
	@mkdir -p $(@D)
	@test "$$(sed -f $< $(PROOF_FILE_$*) | diff $(PROOF_FILE_$*) - | grep -c '^>')" = 1 \
		|| { echo "mutant-proofs: $< no longer changes exactly one line of $(PROOF_FILE_$*)"; exit 2; }
	@sed -f $< $(PROOF_FILE_$*) | sed 's/\<$(basename $(notdir $(PROOF_FILE_$*)))\>/&_mutant/g' > $@

# Runs one proof and prints its name, result and wall time, and the result alone to name.result.
define proof_run
start=$$(date +%s); \
timeout 600 sby -f -d $(PROOF_DIR)/$(1) tests/proofs/$(PROOF_SCRIPT_$(PROOF_UNIT_$(1))).sby $(1) > $(PROOF_DIR)/$(1).log 2>&1; \
result=$$(sed -n 's/.*DONE (\([A-Z]*\)[,)].*/\1/p' $(PROOF_DIR)/$(1).log | tail -1); \
result=$${result:-ERROR}; \
echo $$result > $(PROOF_DIR)/$(1).result; \
printf "%-12s %-8s %4d s  %s\n" $(1) $$result $$(( $$(date +%s) - start )) \
	"$$(sed -n 's/.*summary: engine_0 (\(.*\)) returned.*/\1/p' $(PROOF_DIR)/$(1).log | tail -1)";
endef

.PHONY: mutant-proofs mutant-proofs-bad

mutant-proofs: $(foreach name,$(PROOF_NAMES),$(PROOF_DIR)/mutants/$(name).sv)
	@$(foreach name,$(PROOF_NAMES),$(call proof_run,$(name)))
	@failed=""; \
	for name in $(PROOF_NAMES); do \
		[ "$$(cat $(PROOF_DIR)/$$name.result)" = PASS ] || failed="$$failed $$name"; \
	done; \
	test -z "$$failed" || { echo "mutant-proofs: not proved:$$failed (logs in $(PROOF_DIR))"; exit 1; }

mutant-proofs-bad: $(PROOF_DIR)/mutants/slot1.sv
	@$(call proof_run,slot1)
	@case "$$(cat $(PROOF_DIR)/slot1.result)" in \
		FAIL) echo "mutant-proofs-bad: caught, $$(grep -m1 'failed assertion' $(PROOF_DIR)/slot1.log | sed 's/.* at //')";; \
		PASS) echo "mutant-proofs-bad: the miter passed a write buffer that the commit reads wrongly"; exit 1;; \
		*) echo "mutant-proofs-bad: the proof did not run to a result (see $(PROOF_DIR)/slot1.log)"; exit 2;; \
	esac
