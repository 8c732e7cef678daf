DESIGN := vp8_inter
BUILD := build/$(DESIGN)
THREADS ?= 8
export BUILD THREADS

include tools/tools.mk

RTL := rtl/vp8_pkg.sv $(filter-out rtl/vp8_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := constraints/$(DESIGN).func.sdc
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_VIEWS := $(foreach sram,$(SRAMS),$(BUILD)/lib/$(sram)_slow_1p08V_125C.lib)
FAST_VIEWS := $(foreach sram,$(SRAMS),$(BUILD)/lib/$(sram)_fast_1p32V_m55C.lib)
TYPICAL_VIEWS := $(foreach sram,$(SRAMS),$(BUILD)/lib/$(sram)_typ_1p20V_25C.lib)
FLOW_COMMON := flow/setup.tcl flow/geometry.tcl $(FUNC_SDC) $(SRAM_VIEWS)

.PHONY: test all synth floorplan place picture check early cts route eco final gds landing landing-scope landing-picture handoff lef clock-insertion doc-pictures signoff clean force

all:

# Each stage keeps a sum of its inputs' contents, rewritten only when they
# change, so a stage reruns only when an input's content does. The new sum
# goes to a file of its own, since CI runs several make commands on one build
# folder at once.
define input_sum
	@mkdir -p $(BUILD)
	@new=$$(mktemp $@.XXXXXX); \
	  sha256sum $(1) > $$new || { rm -f $$new; exit 1; }; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# synthesis
$(BUILD)/synth.sum: force
	$(call input_sum,$(RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk)

$(BUILD)/synth.v: $(BUILD)/synth.sum
	$(SYNTHESIS) top $(DESIGN) files "$(RTL)" sdc $(FUNC_SDC) out $(BUILD) threads $(THREADS) > $(BUILD)/synth.log 2>&1

synth: $(BUILD)/synth.v

# SRAM views for the layout
# Their read-data limit of 6.4e-14 pF is the tables' 0.064 pF written in farads.
$(BUILD)/lib/%.lib: $(PLATFORM)/lib/%.lib
	@mkdir -p $(dir $@)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : "0.064"/' $< > $@

# floorplan, scan swap and power grid
$(BUILD)/floorplan.sum: $(BUILD)/synth.v $(SRAM_VIEWS) force
	$(call input_sum,$(BUILD)/synth.v $(FLOW_COMMON) flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl)

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.sum
	$(LAYOUT) -log $(BUILD)/floorplan.log flow/floorplan.tcl > /dev/null

floorplan: $(BUILD)/floorplan.odb

# global placement, scan stitching and detailed placement
$(BUILD)/placed.sum: $(BUILD)/floorplan.odb $(SRAM_VIEWS) force
	$(call input_sum,$(BUILD)/floorplan.odb $(FLOW_COMMON) flow/place.tcl flow/padding.tcl flow/scan_stitch.tcl)

$(BUILD)/placed.odb: $(BUILD)/placed.sum
	$(LAYOUT) -log $(BUILD)/place.log flow/place.tcl > /dev/null

place: $(BUILD)/placed.odb picture check

# picture of the placed layout
$(BUILD)/placed.png: $(BUILD)/placed.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/placed.def PICTURE=$@ openroad -exit -no_init -no_splash flow/picture.tcl > $(BUILD)/picture.log 2>&1

picture: $(BUILD)/placed.png

# floorplan and scan targets
check: $(BUILD)/placed.odb
	CHECK_DEF=$(BUILD)/floorplan.def CHECK_STAGE=floorplan $(LAYOUT) scripts/check_floorplan.tcl
	CHECK_DEF=$(BUILD)/placed.def CHECK_STAGE=placed $(LAYOUT) scripts/check_floorplan.tcl

# sign-off's early checks on the placed layout
early: $(BUILD)/placed.odb
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --early $(BUILD)/placed.def

# clock tree, with repair at the slow and fast corners
$(BUILD)/cts.sum: $(BUILD)/placed.odb $(SRAM_VIEWS) $(FAST_VIEWS) force
	$(call input_sum,$(BUILD)/placed.odb $(FLOW_COMMON) $(FAST_VIEWS) flow/cts.tcl flow/clock_structure.tcl flow/sram_clocks.tcl flow/padding.tcl flow/clock_padding.tcl)

$(BUILD)/cts.odb: $(BUILD)/cts.sum
	$(LAYOUT) -log $(BUILD)/cts.log flow/cts.tcl > /dev/null

cts: $(BUILD)/cts.odb

# global and detailed routing, antennas and fill
$(BUILD)/route.sum: $(BUILD)/cts.odb $(SRAM_VIEWS) $(FAST_VIEWS) force
	$(call input_sum,$(BUILD)/cts.odb $(FLOW_COMMON) $(FAST_VIEWS) flow/route.tcl flow/final_timing.tcl flow/padding.tcl flow/clock_padding.tcl $(ROUTE_HOOK))

$(BUILD)/route.odb: $(BUILD)/route.sum
	$(LAYOUT) -log $(BUILD)/route.log flow/route.tcl > /dev/null

route: $(BUILD)/route.odb

# last repairs on the routed layout
$(BUILD)/eco.sum: $(BUILD)/route.odb force
	$(call input_sum,$(BUILD)/route.odb $(BUILD)/route_slow.spef $(BUILD)/route_fast.spef $(FLOW_COMMON) $(FAST_VIEWS) flow/eco.tcl flow/reserved_eco.tcl flow/final_timing.tcl flow/padding.tcl flow/clock_padding.tcl $(ROUTE_HOOK))

$(BUILD)/eco.odb: $(BUILD)/eco.sum
	$(LAYOUT) -log $(BUILD)/eco.log flow/eco.tcl > /dev/null

eco: $(BUILD)/eco.odb

# final layout, the last of route and eco, and its GDS
$(BUILD)/final.odb: $(BUILD)/eco.odb
	cp $(BUILD)/eco.def $(BUILD)/final.def
	cp $< $@

$(BUILD)/final.gds: $(BUILD)/final.odb flow/stream.py
	klayout -zz -r flow/stream.py -rd def_file=$(BUILD)/final.def -rd gds_file=$@ > $(BUILD)/stream.log 2>&1

# The released layout and its sign-off configuration. Release 1.2 is the
# landing ECO's layout; RELEASE=final builds and signs off release 1.1's
# final layout instead. The hand-off views, sign-off and the own checks read
# the layout that RELEASE names.
RELEASE ?= landing
SIGNOFF_CONFIG_final := signoff/$(DESIGN).toml
SIGNOFF_CONFIG_landing := signoff/$(DESIGN)_eco.toml
SIGNOFF_CONFIG := $(SIGNOFF_CONFIG_$(RELEASE))
ifeq ($(SIGNOFF_CONFIG),)
$(error RELEASE must be final or landing)
endif
all: $(RELEASE)
SIGNOFF_OUT := build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))

