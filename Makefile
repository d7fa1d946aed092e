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

ci-function: function mutant-proofs

ci-layout:
	$(MAKE) flow-ci
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) --out build/signoff/early -j $(SIGNOFF_JOBS)

-include scripts/netlist.mk
-include scripts/physical.mk

# Unit benches, with the acknowledgment-to-RTT latency check in tb_send_ack
.PHONY: unit-benches own-checks
unit-benches:
	$(MAKE) -C tests/units all
	sh tests/units/core_units.sh
	sh tests/units/xbar_wheel_units.sh

# Proofs of the mutant survivors that no port sequence reaches, each with a broken input that must fail
.PHONY: mutant-proofs
mutant-proofs:
	sh tests/formal/run_proofs.sh

# The project's own checks of the final layout, each with its broken-input twin
# The floorplan checks are a prerequisite too, so that make -k runs them when an earlier check fails.
own-checks: unit-benches netlist-sims check-slvt check-slvt-bad check-clock-tree check-clock-tree-bad eco-route-bad eco-rename-bad \
  check-scan-chains check-scan-chains-bad check-floorplan-final

.PHONY: check-floorplan-final
check-floorplan-final:
	$(MAKE) check-floorplan check-floorplan-bad FLOORPLAN_CHECK_ODB=$(ODB)

# Full rebuild to GDS and the hand-off views, their read-back, then sign-off and the own checks (outside CI). Every
# part runs, and the target fails if any does.
# The RTL-to-netlist check needs about 23.5 GB, and each equivalence proof of a surviving mutant about 21.5 GB. In one
# run they start side by side, and in run 08 the first was killed for memory, so the sign-off command runs three times:
# the RTL-to-netlist check alone, then the mutant check alone, then every other check, whose figures go to
# runs/signoff.csv (--record) to be committed with the run's record. The last run's line "not run:" must name only
# rtl and mutants.
SIGNOFF_REST = lock,design,bench,coverage,gatesim,size,equiv,structure,crossings,frozen,placement,macros,grid,routing,\
antenna,power,ir,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,rebuilt,levels,goals,\
faults,record

signoff: views
	@if [ -n "$(findstring n,$(firstword -$(MAKEFLAGS)))" ]; then echo "signoff: dry run, no check runs"; exit 0; fi; \
	status=0; \
	$(MAKE) views-check views-check-bad || status=1; \
	signoff run $(SIGNOFF_CONFIG) -D variant=$(FLOW_VARIANT) --only rtl --out build/signoff/rtl -j 1 || status=1; \
	signoff run $(SIGNOFF_CONFIG) -D variant=$(FLOW_VARIANT) --only lock,design,bench,mutants --out build/signoff/mutants \
	  -j $(SIGNOFF_JOBS) || status=1; \
	signoff run $(SIGNOFF_CONFIG) -D variant=$(FLOW_VARIANT) --only $(SIGNOFF_REST) --record --out build/signoff/full \
	  -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) -k own-checks ODB=$(FLOW_RESULTS)/6_final.odb || status=1; \
	exit $$status

clean:
	rm -rf build/flow build/signoff
