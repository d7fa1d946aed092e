# Physical checks on a layout database

ODB ?= $(FLOW_RESULTS)/6_final.odb
CHECKS_DIR = build/checks
CHECK_TIMEOUT ?= 1800
CHECK_THREADS ?= 4
OPENROAD_PYTHON = openroad -no_init -no_splash -exit -python

# Read the slow-corner Liberty list from the flow's own configuration, macros included
SLOW_LIBS = $(shell $(MAKE) -s --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=$(CHECKS_DIR)/orfs print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')

# One session for each mode, with that mode's constraints: $(1) database, $(2) report name, $(3) mode
CLOCK_TREE_MODES = func shift capture
CLOCK_TREE_CHECK = CHECK_ODB=$(1) CHECK_MODE=$(3) CHECK_SDC=flow/constraints/$(3).sdc CHECK_LIBS='$(SLOW_LIBS)' \
  CHECK_REPORT=$(CHECKS_DIR)/$(2).txt CHECK_WORK=$(CHECKS_DIR)/$(2) \
  timeout $(CHECK_TIMEOUT) openroad -no_init -no_splash -exit -threads $(CHECK_THREADS) scripts/check_clock_tree.tcl

# Run a check under a time limit. It passes on exit status 0 with a report whose last line is result=PASS.
define passes
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/$(1).txt
	$(2)
	@test "$$(tail -n 1 $(CHECKS_DIR)/$(1).txt 2>/dev/null)" = result=PASS || \
	  { echo "$(1): $(CHECKS_DIR)/$(1).txt does not end in result=PASS"; exit 1; }
endef

# Run a check on a broken layout. It must exit with 1 after writing result=FAIL and each expected finding;
# a crash, a time-out or a missing report fails the target.
define rejects
	@rm -f $(CHECKS_DIR)/$(1).txt
	@status=0; $(2) || status=$$?; test $$status -eq 1 || { echo "$(1): exit status $$status, expected 1"; exit 1; }
	@test "$$(tail -n 1 $(CHECKS_DIR)/$(1).txt 2>/dev/null)" = result=FAIL || \
	  { echo "$(1): $(CHECKS_DIR)/$(1).txt does not end in result=FAIL"; exit 1; }
	@for finding in $(3); do grep -q "^failure_.*$$finding" $(CHECKS_DIR)/$(1).txt || \
	  { echo "$(1): no failure matching '$$finding'"; exit 1; }; done
	@echo "$(1): rejected as expected"
endef

.PHONY: check-slvt check-slvt-bad check-clock-tree check-clock-tree-bad check-scan-chains check-scan-chains-bad
.PHONY: $(CLOCK_TREE_MODES:%=check-clock-tree-%)

check-slvt:
	$(call passes,slvt,timeout $(CHECK_TIMEOUT) $(OPENROAD_PYTHON) scripts/check_slvt.py \
	  --odb $(ODB) --report $(CHECKS_DIR)/slvt.txt)

# The share is raised to 29% by swapping LVT cells for their SLVT twins
check-slvt-bad:
	@mkdir -p $(CHECKS_DIR)
	timeout $(CHECK_TIMEOUT) $(OPENROAD_PYTHON) tests/cases/slvt/raise_slvt.py $(ODB) $(CHECKS_DIR)/slvt_bad.odb
	$(call rejects,slvt_bad,timeout $(CHECK_TIMEOUT) $(OPENROAD_PYTHON) scripts/check_slvt.py \
	  --odb $(CHECKS_DIR)/slvt_bad.odb --report $(CHECKS_DIR)/slvt_bad.txt,'SLVT share 29.0')

check-clock-tree: $(CLOCK_TREE_MODES:%=check-clock-tree-%)

$(CLOCK_TREE_MODES:%=check-clock-tree-%): check-clock-tree-%:
	$(call passes,clock_tree_$*,$(call CLOCK_TREE_CHECK,$(ODB),clock_tree_$*,$*))

# Eight clk_tx flops are moved behind a string of 32 buffers, which every mode must report
CLOCK_TREE_BAD_ODB = $(CHECKS_DIR)/clock_tree_bad.odb
CLOCK_TREE_BAD_FINDING = 'clk_tx.*skew.*late_leaf_flop'

check-clock-tree-bad:
	@mkdir -p $(CHECKS_DIR)
	timeout $(CHECK_TIMEOUT) $(OPENROAD_PYTHON) tests/cases/clock_tree/delay_leaf.py $(ODB) $(CLOCK_TREE_BAD_ODB)
	$(call rejects,clock_tree_bad_func,$(call CLOCK_TREE_CHECK,$(CLOCK_TREE_BAD_ODB),clock_tree_bad_func,func),$(CLOCK_TREE_BAD_FINDING))
	$(call rejects,clock_tree_bad_shift,$(call CLOCK_TREE_CHECK,$(CLOCK_TREE_BAD_ODB),clock_tree_bad_shift,shift),$(CLOCK_TREE_BAD_FINDING))
	$(call rejects,clock_tree_bad_capture,$(call CLOCK_TREE_CHECK,$(CLOCK_TREE_BAD_ODB),clock_tree_bad_capture,capture),$(CLOCK_TREE_BAD_FINDING))

check-scan-chains:
	$(call passes,scan_chains,timeout $(CHECK_TIMEOUT) $(OPENROAD_PYTHON) scripts/check_scan_chains.py \
	  --odb $(ODB) --config flow/config.mk --report $(CHECKS_DIR)/scan_chains.txt)

# The chains are restitched across a domain, past 400 flops and onto a synchronizer, one flop is left off, and
# the plan is changed
check-scan-chains-bad:
	@mkdir -p $(CHECKS_DIR)
	timeout $(CHECK_TIMEOUT) $(OPENROAD_PYTHON) tests/cases/scan_chains/break_chains.py $(ODB) $(CHECKS_DIR)/scan_chains_bad.odb
	$(call rejects,scan_chains_bad,timeout $(CHECK_TIMEOUT) $(OPENROAD_PYTHON) scripts/check_scan_chains.py \
	  --odb $(CHECKS_DIR)/scan_chains_bad.odb --config tests/cases/scan_chains/wrong_plan.mk \
	  --report $(CHECKS_DIR)/scan_chains_bad.txt,'crosses.clock.domains' 'over.the.limit.of.400' \
	  'synchronizer.first.stage' 'lie.on.no.chain' 'chains.of.clk_core..the.plan.has.45')

# Picture of a database for the run records (copy it into runs/ by hand for a record). The GUI draws standard cells
# only at a fine resolution, so the picture is drawn large and scaled down to 1,000 pixels and 32 colours by
# ImageMagick.
PICTURE_ODB ?= $(FLOW_RESULTS)/6_final.odb
PICTURE_PNG ?= build/pictures/layout.png

.PHONY: picture
picture:
	@mkdir -p build/pictures $(dir $(PICTURE_PNG))
	PICTURE_ODB=$(PICTURE_ODB) PICTURE_PNG=build/pictures/full_size.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit scripts/layout_picture.tcl
	convert build/pictures/full_size.png -resize 1000x -colors 32 $(PICTURE_PNG)