# landing ECO on the final layout
# The ECO routes the nets of the clock pin landings that the rule report
# counts on the final layout again, with the nets of its scope, while every
# other net holds still.
LANDING_SCRIPTS := flow/landing_eco.sh flow/landing_def.py flow/landing_route.tcl flow/landing_eco.tcl \
	flow/landing_windows.tcl flow/landing_scope.tcl flow/landing_scope.txt flow/landing_cut.txt flow/reserved_eco.tcl \
	flow/final_timing.tcl flow/landing_extract.tcl flow/landing_timing.tcl constraints/$(DESIGN).shift.sdc \
	scripts/rule_report.tcl tools/taper_places.sh

# The nets that the ECO may route again, derived once from the final layout
# by the rule report, the clock landing report and a query for trunk-rule
# wire near each landing; flow/landing_scope.txt is generated here and
# committed, and the ECO fails on a final layout other than its source.
landing-scope: $(BUILD)/final.odb
	RULE_DEF=$(BUILD)/final.def RULE_SHOWN=all $(CHECK_TCL) scripts/rule_report.tcl > $(BUILD)/landing_scope.rpt 2>&1 || true
	@grep '^rule report: ' $(BUILD)/landing_scope.rpt
	CLOCK_LANDINGS_ODB=$(BUILD)/final.odb CLOCK_LANDINGS_REPORT=$(BUILD)/landing_scope.rpt $(LAYOUT) scripts/clock_landings.tcl \
	  > $(BUILD)/landing_scope_causes.txt 2>&1
	SCOPE_DEF=$(BUILD)/final.def SCOPE_REPORTS=$(BUILD)/landing_scope.rpt SCOPE_BLOCKERS=$(BUILD)/landing_scope_causes.txt \
	  SCOPE_OUT=$(BUILD)/landing_scope.lines $(LAYOUT) -log $(BUILD)/landing_scope.log flow/landing_scope.tcl > /dev/null
	{ echo "# Nets that the landing ECO may route again: net, reason, net of the counted shape that brings it in."; \
	  echo "# Generated by make landing-scope (flow/landing_scope.tcl) from the final layout; not edited by hand."; \
	  echo "# layout sha256 $$(sha256sum $(BUILD)/final.def | cut -d ' ' -f 1)"; \
	  cat $(BUILD)/landing_scope.lines; } > flow/landing_scope.txt
	@grep '^landing scope: ' $(BUILD)/landing_scope.log

