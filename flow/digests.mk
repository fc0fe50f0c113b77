# Release 3.1's partition and base top stand in every later release that keeps their layout, byte
# for byte. The digests were written from release 3.1's build by
#   sha256sum FILES > flow/release_3_1.sha256
# run in the build folder, with the comment line added by hand.

BASE_DIGESTS := flow/release_3_1.sha256

.PHONY: check-base-digests check-base-digests-bad

check-base-digests: route-top views
	grep -v '^#' $(BASE_DIGESTS) | (cd $(BUILD) && sha256sum --check --strict)

# The comparison must refuse a base top whose routed DEF differs by one byte.
check-base-digests-bad: route-top
	rm -rf $(BUILD)/tests/digests_bad
	mkdir -p $(BUILD)/tests/digests_bad/mwanza_iqc
	cp $(TOP)/final.def $(BUILD)/tests/digests_bad/mwanza_iqc/final.def
	printf ' ' >> $(BUILD)/tests/digests_bad/mwanza_iqc/final.def
	! grep ' mwanza_iqc/final.def$$' $(BASE_DIGESTS) | (cd $(BUILD)/tests/digests_bad && sha256sum --check --strict) \
		> $(BUILD)/tests/digests_bad.log 2>&1
	grep -q "mwanza_iqc/final.def: FAILED" $(BUILD)/tests/digests_bad.log
	@echo "check-base-digests-bad: refused as it must be"
