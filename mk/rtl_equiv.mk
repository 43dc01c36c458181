# Formal check of changed RTL modules against main's head before release 1.4

RTL_EQUIV_REFERENCE := 0a0f851
RTL_EQUIV_MODULES   := ftm_record_update ftm_bucket_update ftm_seq_update
RTL_EQUIV_DIR       := $(BUILD)/rtl_equiv
RTL_EQUIV           := python3 scripts/rtl_equiv.py --reference $(RTL_EQUIV_REFERENCE)

.PHONY: rtl-equiv rtl-equiv-selftest

rtl-equiv:
	$(RTL_EQUIV) --out $(RTL_EQUIV_DIR)/check $(RTL_EQUIV_MODULES)

# Each mutant changes one select of one copy, so the check must fail on it
rtl-equiv-selftest:
	$(RTL_EQUIV) --out $(RTL_EQUIV_DIR)/selftest --selftest tests/cases/rtl_equiv/mutants.json
