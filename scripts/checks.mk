# own checks beside sign-off, one target each
CHECKS_BUILD ?= build/checks
RULE_DEF ?= build/vp8_inter/$(RELEASE).def
CURRENT_DEF ?= build/vp8_inter/$(RELEASE).def
CURRENT_TABLES ?= $(SIGNOFF_OUT)/ir/VDD.current.csv $(SIGNOFF_OUT)/ir/VSS.current.csv
SCAN_LAYOUT ?= build/vp8_inter/$(RELEASE).def
RESET_NETLIST ?= build/vp8_inter/synth.v
FLOORPLAN_DEF ?= build/vp8_inter/floorplan.def
PLACED_DEF ?= build/vp8_inter/placed.def
ABSTRACT_LEF ?= build/vp8_inter/handoff/vp8_inter.lef
ABSTRACT_DEF ?= build/vp8_inter/$(RELEASE).def
TECH_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

CHECK_TCL = openroad -exit -no_init -no_splash
CHECK_PYTHON = openroad -python -exit -no_splash
SCAN_FLUSH = tools/scan_flush.sh
RESET_CHECK = tools/reset_x_check.sh

CHECKS := rule-report current-density scan-flush reset-check utilization abstract-check

.PHONY: own-checks $(CHECKS) checks-selftest sram-timing clock-nets

own-checks: $(CHECKS)

# Run a check with its log in CHECKS_BUILD, show its own lines and keep its
# exit status.
define run_check
	@mkdir -p $(CHECKS_BUILD)
	@$(2) > $(CHECKS_BUILD)/$(1).log 2>&1; status=$$?; \
	  grep -v -E '^\[(INFO|WARNING) ' $(CHECKS_BUILD)/$(1).log; exit $$status
endef

rule-report:
	$(call run_check,rule_report,RULE_DEF=$(RULE_DEF) $(CHECK_TCL) scripts/rule_report.tcl)

current-density:
	$(call run_check,current_density,$(CHECK_PYTHON) scripts/current_density.py $(CURRENT_DEF) $(CURRENT_TABLES))

scan-flush:
	@$(SCAN_FLUSH) $(SCAN_LAYOUT) $(CHECKS_BUILD)/scan_flush

reset-check:
	@$(RESET_CHECK) $(RESET_NETLIST) $(CHECKS_BUILD)/reset_x_check

# the target holds at the floorplan, and the placed figure is reported
utilization:
	$(call run_check,utilization_floorplan,UTIL_DEF=$(FLOORPLAN_DEF) UTIL_STAGE=floorplan $(CHECK_TCL) scripts/utilization.tcl)
	$(call run_check,utilization_placed,UTIL_DEF=$(PLACED_DEF) UTIL_STAGE=placed $(CHECK_TCL) scripts/utilization.tcl)

abstract-check:
	$(call run_check,abstract_check,python3 scripts/abstract_check.py $(ABSTRACT_LEF) $(ABSTRACT_DEF) $(TECH_LEF))

checks-selftest:
	@scripts/selftest_checks.sh $(CHECKS_BUILD)/selftest

# upper clock nets by level: span, length by layer, and any wire in the street
# or near the keep-out (a report, not a check)
CLOCK_NETS_ODB ?= build/vp8_inter/$(RELEASE).odb

clock-nets:
	@mkdir -p $(CHECKS_BUILD)
	CLOCK_NETS_ODB=$(CLOCK_NETS_ODB) $(LAYOUT) scripts/clock_nets.tcl > $(CHECKS_BUILD)/clock_nets.txt 2>&1; \
	  status=$$?; sed -n '/^street: nets with/,$$p' $(CHECKS_BUILD)/clock_nets.txt; exit $$status

# SRAM clock offset and slack into and out of the SRAM pins, on sign-off's
# layout and parasitics, for each mode and corner (a report, not a check)

sram-timing:
	@for mode in func shift; do for corner in slow typical fast; do \
	  SRAM_MODE=$$mode SRAM_CORNER=$$corner SIGNOFF_OUT=$(SIGNOFF_OUT) $(CHECK_TCL) scripts/sram_timing.tcl \
	    > $(CHECKS_BUILD)/sram_timing_$${mode}_$$corner.log 2>&1 || status=1; \
	  grep '^sram timing:' $(CHECKS_BUILD)/sram_timing_$${mode}_$$corner.log; \
	done; done; exit $${status:-0}

# each clock shape that the rule report counts, with its via stack, what
# blocks a straight stack on its pin and its cause (a report, not a check);
# the rule report of the same layout must list every shape, as
# make rule-report RULE_SHOWN=all RULE_DEF=build/vp8_inter/final.def does
CLOCK_LANDINGS_ODB ?= build/vp8_inter/final.odb
CLOCK_LANDINGS_REPORT ?= $(CHECKS_BUILD)/rule_report.log

.PHONY: clock-landings

clock-landings:
	@mkdir -p $(CHECKS_BUILD)
	CLOCK_LANDINGS_ODB=$(CLOCK_LANDINGS_ODB) CLOCK_LANDINGS_REPORT=$(CLOCK_LANDINGS_REPORT) $(LAYOUT) scripts/clock_landings.tcl \
	  > $(CHECKS_BUILD)/clock_landings.txt 2>&1; \
	  status=$$?; sed -n -e '/^shape  net/,$$p' -e '/^clock landings: FAIL/p' $(CHECKS_BUILD)/clock_landings.txt; exit $$status
