# Pompano-RTX build

SIGNOFF_CONFIG := signoff/pompano_rtx.toml
SIGNOFF_JOBS ?= 8
PLACED_ODB = build/flow/results/asap7/pompano_rtx/base/3_3_place_gp.odb
PYTHON_EXE ?= python3

.PHONY: all model bench function ci ci-function ci-layout signoff clean

all: place

# Murphi models of the retransmit rules (outside CI)
model:
	bash model/run_models.sh

# RTL checks and bench through the sign-off command
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench -j $(SIGNOFF_JOBS)

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(SIGNOFF_JOBS)

-include flow/flow.mk

# Continuous integration: the function checks and the layout checks run side by side
ci: ci-function ci-layout

ci-function: function

ci-layout:
	$(MAKE) flow-ci
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) --out build/signoff/early -j $(SIGNOFF_JOBS)

# Full rebuild and sign-off (outside CI)
signoff: gds
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS)

clean:
	rm -rf build/flow build/signoff
