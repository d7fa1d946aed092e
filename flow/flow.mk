# Physical flow targets

FLOW_WORK_HOME = build/flow
FLOW_VARIANT ?= base
NUM_CORES ?= 8
FLOW_PYTHON ?= $(or $(PYTHON_EXE),python3)

FLOW_RESULTS = $(FLOW_WORK_HOME)/results/asap7/pompano_rtx/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK_HOME)/reports/asap7/pompano_rtx/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK_HOME)/logs/asap7/pompano_rtx/$(FLOW_VARIANT)

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line.
# DFFHQx4 has no scan twin, and the RVT cells are loaded only for the ports' driving cell.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R

# ORFS runs serially: its stages write several results each, and a parallel make races on them
# (seen as "No rule to make target 2_1_floorplan.sdc" under make -j 2).
ORFS = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'

# Run an openroad script in the flow's environment; it passes by writing PASS as the last line of its report.
define flow_check
	@rm -f $(FLOW_REPORTS)/$(1).txt
	-@$(ORFS) run RUN_SCRIPT=$(2) RUN_LOG_NAME_STEM=$(1) > /dev/null
	@test -f $(FLOW_REPORTS)/$(1).txt || { echo "$(1): no report, see $(FLOW_LOGS)/$(1).log"; exit 1; }
	@cat $(FLOW_REPORTS)/$(1).txt
	@test "$$(tail -n 1 $(FLOW_REPORTS)/$(1).txt)" = PASS || { echo "$(1): FAILED"; exit 1; }
endef

.PHONY: synth floorplan place cts route eco eco-repair eco-route gds views flow-ci flow-checks ci-constraints ci-macros ci-supply
.PHONY: check-floorplan check-floorplan-bad clean-flow

synth:
	$(ORFS) synth
	$(FLOW_PYTHON) flow/scripts/synth_report.py $(FLOW_REPORTS)/synth_stat.txt

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

cts:
	$(ORFS) cts

