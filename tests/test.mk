# Function checks, models and own tests

SIGNOFF_CONFIG = signoff/vsb.toml

.PHONY: test test-quick model unit

# Run the function checks of the sign-off command: lock, design, bench, coverage and mutants
test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/test

# Run the same without mutants, while working
test-quick:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/test-quick

# Run the protocol and pipeline models, outside CI
model:
	$(MAKE) -f model/model.mk

# Run the unit testbenches of the leaf modules
unit:
	$(MAKE) -f tests/unit/unit.mk
