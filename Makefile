SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN := ical_top

# a layout variant: compact is the same netlist on a smaller outline, 125 the 125 MHz speed
# grade, with a netlist of its own from its own functional constraints; none gives the block
VARIANT ?=
VARIANTS := compact 125
GRADES := 125
ifneq ($(filter-out $(VARIANTS),$(VARIANT)),)
$(error VARIANT=$(VARIANT) is none of: $(VARIANTS))
endif
GRADE := $(filter $(GRADES),$(VARIANT))
LAYOUT := $(DESIGN)$(if $(VARIANT),_$(VARIANT))
BUILD := build/$(LAYOUT)

SIGNOFF_NAME := $(if $(GRADE),$(LAYOUT),$(DESIGN)$(if $(VARIANT),-$(VARIANT)))
HASHES := $(BUILD)/hash
LOGS := $(BUILD)/logs
export FLOW_VARIANT := $(VARIANT)

# each run of the flow uses four threads
export FLOW_THREADS := 4
export FLOW_BUILD := $(BUILD)
export FLOW_SDC := constraints/$(if $(GRADE),grade$(GRADE)/)$(DESIGN)_func.sdc
SDC_SHIFT := constraints/$(DESIGN)_shift.sdc

include tools/tools.mk

# sources: the file list of design.json
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

.PHONY: all synth floorplan pins scan power place_global scan_chains place_detail route_global placed \
        clock_trunk cts hold route route_repair finish gds picture pictures handoff \
        early check_floorplan check_gate equivalence ci clean bench model function \
        check_clock_tree check_grid_current check_scan_flush check_reset check_views check_spares check_closing \
        check_reset_tree check_slow_stages own_checks signoff grades FORCE

all: placed

# a stamp that moves only when its file's content changes, so a stage runs
# again only when one of its inputs really differs
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(HASHES)/%.sha256: % FORCE
	$(stamp)

# synthesis, one netlist for the block and every variant of the same netlist, and one for
# each speed grade
SYNTH_ROOT := build/$(if $(GRADE),$(LAYOUT),$(DESIGN))
ifneq ($(SYNTH_ROOT),$(BUILD))
$(SYNTH_ROOT)/hash/%.sha256: % FORCE
	$(stamp)
endif

hashed = $(addprefix $(HASHES)/,$(addsuffix .sha256,$(1)))

FLOW_COMMON := flow/settings.tcl $(wildcard flow/variant_$(VARIANT).tcl) flow/load.tcl flow/checks.tcl $(FLOW_SDC)

SYNTH := $(SYNTH_ROOT)/synth
NETLIST := $(SYNTH)/$(DESIGN).v
export FLOW_NETLIST := $(NETLIST)

$(NETLIST): $(addprefix $(SYNTH_ROOT)/hash/,$(addsuffix .sha256,$(RTL_FILES) $(FLOW_SDC) tools/synth.tcl))
	@test -n "$(RTL_FILES)" || { echo "no RTL files: design.json lists none"; exit 1; }
	@mkdir -p $(LOGS) $(SYNTH)
	$(SYNTHESIZE) $(DESIGN) $(SYNTH) $(FLOW_SDC) $(RTL_FILES) 2>&1 | tee $(LOGS)/1_synth.log
	$(SYNTHESIZE_UNITS) $(DESIGN) $(SYNTH)/units.txt $(FLOW_SDC) $(RTL_FILES) > $(LOGS)/1_units.log 2>&1

synth: $(NETLIST)

# layout stages, each from the database of the one before
# $(1) stage, $(2) script, $(3) inputs
define stage
$(BUILD)/$(1).odb: $(call hashed,$(3) flow/$(2).tcl $(FLOW_COMMON))
	@mkdir -p $(LOGS)
	$(PLACE_AND_ROUTE) flow/$(2).tcl 2>&1 | tee $(LOGS)/$(1).log
endef

