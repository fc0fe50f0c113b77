# Checks of the shared Booth multiply and prefix adder
# arith-check compares them with the integer product and sum in Verilator, on every input at small
# widths and on twenty million random ones at the others; a case of count 0 runs every input, as in
# make arith-check ARITH_BOOTH=16x16:0. arith-prove proves them equal to a * b and a + b + carry in
# with the formal tools, at the widths where the proof ends within minutes.

ARITH_DIR := $(BUILD)/arith
ARITH_THREADS ?= $(or $(TB_THREADS),4)
ARITH_BOOTH ?= 3x1:0 8x5:0 12x12:0 16x8:0 16x9:0 17x8:0 16x16:20000000 18x16:20000000
ARITH_PREFIX ?= 8:0 12:0 16:20000000 35:20000000
ARITH_PROOFS := booth:b8x5 booth:b10x8 prefix:p8 prefix:p16 prefix:p24 prefix:p25 prefix:p31 prefix:p35

arith_field = $(word $(2),$(subst :, ,$(1)))
arith_a = $(word 1,$(subst x, ,$(1)))
arith_b = $(word 2,$(subst x, ,$(1)))

define arith_booth
@mkdir -p $(ARITH_DIR)/booth_$(1)
verilator --cc --exe --build -O3 -j $(ARITH_THREADS) -Wno-fatal --top-module iqc_booth_multiply \
	-GA_WIDTH=$(call arith_a,$(1)) -GB_WIDTH=$(call arith_b,$(1)) \
	-CFLAGS "-O2 -DA_WIDTH=$(call arith_a,$(1)) -DB_WIDTH=$(call arith_b,$(1))" \
	-Mdir $(ARITH_DIR)/booth_$(1) rtl/lib/iqc_config_pkg.sv rtl/lib/iqc_booth_multiply.sv tests/arith/booth_check.cpp \
	> $(ARITH_DIR)/booth_$(1).log 2>&1
$(ARITH_DIR)/booth_$(1)/Viqc_booth_multiply $(2)

endef

define arith_prefix
@mkdir -p $(ARITH_DIR)/prefix_$(1)
verilator --cc --exe --build -O3 -j $(ARITH_THREADS) -Wno-fatal --top-module iqc_prefix_add -GWIDTH=$(1) \
	-CFLAGS "-O2 -DWIDTH=$(1)" -Mdir $(ARITH_DIR)/prefix_$(1) rtl/lib/iqc_prefix_add.sv tests/arith/prefix_check.cpp \
	> $(ARITH_DIR)/prefix_$(1).log 2>&1
$(ARITH_DIR)/prefix_$(1)/Viqc_prefix_add $(2)

endef

define arith_proof
sby -f -d $(ARITH_DIR)/$(call arith_field,$(1),2) tests/arith/formal/$(call arith_field,$(1),1).sby \
	$(call arith_field,$(1),2) > $(ARITH_DIR)/$(call arith_field,$(1),2).log 2>&1 \
	|| { tail -5 $(ARITH_DIR)/$(call arith_field,$(1),2).log; exit 1; }
@grep -h "DONE" $(ARITH_DIR)/$(call arith_field,$(1),2).log

endef

.PHONY: arith-check arith-prove
arith-check:
	$(foreach case,$(ARITH_BOOTH),$(call arith_booth,$(call arith_field,$(case),1),$(call arith_field,$(case),2)))
	$(foreach case,$(ARITH_PREFIX),$(call arith_prefix,$(call arith_field,$(case),1),$(call arith_field,$(case),2)))

arith-prove:
	@mkdir -p $(ARITH_DIR)
	$(foreach proof,$(ARITH_PROOFS),$(call arith_proof,$(proof)))