$(BUILD)/landing.sum: $(BUILD)/final.odb force
	$(call input_sum,$(BUILD)/final.def $(BUILD)/eco_slow.spef $(BUILD)/eco_fast.spef $(FLOW_COMMON) $(LANDING_SCRIPTS) $(ROUTE_HOOK))

# The rounds were judged at four threads, and the router repeats its result
# only at a fixed count.
$(BUILD)/landing.odb: private override THREADS = 4
$(BUILD)/landing.odb: $(BUILD)/landing.sum
	LAYOUT="$(LAYOUT)" CHECK_TCL="$(CHECK_TCL)" TAPER_PLACES="$(TAPER_PLACES)" flow/landing_eco.sh > $(BUILD)/landing_eco.log 2>&1 || \
	  { tail -n 20 $(BUILD)/landing_eco.log; exit 1; }
	@grep '^landing eco: ' $(BUILD)/landing_eco.log

$(BUILD)/landing.gds: $(BUILD)/landing.odb flow/stream.py
	klayout -zz -r flow/stream.py -rd def_file=$(BUILD)/landing.def -rd gds_file=$@ > $(BUILD)/landing_stream.log 2>&1

landing: $(BUILD)/landing.gds

$(BUILD)/final.png: $(BUILD)/final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/final.def PICTURE=$@ openroad -exit -no_init -no_splash flow/picture.tcl > $(BUILD)/picture.log 2>&1

# pictures for the documents: macros, keep-out and cells by unit at 4 um to
# the pixel for the README and at 2 um for the layout chapter, and the gcells
# that the route stage's global router left over capacity
doc/layout.png: $(BUILD)/final.odb flow/picture_units.py
	openroad -python -exit -no_splash flow/picture_units.py $(BUILD)/final.def $@ 4 > $(BUILD)/layout_picture.log 2>&1

doc/placement.png: $(BUILD)/final.odb flow/picture_units.py
	openroad -python -exit -no_splash flow/picture_units.py $(BUILD)/final.def $@ 2 > $(BUILD)/placement_picture.log 2>&1

doc/congestion.png: $(BUILD)/final.odb flow/picture_units.py
	openroad -python -exit -no_splash flow/picture_units.py $(BUILD)/final.def $@ 2.5 $(BUILD)/congestion.rpt > $(BUILD)/congestion_picture.log 2>&1

doc-pictures: doc/layout.png doc/placement.png doc/congestion.png

# a landing of the largest group that the rule report counts on the final
# layout: the clock net, the trunk over its pin and the jog, 10 x 8 um
runs/09_landings.png: $(BUILD)/final.odb scripts/landing_picture.tcl
	QT_QPA_PLATFORM=offscreen LANDING_DEF=$(BUILD)/final.def LANDING_PICTURE=$@ \
	  LANDING_AREA="2742.5 1471.9 2752.5 1479.9" LANDING_NET=clknet_0__001148_ LANDING_BLOCKER=clknet_0__001146_ \
	  LANDING_RULERS="2746.95 1476.5 2748.0 1476.5 2747.04 1474.2 2747.04 1477.98" \
	  openroad -gui -exit -no_init -no_splash scripts/landing_picture.tcl > $(BUILD)/landing_picture.log 2>&1

landing-picture: runs/09_landings.png

final: $(BUILD)/final.gds $(BUILD)/final.png
gds: $(BUILD)/final.gds

# hand-off views
# Each corner's Liberty is written in a session of its own, since a session
# with several corners gives the fast view the slow clock-to-output.
HANDOFF := $(BUILD)/handoff
VIEWS := $(BUILD)/views
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
VIEW_SCRIPTS := flow/views.tcl flow/setup.tcl flow/geometry.tcl