$(eval $(call stage,2_floorplan,floorplan,$(NETLIST)))
$(eval $(call stage,3_pins,pins,$(BUILD)/2_floorplan.odb))
$(eval $(call stage,4_scan,scan_swap,$(BUILD)/3_pins.odb))
$(eval $(call stage,5_power,power,$(BUILD)/4_scan.odb flow/power_edges.tcl))
$(eval $(call stage,6_place_global,place_global,$(BUILD)/5_power.odb))
$(eval $(call stage,7_scan_chains,scan_stitch,$(BUILD)/6_place_global.odb flow/spares.tcl))
$(eval $(call stage,8_place_detail,place_detail,$(BUILD)/7_scan_chains.odb flow/reset_tree.tcl))
$(eval $(call stage,9_route_global,route_global,$(BUILD)/8_place_detail.odb))

floorplan: $(BUILD)/2_floorplan.odb
pins: $(BUILD)/3_pins.odb
scan: $(BUILD)/4_scan.odb
power: $(BUILD)/5_power.odb
place_global: $(BUILD)/6_place_global.odb
# decap cells and their budget, from release 1.1's switched capacitance
DECAP := flow/decap.tcl flow/decap_budget$(if $(VARIANT),_$(VARIANT)).tcl

$(eval $(call stage,10_clock_trunk,clock_trunk,$(BUILD)/8_place_detail.odb))
$(eval $(call stage,11_cts,cts,$(BUILD)/10_clock_trunk.odb))
$(eval $(call stage,12_hold,hold,$(BUILD)/11_cts.odb))
$(eval $(call stage,13_route,route,$(BUILD)/12_hold.odb $(DECAP)))
$(eval $(call stage,14_route_repair,route_repair,$(BUILD)/13_route.odb $(DECAP)))

scan_chains: $(BUILD)/7_scan_chains.odb
place_detail: $(BUILD)/8_place_detail.odb
route_global: $(BUILD)/9_route_global.odb
clock_trunk: $(BUILD)/10_clock_trunk.odb
cts: $(BUILD)/11_cts.odb
hold: $(BUILD)/12_hold.odb
route: $(BUILD)/13_route.odb
route_repair: $(BUILD)/14_route_repair.odb

# slow-corner timing and utilization after the first global route, and the DEF
# for the early sign-off
$(BUILD)/placed.def: $(call hashed,$(BUILD)/9_route_global.odb flow/report_placed.tcl $(FLOW_COMMON))
	$(PLACE_AND_ROUTE) flow/report_placed.tcl 2>&1 | tee $(LOGS)/placed.log

placed: $(BUILD)/placed.def

# extracted timing and the hand-off views
FINAL := $(BUILD)/final/$(DESIGN)
$(FINAL).def: $(call hashed,$(BUILD)/14_route_repair.odb flow/finish.tcl $(FLOW_COMMON))
	$(PLACE_AND_ROUTE) flow/finish.tcl 2>&1 | tee $(LOGS)/15_finish.log

$(FINAL).gds: $(call hashed,$(FINAL).def flow/gds.py)
	$(KLAYOUT) -zz -rd design=$(DESIGN) -rd def_file=$(FINAL).def -rd out=$@ -r flow/gds.py 2>&1 | tee $(LOGS)/16_gds.log

$(FINAL).png: $(FINAL).def flow/picture.tcl
	FLOW_BUILD=$(BUILD) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1

finish: $(FINAL).def
gds: $(FINAL).gds
picture: $(FINAL).png

# the layout, floorplan and supply grid pictures of the signed-off layout, for the run records
PICTURES := $(if $(VARIANT),-$(VARIANT))
pictures: $(FINAL).def $(FINAL).png flow/pictures.py
	@mkdir -p $(LOGS)
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -z -rd def_file=$(FINAL).def -rd floorplan=runs/floorplan$(PICTURES).png \
	  -rd grid=runs/grid$(PICTURES).png -r flow/pictures.py 2>&1 | tee $(LOGS)/pictures.log
	cp $(FINAL).png runs/$(DESIGN)$(PICTURES).png

