# PROJECT CHECKS
# Each speed grade's checks write under its own folder (Makefile, SPEED GRADE).
CHECKS = $(if $(filter-out base,$(or $(GRADE),base)),build/$(GRADE)/checks,build/checks)
CHECKS_FLOW = $(or $(BUILD),build/flow)
CHECKS_PLATFORM = $(CHECKS_FLOW)/platform.tcl
CHECKS_SYNTH = $(CHECKS_FLOW)/synth/dm_top.synth.v
CHECKS_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CHECKS_FLOW_HOME = $(or $(FLOW_HOME),/opt/orfs/flow)
CHECKS_OPENROAD = $(or $(OPENROAD),openroad)

# The newest database of the flow from placement on, and from clock tree
# synthesis on
CHECKS_DB ?= $(lastword $(foreach stage,place cts route final,$(wildcard $(CHECKS_FLOW)/$(stage)/dm_top.odb)))
CHECKS_TREE_DB ?= $(lastword $(foreach stage,cts route final,$(wildcard $(CHECKS_FLOW)/$(stage)/dm_top.odb)))
CHECKS_STAGE = $(notdir $(patsubst %/,%,$(dir $(CHECKS_DB))))

# SIMULATION MODELS
CHECKS_MODELS = $(CHECKS)/models/fakeram_256x128.v $(CHECKS)/models/liberty_cells.v

# Icarus cannot parse the edge-sensitive path in the kit's specify block, so
# the SRAM is simulated from a copy without it.
$(CHECKS)/models/fakeram_256x128.v: $(CHECKS_FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v
	mkdir -p $(@D)
	sed '/^ *specify/,/^ *endspecify/d' $< > $@

# The clock gates have a statetable and no function, so read_liberty must
# skip them. They and the physical cells come from scripts/checks/cell_models.v.
# The platform file is read but not made a prerequisite, so that no check
# starts a step of the flow.
$(CHECKS)/models/liberty_cells.v: scripts/checks/checks.mk
	@test -f $(CHECKS_PLATFORM) || { echo "MODELS FAIL: missing $(CHECKS_PLATFORM), which make synth writes"; exit 1; }
	mkdir -p $(@D)
	libs=$$(sed -nE 's/^set platform\(SLOW_LIB_FILES\) \{(.*)\}$$/\1/p' $(CHECKS_PLATFORM) | tr ' ' '\n' | grep -v fakeram); \
	test -n "$$libs"; \
	yosys -q -l $(@D)/liberty_cells.log \
	  -p "$$(for lib in $$libs; do printf 'read_liberty -ignore_miss_func %s; ' $$lib; done) write_verilog -noattr $@"

# NETLIST OF THE NEWEST DATABASE
# $(1) is the check's name, $(2) its folder.
define checks_write_netlist
	@test -n "$(CHECKS_DB)" || { echo "$(1) FAIL: no database from placement on under $(CHECKS_FLOW)"; exit 1; }
	mkdir -p $(2)
	DB=$(CHECKS_DB) OUT=$(2) $(CHECKS_OPENROAD) -no_init -exit scripts/checks/scan_netlist.tcl > $(2)/write.log 2>&1 \
	  || { tail -n 5 $(2)/write.log; echo "$(1) FAIL: no netlist from $(CHECKS_DB)"; exit 1; }
endef

# CHECKS
.PHONY: check-reset-rtl check-reset-gates check-vt check-cells check-scan check-skew check-tests

check-reset-rtl: $(CHECKS)/models/fakeram_256x128.v
	scripts/checks/reset_check.sh rtl $(CHECKS)/reset/rtl $< $(CHECKS_RTL)

check-reset-gates: $(CHECKS_MODELS)
	$(call checks_write_netlist,RESET,$(CHECKS)/reset/netlist)
	status=0; \
	scripts/checks/reset_check.sh synthesized $(CHECKS)/reset/synthesized $(CHECKS_MODELS) $(CHECKS_SYNTH) || status=1; \
	scripts/checks/reset_check.sh $(CHECKS_STAGE) $(CHECKS)/reset/$(CHECKS_STAGE) $(CHECKS_MODELS) $(CHECKS)/reset/netlist/dm_top.v || status=1; \
	exit $$status

check-vt:
	@test -n "$(CHECKS_DB)" || { echo "VT FAIL: no database from placement on under $(CHECKS_FLOW)"; exit 1; }
	mkdir -p $(CHECKS)/vt
	status=0; \
	LABEL=$(CHECKS_DB) DESIGN=$(CHECKS_DB) PLATFORM=$(CHECKS_PLATFORM) \
	  $(CHECKS_OPENROAD) -no_init -exit scripts/checks/vt_mix.tcl > $(CHECKS)/vt/vt.log 2>&1 || status=1; \
	grep -E '^VT (PASS|FAIL) ' $(CHECKS)/vt/vt.log || { echo "VT FAIL: no verdict, see $(CHECKS)/vt/vt.log"; exit 1; }; \
	exit $$status

check-cells:
	OPENROAD=$(CHECKS_OPENROAD) scripts/checks/cell_counts.py $(CHECKS_SYNTH) $(CHECKS_FLOW)/place/dm_top.odb $(CHECKS_PLATFORM) $(CHECKS)/cells

check-scan: $(CHECKS_MODELS)
	$(call checks_write_netlist,SCAN,$(CHECKS)/scan)
	scripts/checks/scan_check.py $(CHECKS)/scan/chains.txt $(CHECKS)/scan/sim $(CHECKS_MODELS) $(CHECKS)/scan/dm_top.v

# The final database is timed on its extracted SPEF, which must exist.
CHECKS_TREE_SPEF = $(if $(filter $(CHECKS_FLOW)/final/%,$(CHECKS_TREE_DB)),$(CHECKS_FLOW)/final/dm_top.spef)

check-skew:
	@test -n "$(CHECKS_TREE_DB)" || { echo "SKEW FAIL: no database from clock tree synthesis on under $(CHECKS_FLOW)"; exit 1; }
	FLOW_HOME=$(CHECKS_FLOW_HOME) OPENROAD=$(CHECKS_OPENROAD) scripts/checks/clock_skew.py $(CHECKS_TREE_DB) $(CHECKS_FLOW) $(CHECKS)/skew $(CHECKS_TREE_SPEF)

# Every check must fail on its bad input.
check-tests: $(CHECKS_MODELS)
	CHECKS=$(CHECKS) FLOW_BUILD=$(CHECKS_FLOW) DATABASE=$(CHECKS_DB) FLOW_HOME=$(CHECKS_FLOW_HOME) OPENROAD=$(CHECKS_OPENROAD) \
	  tests/checks/run.sh
