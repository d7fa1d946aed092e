# Pompano-RTX build

SIGNOFF_CONFIG := signoff/pompano_rtx.toml
SIGNOFF_JOBS ?= 8
PYTHON_EXE ?= python3

.PHONY: all model bench function early ci ci-function ci-flow ci-early ci-floorplan signoff clean

all: place

# Murphi models of the retransmit rules (outside CI)
model:
	bash model/run_models.sh

# RTL checks and bench through the sign-off command
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench -j $(SIGNOFF_JOBS)

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/function -j $(SIGNOFF_JOBS)

-include flow/flow.mk

# Continuous integration
ci: ci-function ci-flow ci-early ci-floorplan

ci-function: function

ci-flow: flow-ci

ci-early: flow-ci
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) --out build/signoff/early -j $(SIGNOFF_JOBS)

ci-floorplan: flow-ci
	$(MAKE) check-floorplan check-floorplan-bad

# Full rebuild and sign-off (outside CI)
signoff: gds
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS)

clean:
	rm -rf build/flow build/signoff