# The timing views take the SDC without its driving cells, which would
# otherwise be counted into every arc of the timing model.
$(VIEWS)/$(DESIGN).func.sdc: $(FUNC_SDC)
	@mkdir -p $(VIEWS)
	grep -v set_driving_cell $< > $@

$(HANDOFF)/$(DESIGN)_%.lib $(HANDOFF)/$(DESIGN)_%.spef: $(BUILD)/$(RELEASE).odb $(VIEWS)/$(DESIGN).func.sdc $(SRAM_VIEWS) $(FAST_VIEWS) $(TYPICAL_VIEWS) $(VIEW_SCRIPTS)
	@mkdir -p $(HANDOFF) $(VIEWS)
	VIEW=timing VIEW_CORNER=$* VIEW_LAYOUT=$(RELEASE) $(LAYOUT) -log $(VIEWS)/$*.log flow/views.tcl > /dev/null

# The hand-off SDC is written with every helper resolved on the layout, so it
# needs no file outside the hand-off. One that sources a file or names an
# absolute path fails here.
$(HANDOFF)/$(DESIGN).%.sdc: $(BUILD)/$(RELEASE).odb constraints/$(DESIGN).%.sdc $(HANDOFF)/$(DESIGN)_slow.spef $(SRAM_VIEWS) $(VIEW_SCRIPTS)
	VIEW=constraints VIEW_MODE=$* VIEW_LAYOUT=$(RELEASE) $(LAYOUT) -log $(VIEWS)/$*.sdc.log flow/views.tcl > /dev/null
	@if grep -n -E '^[[:space:]]*source[[:space:]]|(^|[[:space:]{"])/[[:alnum:]_.-]+/' $@; then \
	  echo "$@ names a file outside the hand-off"; rm -f $@; exit 1; fi

$(VIEWS)/$(DESIGN).bloated.lef $(VIEWS)/clearances.txt $(HANDOFF)/$(DESIGN).v &: $(BUILD)/$(RELEASE).odb $(VIEW_SCRIPTS)
	@mkdir -p $(HANDOFF) $(VIEWS)
	VIEW=abstract VIEW_LAYOUT=$(RELEASE) $(LAYOUT) -log $(VIEWS)/abstract.log flow/views.tcl > /dev/null

# the abstract with the reserved Metal5 strips and the keep-out opened
$(HANDOFF)/$(DESIGN).lef: $(VIEWS)/$(DESIGN).bloated.lef $(VIEWS)/clearances.txt flow/abstract_lef.py
	python3 flow/abstract_lef.py $(VIEWS)/$(DESIGN).bloated.lef $(VIEWS)/clearances.txt $@

$(HANDOFF)/$(DESIGN).gds: $(BUILD)/$(RELEASE).gds
	@mkdir -p $(HANDOFF)
	cp $< $@

# clock insertion delay and skew at each corner
$(VIEWS)/clock_%.txt: $(HANDOFF)/$(DESIGN)_%.spef $(VIEWS)/$(DESIGN).func.sdc scripts/clock_insertion.tcl flow/setup.tcl
	CLOCK_CORNER=$* CLOCK_SPEF=$< $(LAYOUT) -log $(VIEWS)/clock_$*.log scripts/clock_insertion.tcl > /dev/null
	grep '^clock ' $(VIEWS)/clock_$*.log > $@

lef: $(HANDOFF)/$(DESIGN).lef

clock-insertion: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/clock_$(corner).txt)
	@cat $^

handoff: $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib $(HANDOFF)/$(DESIGN)_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(HANDOFF)/$(DESIGN).$(mode).sdc) \
	$(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN).gds clock-insertion

# supply feed points for sign-off, generated from the final layout
signoff/$(DESIGN).sources.toml: $(BUILD)/final.odb flow/power_sources.tcl
	SOURCES=$@ $(LAYOUT) -log $(BUILD)/power_sources.log flow/power_sources.tcl > /dev/null

# sign-off, then the project's own checks
include scripts/checks.mk
include tools/rules.mk

# SIGNOFF_FLAGS=--record appends the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

# Sign-off judges the layout that RELEASE names with its configuration; the
# landing ECO's has its frozen check against the final layout.
signoff: final $(RELEASE) handoff signoff/$(DESIGN).sources.toml
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS); status=$$?; \
	$(MAKE) -k $(CHECKS) || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)

force:

# what CI runs: unit benches, self-tests, sign-off's function checks, the flow
# through routing with its checks, and the equivalence check
test:
	scripts/ci.sh

