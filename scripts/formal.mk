# Mutant equivalence proofs

# Each proof compares a renamed copy of the module with a mutated copy, both written into build/formal/rtl

FORMAL_DIR     := build/formal
FORMAL_MUTANTS := 94 97 19
# The miters for release 1.1's ports; formal/ring holds those for the patched RTL of the configurations that ship
FORMAL_SBY_DIR ?= formal

.PHONY: formal-mutants $(addprefix formal-m,$(FORMAL_MUTANTS))

define formal_run
	@mkdir -p $(FORMAL_DIR)
	@$(PYTHON) formal/mutate.py $(1) $(FORMAL_DIR)/rtl
	@echo "formal: mutant $(1)"
	@cd $(FORMAL_SBY_DIR) && sby -f -d $(abspath $(FORMAL_DIR))/m$(1) m$(1).sby > $(abspath $(FORMAL_DIR))/m$(1).log 2>&1; \
	  status=$$?; tail -n 1 $(abspath $(FORMAL_DIR))/m$(1).log; \
	  grep -q "DONE (PASS" $(abspath $(FORMAL_DIR))/m$(1).log || { echo "formal: mutant $(1) not proved"; exit 1; }
endef

$(foreach m,$(FORMAL_MUTANTS),$(eval formal-m$(m): ; $$(call formal_run,$(m))))

formal-mutants: $(addprefix formal-m,$(FORMAL_MUTANTS))