# the placed and stitched database against the floorplan and scan targets
check_floorplan: $(BUILD)/7_scan_chains.odb
	$(PLACE_AND_ROUTE) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log
	python3 scripts/check_spares.py --placed $(BUILD)/7_scan_chains.def 2>&1 | tee $(LOGS)/check_spares_placed.log

# the placement gate on its small case, which times every endpoint
check_gate:
	@mkdir -p $(LOGS)
	GATE_CASE=tests/cases/gate $(PLACE_AND_ROUTE) flow/gate_case.tcl 2>&1 | tee $(LOGS)/check_gate.log

# constraints and taps of the placed design, before routing
early: $(BUILD)/7_scan_chains.odb
	signoff run signoff/$(LAYOUT).toml --early $(BUILD)/7_scan_chains.def

# the stitched netlist of global placement against the RTL, in functional mode
equivalence: $(BUILD)/7_scan_chains.odb
	$(EQUIVALENCE_CHECK) $(DESIGN) $(BUILD)/7_scan_chains.v $(SYNTH)/stages \
	  $(BUILD)/equivalence $(RTL_FILES) 2>&1 | tee $(LOGS)/equivalence.log

# what CI runs: model checks, the function checks of sign-off, then the flow through global
# placement with its own checks, for the block, its compact derivative and the speed grade,
# whose testbench runs at its own period
ci: model grades function check_gate scan_chains check_floorplan equivalence early
ifeq ($(VARIANT),)
	$(MAKE) VARIANT=compact scan_chains check_floorplan early
	signoff run signoff/$(DESIGN)_125.toml --only lock,design,bench
	$(MAKE) VARIANT=125 scan_chains check_floorplan early
endif

# the speed grades' constraints and design description follow the block's
grades:
	$(foreach grade,$(GRADES),python3 scripts/speed_grade.py $(grade) --check &&) true

# reference model and its checks; the generated cases must match the committed ones, all
# of tests/cases but the placement gate's case, which the model does not write
model:
	python3 model/check_model.py
	@mkdir -p $(LOGS)
	python3 model/gen_cases.py --out $(BUILD)/cases > $(LOGS)/cases.log
	diff -r -q -x gate $(BUILD)/cases tests/cases

# testbench, coverage and mutants on the RTL
function:
	@mkdir -p $(LOGS)
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j 8

bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench

# hand-off views: GDS, abstract, a timing model and parasitics for each corner, netlist,
# constraints and the current through each supply tap. Parasitics and currents come from the
# sign-off run of the same layout, so the views are written after that run.
HANDOFF := $(BUILD)/handoff
SIGNOFF_DIR := build/signoff/$(SIGNOFF_NAME)
ROUTED := $(BUILD)/14_route_repair.odb
HANDOFF_CORNERS := slow_1p08V_125C fast_1p32V_m40C
HANDOFF_MODELS := $(HANDOFF)/$(DESIGN).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib)
HANDOFF_SDCS := $(HANDOFF)/$(notdir $(FLOW_SDC)) $(HANDOFF)/$(notdir $(SDC_SHIFT))
HANDOFF_ENV := HANDOFF_ROUTED=$(ROUTED) HANDOFF_PARASITICS=$(SIGNOFF_DIR)/parasitics HANDOFF_DIR=$(HANDOFF)
# check_views compares the hand-off constraints with this run's, kept beside the build
# because a release run replaces the run's folder while it checks the faults
REFERENCE := $(BUILD)/handoff_reference
export HANDOFF_SIGNOFF := $(REFERENCE)

$(SIGNOFF_DIR)/report.json:
	@echo "no sign-off run in $(SIGNOFF_DIR): the views need one, run make signoff"; exit 1

