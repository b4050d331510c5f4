# release 1.3's ECO rules, as the Makefile of commit aa2cee2 has them; they run only in a
# checkout of that commit, where the files of eco/ stand at their paths, and neither the
# build nor CI reads this copy

# the ECO: its patches on a copy of the frozen sources, which synthesis reads again
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SRC := build/eco/src
ECO_SYNTH := build/eco/synth
ECO_INPUTS := design.json scripts/eco_sources.py $(ECO_PATCHES) $(sort $(shell find rtl tb model tests/cases -type f 2>/dev/null))
ECO_STAMPS := $(addprefix build/$(DESIGN)/hash/,$(addsuffix .sha256,$(ECO_INPUTS)))

$(ECO_SRC)/design.json: $(ECO_STAMPS)
	python3 scripts/eco_sources.py --out $(ECO_SRC) $(ECO_PATCHES)

$(ECO_SYNTH)/$(DESIGN).v: $(ECO_STAMPS) $(addprefix build/$(DESIGN)/hash/,$(addsuffix .sha256,$(FLOW_SDC) tools/synth.tcl)) | $(ECO_SRC)/design.json
	@mkdir -p $(ECO_SYNTH) build/eco/logs
	$(SYNTHESIZE) $(DESIGN) $(ECO_SYNTH) $(FLOW_SDC) \
	  $$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))') 2>&1 | tee build/eco/logs/1_synth.log

eco_sources: $(ECO_SRC)/design.json
eco_synth: $(ECO_SYNTH)/$(DESIGN).v

# the function checks of the patched sources
eco_function: $(ECO_SRC)/design.json
	signoff run signoff/$(DESIGN)_eco.toml --only lock,design,bench,mutants -j 8

# the metal-only change on release 1.2's routed database; the start must be release 1.2's
# routed layout, whose hashes eco/release-1.2.sha256 keeps
ECO_BUILD := $(BUILD)_eco
$(ECO_BUILD)/15_eco.odb: $(call hashed,$(BUILD)/14_route_repair.odb flow/eco.tcl flow/eco_wires.py $(FLOW_COMMON)) $(FINAL).def
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/final $(ECO_BUILD)/reports
	grep " $(LAYOUT)/" eco/release-1.2.sha256 | sed 's| $(LAYOUT)/| $(BUILD)/|' | sha256sum -c
	cp $(BUILD)/7_scan_chains.def $(ECO_BUILD)/
	rm -f $(ECO_BUILD)/eco_shut_in.txt
	for attempt in 1 2 3; do \
	  ECO_STEP=edit ECO_BASE=$(BUILD)/14_route_repair.odb FLOW_BUILD=$(ECO_BUILD) $(PLACE_AND_ROUTE) flow/eco.tcl 2>&1 \
	    | tee $(ECO_BUILD)/logs/15_eco_edit_$$attempt.log || exit 1; \
	  python3 flow/eco_wires.py hold $(TECH_LEF) $(ECO_BUILD)/eco_edit.def $(ECO_BUILD)/eco_changed.txt $(ECO_BUILD)/eco_held.def || exit 1; \
	  if ECO_STEP=route FLOW_BUILD=$(ECO_BUILD) $(PLACE_AND_ROUTE) flow/eco.tcl 2>&1 | tee $(ECO_BUILD)/logs/15_eco_route_$$attempt.log; then break; fi; \
	  test $$attempt -lt 3 && test $$(wc -l < $(ECO_BUILD)/eco_shut_in.txt) -eq $$attempt || exit 1; \
	done
	python3 flow/eco_wires.py splice $(ECO_BUILD)/eco_edit.def $(ECO_BUILD)/eco_routed.def $(ECO_BUILD)/eco_changed.txt $(ECO_BUILD)/eco_spliced.def
	ECO_STEP=finish FLOW_BUILD=$(ECO_BUILD) $(PLACE_AND_ROUTE) flow/eco.tcl 2>&1 | tee $(ECO_BUILD)/logs/15_eco_finish.log
	python3 scripts/eco_nets.py $(FINAL).def $(ECO_BUILD)/final/$(DESIGN).def --list $(ECO_BUILD)/eco_rerouted.txt \
	  2>&1 | tee $(ECO_BUILD)/logs/15_eco_nets.log

$(ECO_BUILD)/final/$(DESIGN).gds: $(call hashed,$(ECO_BUILD)/15_eco.odb flow/gds.py)
	$(KLAYOUT) -zz -rd design=$(DESIGN) -rd def_file=$(ECO_BUILD)/final/$(DESIGN).def -rd out=$@ -r flow/gds.py 2>&1 | tee $(ECO_BUILD)/logs/16_gds.log

eco: $(ECO_BUILD)/15_eco.odb
eco_gds: $(ECO_BUILD)/final/$(DESIGN).gds