# Stage keys
# Each stage from routing on records the content key of its inputs (scripts/stage_key.py) with its results, and runs
# only when that key has changed, so that a clean checkout whose build folder holds an earlier run's results takes
# them, and a change of an input's content, not of its date, runs the stage again. A stage's key includes the key
# of the stage before it. The route key covers synthesis to detailed routing: the RTL, the design file, the flow
# configuration, constraints and stage scripts, the settings passed on make's command line and the tools' versions.
KEYS_DIR = $(FLOW_RESULTS)/keys
STAGE_KEY = $(FLOW_PYTHON) scripts/stage_key.py
FLOW_CHECK_SCRIPTS = $(wildcard flow/scripts/check_*.tcl) flow/scripts/sdc_session.tcl flow/scripts/synth_report.py
ECO_SCRIPTS = flow/scripts/eco.tcl flow/scripts/eco_rename.tcl flow/scripts/eco_route.tcl
VIEWS_SCRIPTS = $(wildcard flow/scripts/views_*.tcl)
ROUTE_KEY_INPUTS = design.json rtl flow/config.mk flow/constraints \
  $(filter-out $(FLOW_CHECK_SCRIPTS) $(ECO_SCRIPTS) $(VIEWS_SCRIPTS),$(wildcard flow/scripts/*))
ROUTE_KEY = $(STAGE_KEY) --manifest $(KEYS_DIR)/route.inputs --var "DONT_USE=$(FLOW_DONT_USE)" \
  --var NUM_CORES=$(NUM_CORES) --var ROUTE_CORES=$(ROUTE_CORES) --var "CORE_SIZE_UM=$(CORE_SIZE_UM)" \
  --var "openroad=$$(openroad -version 2>&1 | head -n 1)" --var "yosys=$$(yosys -V 2>&1 | head -n 1)" \
  --var FLOW_HOME=$(FLOW_HOME) $(ROUTE_KEY_INPUTS)
ECO_KEY = $(STAGE_KEY) --previous $(KEYS_DIR)/route.key --manifest $(KEYS_DIR)/eco.inputs \
  --var ROUTE_CORES=$(ROUTE_CORES) --var ECO_ROUTE_CORES=$(ECO_ROUTE_CORES) $(ECO_SCRIPTS)
GDS_KEY = $(STAGE_KEY) --previous $(KEYS_DIR)/eco.key --manifest $(KEYS_DIR)/gds.inputs flow/config.mk
VIEWS_KEY = $(STAGE_KEY) --previous $(KEYS_DIR)/gds.key --manifest $(KEYS_DIR)/views.inputs \
  --var VIEWS_CORES=$(VIEWS_CORES) --var "VIEWS_MODELS=$(VIEWS_MODELS)" --var "VIEWS_MODES=$(VIEWS_MODES)" \
  $(VIEWS_SCRIPTS) flow/constraints
LATER_route = eco gds views
LATER_eco = gds views
LATER_gds = views

# Run a stage unless its results and its recorded key are there: $(1) stage, $(2) key command, $(3) result files,
# $(4) the stage's commands. Running it removes its key and the later stages' keys first, and records its key only
# when the commands pass.
# A recipe line that holds $(MAKE) runs under make -n too, so a dry run stops here before it writes a key.
define keyed_stage
	@mkdir -p $(KEYS_DIR)
	@if [ -n "$(findstring n,$(firstword -$(MAKEFLAGS)))" ]; then echo "$(1): dry run, no stage runs"; exit 0; fi; \
	key=$$($(2)) || { echo "$(1): no stage key"; exit 1; }; \
	if [ -f $(KEYS_DIR)/$(1).key ] && [ "$$(cat $(KEYS_DIR)/$(1).key)" = "$$key" ] && \
	    ( for file in $(3); do test -s $$file || exit 1; done ); then \
	  echo "$(1): results of stage key $$key are in $(FLOW_RESULTS); the stage does not run"; \
	else \
	  echo "$(1): stage key $$key, running the stage"; \
	  rm -f $(addprefix $(KEYS_DIR)/,$(addsuffix .key,$(1) $(LATER_$(1)))); \
	  $(4) && echo $$key > $(KEYS_DIR)/$(1).key; \
	fi
endef

# Global routing runs the project's stage (flow/scripts/global_route_stage.tcl), which lets detailed routing take
# the overflow that is left; the stock stage stops on it after power recovery. Synthesis to the tree keep the
# stock flow's date checks when the route key has changed.
# The router's memory grows with its threads: run 08's first round peaked at 40.5 GB with 14 threads, and run 10's
# was killed for memory at 28.9 GB with 10 threads beside other jobs. Its thread count is pinned, so that its peak
# leaves room on a 48 GB machine and the runs repeat exactly.
ROUTE_CORES ?= 8
ROUTE_RESULTS = $(addprefix $(FLOW_RESULTS)/,5_3_fillcell.odb 5_route.sdc)

route:
	$(call keyed_stage,route,$(ROUTE_KEY),$(ROUTE_RESULTS),$(MAKE) --no-print-directory cts && \
	  $(ORFS) run RUN_SCRIPT=flow/scripts/global_route_stage.tcl RUN_LOG_NAME_STEM=5_1_grt && \
	  $(ORFS) do-5_2_route NUM_CORES=$(ROUTE_CORES) && $(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc)

# The ECO stage on the routed database: repairs on the extracted wires and global routing of the changed nets
# (flow/scripts/eco.tcl), then detailed routing of every signal net from the kept guides in a session of its own
# (flow/scripts/eco_route.tcl), which writes 5_route.odb. Both read only what route wrote, so they can run again.
# The ECO's router is pinned at 12 threads: it runs alone inside make gds, and its memory grew little with threads
# (run 14e's ECO route peaked at 22.1 GB with 6, run 14's stage route at 22.3 GB with 8; run 08's first round, with
# 61,108 violations, at 40.5 GB with 14). make signoff runs the RTL-to-netlist check after the views, alone.
ECO_ROUTE_CORES ?= 12

eco: route
	$(call keyed_stage,eco,$(ECO_KEY),$(FLOW_RESULTS)/5_route.odb,$(MAKE) --no-print-directory eco-repair && \
	  $(MAKE) --no-print-directory eco-route)

eco-repair:
	$(ORFS) run RUN_SCRIPT=flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco NUM_CORES=$(ROUTE_CORES)

eco-route:
	$(ORFS) run RUN_SCRIPT=flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route NUM_CORES=$(ECO_ROUTE_CORES)

# The ECO route must refuse a database that still has signal wires (FLW-0399), since track assignment over existing
# wires broke run 14's incremental route: it is given the routed database itself in a scratch variant, and must
# stop with that message. Its other guard, FLW-0400 (unrouted nets after the route), has no broken input here.
ECO_BAD_VARIANT = $(FLOW_VARIANT)_eco_bad
ECO_BAD_RESULTS = $(FLOW_WORK_HOME)/results/asap7/pompano_rtx/$(ECO_BAD_VARIANT)
ECO_BAD_LOG = $(FLOW_WORK_HOME)/logs/asap7/pompano_rtx/$(ECO_BAD_VARIANT)/5_5_eco_route.log

.PHONY: eco-route-bad
eco-route-bad:
	@test -s $(FLOW_RESULTS)/5_3_fillcell.odb || { echo "eco-route-bad: no routed database $(FLOW_RESULTS)/5_3_fillcell.odb"; exit 1; }
	rm -rf $(ECO_BAD_RESULTS) $(dir $(ECO_BAD_LOG))
	mkdir -p $(ECO_BAD_RESULTS)
	ln -s $(abspath $(FLOW_RESULTS)/5_3_fillcell.odb) $(ECO_BAD_RESULTS)/5_4_eco_grt.odb
	cp $(FLOW_RESULTS)/5_route.sdc $(ECO_BAD_RESULTS)/5_4_eco_grt.sdc
	@status=0; $(ORFS) FLOW_VARIANT=$(ECO_BAD_VARIANT) run RUN_SCRIPT=flow/scripts/eco_route.tcl \
	  RUN_LOG_NAME_STEM=5_5_eco_route NUM_CORES=4 > /dev/null 2>&1 || status=$$?; \
	  test $$status -ne 0 || { echo "eco-route-bad: the ECO route took a database with wires"; exit 1; }; \
	  grep -q 'FLW-0399.*signal nets still have wires' $(ECO_BAD_LOG) || \
	    { echo "eco-route-bad: no FLW-0399 in $(ECO_BAD_LOG)"; exit 1; }; \
	  test ! -e $(ECO_BAD_RESULTS)/5_route.odb || { echo "eco-route-bad: a database was written"; exit 1; }
	@grep -o 'FLW-0399.*' $(ECO_BAD_LOG)
	@echo "eco-route-bad: the ECO route refused the routed database as expected"
	rm -rf $(ECO_BAD_RESULTS)

# The ECO's rename of the loss FIFO's storage flops must refuse a database in which one flop of a bit takes another
# write data bit (FLW-0388). $(ODB) is any database of the flow from the tree on.
.PHONY: eco-rename-bad
eco-rename-bad:
	@test -s "$(ODB)" || { echo "eco-rename-bad: no database ODB=$(ODB)"; exit 1; }
	@out=$$(ODB=$(abspath $(ODB)) POMPANO_FLOW_DIR=$(abspath flow) timeout 600 openroad -no_init -no_splash -exit \
	    tests/cases/eco_rename/broken_data_bit.tcl 2>&1); status=$$?; echo "$$out" | grep 'eco-rename-bad\|FLW-038'; \
	  test $$status -eq 0 || { echo "eco-rename-bad: exit status $$status"; exit 1; }; \
	  echo "$$out" | grep -q 'ERROR FLW-0388' || { echo "eco-rename-bad: no FLW-0388"; exit 1; }
	@echo "eco-rename-bad: the rename refused the broken database as expected"

GDS_RESULTS = $(addprefix $(FLOW_RESULTS)/,6_final.odb 6_final.gds 6_final.sdc 6_final.v)

gds: eco
	$(call keyed_stage,gds,$(GDS_KEY),$(GDS_RESULTS),$(ORFS) do-finish do-gds)

# Record the keys of stages that ran before their keys were recorded, from the inputs as they stand: only for
# results made from exactly the committed inputs, named in the run's record.
.PHONY: record-stage-key
record-stage-key:
	@case "$(STAGE)" in route|eco|gds) ;; *) echo "record-stage-key: STAGE=route, eco or gds"; exit 1;; esac
	@mkdir -p $(KEYS_DIR)
	key=$$($(if $(filter route,$(STAGE)),$(ROUTE_KEY),$(if $(filter eco,$(STAGE)),$(ECO_KEY),$(GDS_KEY)))) && \
	  echo $$key > $(KEYS_DIR)/$(STAGE).key && echo "$(STAGE): key $$key recorded"

# Hand-off views
# Every view is written afresh from the final database. Each openroad session holds the routed block, so they run
# one at a time, and each timing model gets a session of its own so that no corner's delays mix.
VIEWS_DIR = build/views
VIEWS_BAD_DIR = build/views_bad
VIEWS_CORES ?= 4
VIEWS_ODB = $(FLOW_RESULTS)/6_final.odb
VIEWS_SUBDIRS = db def gds lef lib logs sdc spef verilog
VIEWS_MODES = func shift capture

# func is modelled at every corner, and the test modes at the sign-off corners only
VIEWS_MODELS = func_ss func_tt func_ff shift_ss shift_ff capture_ss capture_ff

# The typical corner takes the same Vt flavours as SLOW_LIB_FILES and FAST_LIB_FILES, and the same SRAM views
VIEWS_TYPICAL_LIBS = $$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS) \
  $$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz

VIEWS_RUN = $(ORFS) NUM_CORES=$(VIEWS_CORES) LOG_DIR=$(abspath $(VIEWS_DIR))/logs VIEWS_DIR=$(VIEWS_DIR) \
  VIEWS_ODB=$(VIEWS_ODB) VIEWS_TYPICAL_LIBS='$(VIEWS_TYPICAL_LIBS)' run

# Run one view session with its log in logs/, and report its time
define views_session
echo "views: $(2)"; start=$$(date +%s); \
$(VIEWS_RUN) RUN_SCRIPT=flow/scripts/$(1) RUN_LOG_NAME_STEM=$(2) $(3) > /dev/null || \
  { tail -n 5 $(VIEWS_DIR)/logs/$(2).log; echo "views: $(2) failed, see $(VIEWS_DIR)/logs/$(2).log"; exit 1; }; \
echo "views: $(2) took $$(( $$(date +%s) - start )) s"
endef

.PHONY: views views-final views-check views-check-bad

VIEWS_RESULTS = $(VIEWS_DIR)/db/pompano_rtx.odb $(VIEWS_DIR)/lef/pompano_rtx.lef $(VIEWS_DIR)/gds/pompano_rtx.gds

views: gds
	$(call keyed_stage,views,$(VIEWS_KEY),$(VIEWS_RESULTS),$(MAKE) --no-print-directory views-final)

# Views of the final database as it stands, without rebuilding it
# The views folder is shared by the variants, so writing it removes every variant's views key.
views-final:
	@test -f $(VIEWS_ODB) || { echo "views: no final database $(VIEWS_ODB)"; exit 1; }
	rm -f $(wildcard $(FLOW_WORK_HOME)/results/asap7/pompano_rtx/*/keys/views.key)
	rm -rf $(addprefix $(VIEWS_DIR)/,$(VIEWS_SUBDIRS) views_check.txt)
	mkdir -p $(addprefix $(VIEWS_DIR)/,$(VIEWS_SUBDIRS) sdc/source)
	cp $(VIEWS_ODB) $(VIEWS_DIR)/db/pompano_rtx.odb
	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS_DIR)/gds/pompano_rtx.gds
	cp flow/constraints/*.sdc $(VIEWS_DIR)/sdc/source/
	@$(call views_session,views_physical.tcl,physical)
	@for mode in $(VIEWS_MODES); do \
	  $(call views_session,views_sdc.tcl,sdc_$$mode,VIEWS_MODE=$$mode); \
	done
	@for model in $(VIEWS_MODELS); do \
	  $(call views_session,views_timing.tcl,timing_$$model,VIEWS_MODE=$${model%_*} VIEWS_CORNER=$${model#*_}); \
	done
	@find $(VIEWS_DIR) -type f ! -path '*/logs/*' | sort | xargs ls -l

# Read every view back as chip integration will, with the kit's files as the flow names them
VIEWS_KIT = $(ORFS) VIEWS_TYPICAL_LIBS='$(VIEWS_TYPICAL_LIBS)' print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS \
  print-SLOW_LIB_FILES print-FAST_LIB_FILES print-VIEWS_TYPICAL_LIBS
VIEWS_CHECK = $(FLOW_PYTHON) scripts/views_check.py --kit $(1)/logs/kit.txt --modes $(VIEWS_MODES) \
  --models $(VIEWS_MODELS) --threads $(VIEWS_CORES) --views $(1) --report $(1)/views_check.txt

views-check:
	@mkdir -p $(VIEWS_DIR)/logs
	@$(VIEWS_KIT) > $(VIEWS_DIR)/logs/kit.txt
	$(call VIEWS_CHECK,$(VIEWS_DIR))

# The read-back must reject views with a pin left out of the LEF and a truncated SPEF, by exit status 1 and a
# failure line naming each fault
views-check-bad:
	$(FLOW_PYTHON) tests/cases/views/break_views.py $(VIEWS_DIR) $(VIEWS_BAD_DIR)
	@$(VIEWS_KIT) > $(VIEWS_BAD_DIR)/logs/kit.txt
	@status=0; $(call VIEWS_CHECK,$(VIEWS_BAD_DIR)) || status=$$?; \
	  test $$status -eq 1 || { echo "views-check-bad: exit status $$status, expected 1"; exit 1; }
	@grep -q '^failure: .*tx_loss_valid.*not in the LEF' $(VIEWS_BAD_DIR)/views_check.txt || \
	  { echo "views-check-bad: no failure naming the missing LEF pin"; exit 1; }
	@grep -q '^failure: .*pompano_rtx_ss.spef' $(VIEWS_BAD_DIR)/views_check.txt || \
	  { echo "views-check-bad: no failure naming the truncated SPEF"; exit 1; }
	@echo "views-check-bad: the read-back rejected the broken views as expected"

# Flow through global placement, then the placed design is held to its constraints, macros and supplies
flow-ci:
	$(ORFS) synth
	$(FLOW_PYTHON) flow/scripts/synth_report.py $(FLOW_REPORTS)/synth_stat.txt
	$(ORFS) 3_3_place_gp
	$(MAKE) --no-print-directory flow-checks check-floorplan check-floorplan-bad

flow-checks: ci-constraints ci-macros ci-supply

ci-constraints:
	$(call flow_check,ci_constraints,flow/scripts/check_constraints.tcl)

ci-macros:
	$(call flow_check,ci_macros,flow/scripts/check_macros.tcl)

ci-supply:
	$(call flow_check,ci_supply,flow/scripts/check_supply.tcl)

FLOORPLAN_CHECK_ODB ?= $(FLOW_RESULTS)/3_3_place_gp.odb

check-floorplan:
	openroad -no_init -no_splash -exit -python scripts/check_floorplan.py \
	  --floorplan $(FLOW_RESULTS)/2_floorplan.odb --placed $(FLOORPLAN_CHECK_ODB) --config flow/config.mk

# The checker must reject a layout with a rotated macro and a pin on the wrong edge
check-floorplan-bad:
	openroad -no_init -no_splash -exit -python tests/cases/floorplan/break_floorplan.py \
	  $(FLOORPLAN_CHECK_ODB) $(FLOW_RESULTS)/bad_floorplan.odb
	! openroad -no_init -no_splash -exit -python scripts/check_floorplan.py \
	  --floorplan $(FLOW_RESULTS)/2_floorplan.odb --placed $(FLOW_RESULTS)/bad_floorplan.odb --config flow/config.mk
	@echo "check_floorplan.py rejected the broken layout as expected"

clean-flow:
	rm -rf $(FLOW_WORK_HOME)/*/asap7/pompano_rtx/$(FLOW_VARIANT)