# the sign-off run must have judged this very GDS
$(HANDOFF)/$(DESIGN).gds.sha256: $(FINAL).gds $(SIGNOFF_DIR)/report.json
	@mkdir -p $(HANDOFF)
	@hash=$$(sha256sum < $(FINAL).gds | cut -d' ' -f1); \
	  grep -q "\"$$hash\"" $(SIGNOFF_DIR)/report.json || \
	  { echo "$(SIGNOFF_DIR) is the sign-off run of another GDS than $(FINAL).gds: run make signoff"; exit 1; }; \
	  echo "$$hash  $(DESIGN).gds" > $@

# each corner's model is written in a session of its own
$(HANDOFF_MODELS) &: $(call hashed,$(ROUTED) flow/handoff.tcl $(FLOW_COMMON)) $(HANDOFF)/$(DESIGN).gds.sha256
	@mkdir -p $(LOGS)
	$(HANDOFF_ENV) HANDOFF_CORNER=slow $(PLACE_AND_ROUTE) flow/handoff.tcl 2>&1 | tee $(LOGS)/17_handoff_slow.log
	$(HANDOFF_ENV) HANDOFF_CORNER=fast $(PLACE_AND_ROUTE) flow/handoff.tcl 2>&1 | tee $(LOGS)/17_handoff_fast.log

# constraints for the chip, with the port delays against named register clock pins, one
# session a mode
$(HANDOFF_SDCS) &: $(call hashed,$(ROUTED) flow/handoff_sdc.tcl $(SDC_SHIFT) $(FLOW_COMMON)) $(HANDOFF)/$(DESIGN).gds.sha256
	@mkdir -p $(LOGS)
	$(HANDOFF_ENV) HANDOFF_CONSTRAINTS=$(FLOW_SDC) $(PLACE_AND_ROUTE) flow/handoff_sdc.tcl 2>&1 | tee $(LOGS)/17_handoff_func_sdc.log
	$(HANDOFF_ENV) HANDOFF_CONSTRAINTS=$(SDC_SHIFT) $(PLACE_AND_ROUTE) flow/handoff_sdc.tcl 2>&1 | tee $(LOGS)/17_handoff_shift_sdc.log

# the grid analysis of the same run, kept beside the layout for the current-density check
GRID := $(BUILD)/grid
$(GRID)/VDD.current.csv $(GRID)/VSS.current.csv &: $(HANDOFF)/$(DESIGN).gds.sha256
	@mkdir -p $(GRID)
	cp $(SIGNOFF_DIR)/ir/VDD.current.csv $(SIGNOFF_DIR)/ir/VSS.current.csv $(GRID)/

$(HANDOFF)/$(DESIGN)_taps.csv: $(GRID)/VDD.current.csv $(GRID)/VSS.current.csv scripts/check_grid_current.py
	@mkdir -p $(LOGS)
	python3 scripts/check_grid_current.py --ir $(GRID) --def $(FINAL).def --csv $@ 2>&1 | tee $(LOGS)/17_handoff_taps.log

handoff: $(HANDOFF_MODELS) $(HANDOFF_SDCS) $(HANDOFF)/$(DESIGN)_taps.csv
	cp $(FINAL).gds $(FINAL).v $(HANDOFF)/
	$(foreach corner,$(HANDOFF_CORNERS),cp $(SIGNOFF_DIR)/parasitics/$(corner).spef $(HANDOFF)/$(DESIGN)_$(corner).spef;)
	rm -f $(HANDOFF)/$(DESIGN).spef
	rm -rf $(REFERENCE)
	$(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),mkdir -p $(REFERENCE)/timing/$(mode)/$(corner) && \
	  cp $(SIGNOFF_DIR)/timing/$(mode)/$(corner)/effective.sdc $(SIGNOFF_DIR)/timing/$(mode)/$(corner)/sta.tsv $(REFERENCE)/timing/$(mode)/$(corner)/;))

# the project's own checks of the final layout, beside the sign-off run
check_clock_tree: $(FINAL).def
	scripts/check_clock_tree.sh $(FINAL).v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).spef)

