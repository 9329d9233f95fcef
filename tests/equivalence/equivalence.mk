EQUIVALENCE_BUILD := build/equivalence
EQUIVALENCE_DIR := tests/equivalence
EQUIVALENCE_CASES := lane_reset index_zero_idle level_held_compare

.PHONY: equivalence equivalence-selftest $(addprefix equivalence-,$(EQUIVALENCE_CASES))

# Each proof must be complete. A bounded or undecided result fails.
equivalence: $(addprefix equivalence-,$(EQUIVALENCE_CASES))

$(addprefix equivalence-,$(EQUIVALENCE_CASES)): equivalence-%:
	python3 $(EQUIVALENCE_DIR)/prove.py $(EQUIVALENCE_DIR)/$*.toml --variant mutant --work $(EQUIVALENCE_BUILD)/$*

# Each case's bad edit changes the ports, so its proof must not complete.
equivalence-selftest:
	for case in $(EQUIVALENCE_CASES); do \
	  if python3 $(EQUIVALENCE_DIR)/prove.py $(EQUIVALENCE_DIR)/$$case.toml --variant bad \
	      --work $(EQUIVALENCE_BUILD)/$$case.bad; then \
	    echo "selftest: $$case bad edit was proved equal"; exit 1; \
	  else \
	    echo "selftest: $$case bad edit not proved, as it must"; \
	  fi; \
	done