check_grid_current:
	python3 scripts/check_grid_current.py --ir $(GRID) --def $(FINAL).def

check_scan_flush: $(FINAL).def
	scripts/check_scan_flush.sh $(FINAL).v

# the spares of the routed layout against those placed after scan stitching
check_spares: $(FINAL).def
	python3 scripts/check_spares.py --placed $(BUILD)/7_scan_chains.def --final $(FINAL).def \
	  2>&1 | tee $(LOGS)/check_spares.log

check_reset: $(FINAL).def
	$(RESET_SIMULATION) $(FINAL).v

# the hand-off views against the interface specification, the routed block's own timing and
# the closing check at each corner
check_views:
	@mkdir -p $(LOGS)
	python3 scripts/check_views.py --handoff $(HANDOFF) --def $(FINAL).def --work $(BUILD)/views \
	  --tool "$(PLACE_AND_ROUTE)" --timer "$(OPENROAD) -no_splash -exit" 2>&1 | tee $(LOGS)/check_views.log

# the fall of adc_rst_n to the closed sequencer port, through the clear arcs that sign-off
# leaves untimed, against the layout's 2.7 ns (the specification's 3 ns less 0.3 ns);
# CLOSING_CORNER=fast measures the fast corner, which has no bound
CLOSING_CORNER ?= slow
CLOSING_BOUND ?= 2.7
check_closing: $(FINAL).def
	@mkdir -p $(LOGS)
	CLOSING_DEF=$(FINAL).def CLOSING_CORNER=$(CLOSING_CORNER) $(if $(filter slow,$(CLOSING_CORNER)),CLOSING_BOUND=$(CLOSING_BOUND)) \
	  CLOSING_SPEF=$(HANDOFF)/$(DESIGN)_$(filter $(CLOSING_CORNER)_%,$(HANDOFF_CORNERS)).spef \
	  $(OPENROAD) -no_splash -exit scripts/check_closing.tcl 2>&1 | tee $(LOGS)/check_closing$(subst _slow,,_$(CLOSING_CORNER)).log

STA ?= sta

# the adc_clk reset distribution at the slow corner: every clear pin behind a region's stage,
# within 3 ns of the synchronizer's output, and no smallest buffer on the way to a stage
check_reset_tree:
	@mkdir -p $(LOGS)
	CHECK_NETLIST=$(FINAL).v CHECK_SPEF=$(HANDOFF)/$(DESIGN)_slow_1p08V_125C.spef CHECK_SDC=$(FLOW_SDC) \
	  timeout 900 $(STA) -no_init -no_splash -exit scripts/reset_tree.tcl 2>&1 | tee $(LOGS)/check_reset_tree.log
	@grep -q '^reset tree: PASS' $(LOGS)/check_reset_tree.log

# stages over 1 ns of slew on setup paths within 1 ns of the worst, in each mode, on the
# sign-off run's layout and parasitics with the hand-off constraints
check_slow_stages:
	@mkdir -p $(LOGS)
	$(foreach mode,func shift,SLOW_STAGES_RUN=$(SIGNOFF_DIR) SLOW_STAGES_MODE=$(mode) SLOW_STAGES_SDC=$(HANDOFF)/$(DESIGN)_$(mode).sdc \
	  timeout 900 $(OPENROAD) -no_splash -exit scripts/slow_stages.tcl 2>&1 | tee $(LOGS)/check_slow_stages_$(mode).log && \
	  grep -q '^SLOW_STAGES PASS' $(LOGS)/check_slow_stages_$(mode).log &&) true

own_checks: check_clock_tree check_grid_current check_scan_flush check_reset check_views check_spares check_closing \
            check_reset_tree check_slow_stages

# the whole sign-off run on the routed block, then the hand-off views from that run and the
# project's own checks, which read the same run
signoff: $(FINAL).gds
	signoff run signoff/$(LAYOUT).toml -j 12
	$(MAKE) handoff own_checks

clean:
	rm -rf $(BUILD)
