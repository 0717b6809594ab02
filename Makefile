SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

BUILD := build
TOP := betelgeuse_dir
PARTITIONS := dir_bank dir_pool
LEVELS := $(TOP) $(PARTITIONS)

all: synth

FORCE:
.PHONY: all FORCE

# ECOs of releases 1.3 to 1.5: with ECO=1 the simulations read the copies of rtl/ and tb/ that
# carry the patches in eco/, and the checks of the layout read the changed bank, the top's own
# layout as the frozen design built it, and the top's GDS with the changed bank (flow/eco.mk).
# Synthesis and layout of the frozen design read rtl/ in either case.
ECO ?= 0
ECO_DIR := $(BUILD)/eco
ECO_SOURCES := $(ECO_DIR)/src
TOP_JSON := design.json
CHECK_DIR := $(BUILD)
ifeq ($(ECO),1)
TOP_JSON := designs/$(TOP)_eco.json
LAYOUT_dir_bank := $(ECO_DIR)/dir_bank
LAYOUT_GDS_$(TOP) := $(ECO_DIR)/$(TOP)/final.gds
REPORTS_$(TOP) := $(ECO_DIR)/$(TOP)
CHECK_DIR := $(ECO_DIR)
endif

# the folder of a level's routed layout and views, its GDS, and the folder that its checks write to
layout = $(or $(LAYOUT_$(1)),$(BUILD)/$(1))
layout_gds = $(or $(LAYOUT_GDS_$(1)),$(call layout,$(1))/final.gds)
report_dir = $(or $(REPORTS_$(1)),$(call layout,$(1)))

# level description: sources, bench and plusargs
level_json = $(if $(filter $(TOP),$(1)),design.json,designs/$(1).json)
json_read = import json, sys, functools; value = functools.reduce(lambda node, key: node[int(key)] if isinstance(node, list) else node[key], sys.argv[2:], json.load(open(sys.argv[1])))
json_value = $(shell python3 -c '$(json_read); print(" ".join(value) if isinstance(value, list) else value)' $(1) $(2))
json_files = $(shell python3 -c '$(json_read); import glob; print(" ".join(name for pattern in value for name in sorted(glob.glob(pattern))))' $(1) $(2))
json_lines = python3 -c '$(json_read); print("\n".join(value))' $(1) $(2)

level_rtl = $(call json_files,$(call level_json,$(1)),files)
level_sdc = constraints/$(1)_$(2).sdc
level_boxes = $(if $(filter $(TOP),$(1)),$(PARTITIONS))

# the top is synthesized against the partitions' slow views with SYNTH_WITH_VIEWS=1, which
# brings their layout up to date first; otherwise the partitions are black boxes without timing
SYNTH_WITH_VIEWS ?= 0
level_box_views = $(if $(filter $(TOP),$(1)),$(if $(filter 1,$(SYNTH_WITH_VIEWS)),$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/views/done)))
level_box_libs = $(foreach done,$(call level_box_views,$(1)),$(dir $(done))$(notdir $(patsubst %/views/,%,$(dir $(done))))_SS.lib)

# content stamp: the file changes only when the inputs' content or the settings change,
# so a stage that depends on it is redone for a real change and never for a date.
# Side-by-side steps of make ci redo the same stamps, so each shell writes its own
# scratch file and replaces the stamp in one rename.
# $(1) input files, $(2) stamp file, $(3) settings
define stamp
@mkdir -p $(dir $(2)) && { sha256sum $(sort $(1)) && echo '$(3)'; } > $(2).new$$$$ \
  && if cmp -s $(2).new$$$$ $(2); then rm $(2).new$$$$; else mv $(2).new$$$$ $(2); fi
endef

# bench
SIM_DIR := $(CHECK_DIR)/sim
BENCH_TOP = $(call json_value,$(TOP_JSON),bench top)
BENCH_FILES = $(call json_files,$(TOP_JSON),bench files)
BENCH_PERIOD = $(call json_value,$(TOP_JSON),clocks 0 period_ns)

include tools/tools.mk
include flow/stages.mk
include flow/eco.mk

ifneq ($(BANK_PLACED_NETLIST),)
$(eval $(call equivalence_rule,dir_bank,$(BANK_PLACED_NETLIST),equivalence_placed,scan_out))
endif

# timing views against flat timing: each partition's port groups through its views in the top's
# netlist, and the top's port groups through its own view in a parent, one corner a session. Port
# delays count from the clock edge at the clk port, which gets no driver, on every side, so that
# both sides share one reference. The top's views come from make handoff.
VIEW_TIMING_CORNERS := SS FF
VIEW_TOLERANCE := 5
VIEW_PORT_DRIVER := BUFx4_ASAP7_75t_R
VIEW_CONTEXTS := u_bank0 dir_bank u_bank1 dir_bank u_bank2 dir_bank u_bank3 dir_bank u_pool dir_pool
VIEW_TOP_GROUPS := west input {req0_valid req0_data* req1_valid req1_data* rsp0_credit rsp1_credit} \
  west output {req0_credit req1_credit rsp0_valid rsp0_data* rsp1_valid rsp1_data*} \
  south input {snp_credit ack_valid ack_data*} south output {snp_valid snp_data* ack_credit} \
  notch output {mh_valid mh_data*} reset input {rst_n} scan input {scan_in*} scan output {scan_out*}
# rst_n has no hold check in the top's constraints
VIEW_UNTIMED := {SS hold top reset input} {FF hold top reset input}
VIEW_TIMING_DIR := $(call report_dir,$(TOP))/view_timing

view_checks = $(if $(filter $(firstword $(VIEW_TIMING_CORNERS)),$(1)),max min,min)
partition_views = $(foreach partition,$(PARTITIONS),$(call layout,$(partition))/views/$(partition)_$(1).lib)

# $(1) corner
view_side_flat = LIBS="$(LIB_FILES_$(1)) $(MACRO_LIB_FILES)" NETLISTS="$(foreach level,$(LEVELS),$(call layout,$(level))/final.v)" \
  PARASITICS="$(foreach level,$(LEVELS),$(level) $(call layout,$(level))/final.spef)" CONTEXTS="$(VIEW_CONTEXTS)" TOP_GROUPS="$(VIEW_TOP_GROUPS)"
view_side_parent = PARENT=1 LIBS="$(LIB_FILES_$(1)) $(MACRO_LIB_FILES) $(HANDOFF_DIR)/$(TOP)/$(TOP)_$(1).lib" \
  NETLISTS=$(HANDOFF_DIR)/$(TOP)/$(TOP).v TOP_GROUPS="$(VIEW_TOP_GROUPS)"
# $(1) corner, $(2) the partitions' views
view_side_views = LIBS="$(LIB_FILES_$(1)) $(MACRO_LIB_FILES) $(2)" NETLISTS=$(call layout,$(TOP))/final.v \
  PARASITICS="$(TOP) $(call layout,$(TOP))/final.spef" CONTEXTS="$(VIEW_CONTEXTS)"

# $(1) folder, $(2) side, $(3) corner, $(4) the side's inputs; the table judges a session by its END line
view_session = SIDE=$(2) CORNER=$(3) CHECKS="$(call view_checks,$(3))" TOP=$(TOP) SDC=$(call level_sdc,$(TOP),func) \
  DRIVER=$(VIEW_PORT_DRIVER) PORT_GROUPS=scripts/port_groups.tcl RESULT=$(1)/$(2)_$(3).txt $(4) \
  $(PNR) -threads $(THREADS) -exit scripts/view_timing.tcl > $(1)/$(2)_$(3).log 2>&1 || grep -h -m3 -E "^(FAIL|Error)" $(1)/$(2)_$(3).log;

# $(1) folder, $(2) function that names the partitions' views of a corner, $(3) report
view_timing_run = rm -rf $(1) && mkdir -p $(1) && { \
  $(foreach corner,$(VIEW_TIMING_CORNERS),$(call view_session,$(1),flat,$(corner),$(call view_side_flat,$(corner))) \
    $(call view_session,$(1),views,$(corner),$(call view_side_views,$(corner),$(call $(2),$(corner)))) \
    $(call view_session,$(1),parent,$(corner),$(call view_side_parent,$(corner)))) }; \
  FOLDER=$(1) CORNERS="$(VIEW_TIMING_CORNERS)" CONTEXTS="$(VIEW_CONTEXTS)" PORT_GROUPS=scripts/port_groups.tcl \
  TOP_GROUPS="$(VIEW_TOP_GROUPS)" UNTIMED="$(VIEW_UNTIMED)" TOLERANCE=$(VIEW_TOLERANCE) REPORT=$(3) tclsh scripts/view_timing_table.tcl

view-timing: $(foreach level,$(LEVELS),$(call layout,$(level))/final.odb) $(foreach partition,$(PARTITIONS),$(call layout,$(partition))/views/done)
	@$(call view_timing_run,$(VIEW_TIMING_DIR),partition_views,$(call report_dir,$(TOP))/view_timing.rpt)

# the comparison rejects a bank view whose late clock-to-output arcs are 40 ps short at SS
VIEW_CASE_DIR := $(CHECK_DIR)/view_timing_case
view_case_views = $(if $(filter SS,$(1)),$(VIEW_CASE_DIR).lib $(call layout,dir_pool)/views/dir_pool_SS.lib,$(call partition_views,$(1)))

view-timing-case: $(foreach level,$(LEVELS),$(call layout,$(level))/final.odb) $(foreach partition,$(PARTITIONS),$(call layout,$(partition))/views/done)
	@python3 tests/cases/view_arcs_shifted.py --shift -40 $(call layout,dir_bank)/views/dir_bank_SS.lib $(VIEW_CASE_DIR).lib
	@if ($(call view_timing_run,$(VIEW_CASE_DIR),view_case_views,$(CHECK_DIR)/view_timing_case.rpt)) > /dev/null; then \
	  echo "view timing: the shifted arcs went unseen"; exit 1; fi
	@grep "^FAIL" $(CHECK_DIR)/view_timing_case.rpt
	@$(foreach bank,u_bank0 u_bank1 u_bank2 u_bank3,$(foreach group,channel pool,\
	  grep -q "^FAIL SS setup $(bank) $(group) output: .* optimistic" $(CHECK_DIR)/view_timing_case.rpt &&)) \
	  ! grep "^FAIL" $(CHECK_DIR)/view_timing_case.rpt | grep -v -E "^FAIL SS setup u_bank[0-3] (channel|pool|scan) output: "
	@echo "view timing: the shifted arcs are found"
.PHONY: view-timing view-timing-case

# a measurement by hand, outside make signoff and CI, on the bank's layout and views as built (it
# builds nothing, and fails on a missing input): the setup constraint of one bank input with merged
# slews, with the path's own slews only, and in the bank's timing view (scripts/view_slew_probe.tcl)
PROBE_PORT ?= req_valid
PROBE_SLEWS ?= 20 40 80 160
view-slew-probe: FORCE
	@$(call stage_env,dir_bank,$(call layout,dir_bank)) CORNER=SS SPEF=$(call layout,dir_bank)/final.spef \
	  VIEW=$(call layout,dir_bank)/views/dir_bank_SS.lib PORT=$(PROBE_PORT) SLEWS="$(PROBE_SLEWS)" \
	  REPORT=$(call layout,dir_bank)/view_slew_probe.rpt \
	  $(PNR) -threads $(THREADS) -exit scripts/view_slew_probe.tcl > $(call layout,dir_bank)/view_slew_probe.log 2>&1 \
	  || { grep -E "^FAIL|^Error" $(call layout,dir_bank)/view_slew_probe.log; exit 1; }
	@cat $(call layout,dir_bank)/view_slew_probe.rpt
.PHONY: view-slew-probe

# the same probe at a slew of 80 ps on every input pin of the bank's SS view but clk and scan_en, one
# line a pin: the probe's row, or its FAIL line where it gives none
view-slew-probe-inputs: FORCE
	@report=$(call layout,dir_bank)/view_slew_inputs.rpt; \
	pins=$$(python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  print(" ".join(p for p in re.findall(r"pin\(\"([^\"]*)\"\)\s*\{\s*direction : input;", text) if p not in ("clk", "scan_en")))' \
	  $(call layout,dir_bank)/views/dir_bank_SS.lib); \
	test -n "$$pins" || { echo "FAIL: no input pin in the bank's SS view"; exit 1; }; \
	echo "pin graph path view side-off no-out-out graph-path view-graph view-drop view-no (slew 80 ps)" > $$report; \
	for pin in $$pins; do \
	  $(MAKE) --no-print-directory view-slew-probe PROBE_PORT="$$pin" PROBE_SLEWS=80 > /dev/null 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then echo "$$pin $$(awk '$$1 == "80" {$$1 = ""; print}' $(call layout,dir_bank)/view_slew_probe.rpt)"; \
	  else echo "$$pin $$(grep -m1 -h "^FAIL" $(call layout,dir_bank)/view_slew_probe.log)"; fi; \
	done >> $$report; \
	awk 'NR > 1 && $$2 != "FAIL:" {n++; if ($$8 + 0 < -1.0) print "view more than 1 ps under the bank'"'"'s own timing:", $$0} \
	  NR > 1 && $$2 == "FAIL:" {f++} END {print n + 0, "pins measured,", f + 0, "without a result"}' $$report
.PHONY: view-slew-probe-inputs

# synthesis
synth: $(foreach level,$(LEVELS),synth-$(level))
synth-%: $(BUILD)/%/synth/synth.v
	@cat $(BUILD)/$*/synth/summary.txt
synth-bank: synth-dir_bank
synth-pool: synth-dir_pool
synth-top: synth-$(TOP)
.PHONY: synth synth-bank synth-pool synth-top

# simulation file list: RTL, the project's macro and cell models, bench
SIM_RTL = $(call json_files,$(TOP_JSON),files)
SIM_SOURCES = $(SIM_RTL) $(SIM_MODELS) $(BENCH_FILES)

$(SIM_DIR)/files.f: $(SIM_DIR)/files.sha
	@printf '%s\n' $(SIM_SOURCES) > $@

$(SIM_DIR)/files.sha: FORCE
	$(call stamp,$(SIM_SOURCES) $(TOP_JSON),$@,$(SIM_SOURCES))

# bench in Verilator: $(1) file list, $(2) options, into the folder of the target
verilate_bench = verilator $(2) --timing --timescale 1ns/1ps -Wno-fatal --x-initial unique --x-assign unique \
  --output-split-cfuncs 1000 --output-groups 4 -j $(THREADS) --top-module $(BENCH_TOP) -Mdir $(@D) -o Vbench \
  -f $(1) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

# every run of the top's description
$(SIM_DIR)/verilator/Vbench: $(SIM_DIR)/files.f
	@mkdir -p $(@D)
	@echo "building the bench in Verilator"
	@$(call verilate_bench,$(SIM_DIR)/files.f,--binary)

sim: $(SIM_DIR)/verilator/Vbench
	@passed=0; failed=0; number=0; \
	while read -r words; do \
	  number=$$((number + 1)); log=$(SIM_DIR)/verilator/run$$number.log; \
	  if timeout 300 $< +verilator+quiet $$words +period_ns=$(BENCH_PERIOD) > $$log 2>&1 \
	     && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -qE "BENCH FAIL|%Error" $$log; then \
	    passed=$$((passed + 1)); echo "pass  $$words"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL  $$words ($$log)"; tail -n 3 $$log; \
	  fi; \
	done < <($(call json_lines,$(TOP_JSON),bench plusargs)); \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ] && [ $$passed -gt 0 ]
.PHONY: sim

# the relay backlog round of run corners with sixteen other seeds, which move the round's own
# seed too; it fails while any vector-mode hit answers later than 14 cycles
RELAY_SEEDS ?= 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17
relay-seeds: $(SIM_DIR)/verilator/Vbench
	@passed=0; failed=0; \
	for seed in $(RELAY_SEEDS); do \
	  log=$(SIM_DIR)/verilator/relay_seed$$seed.log; \
	  if timeout 300 $< +verilator+quiet +test=corners +seed=$$seed +period_ns=$(BENCH_PERIOD) > $$log 2>&1 \
	     && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -qE "BENCH FAIL|%Error" $$log; then \
	    passed=$$((passed + 1)); echo "pass  +test=corners +seed=$$seed"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL  +test=corners +seed=$$seed ($$log)"; \
	    grep -m1 -E "BENCH FAIL|%Error" $$log || tail -n 1 $$log; \
	  fi; \
	done; \
	echo "relay seeds: $$passed passed, $$failed failed"; [ $$failed -eq 0 ] && [ $$passed -gt 0 ]
.PHONY: relay-seeds

# the relay backlog round with two requests in five on the removal lines and a recall window every
# 400 cycles, outside CI: each seed has a recall invalidate an agent whose evict clean was already
# answered (run record relay_backlog), and fails unless the round reports at least one
RELAY_REMOVAL_SEEDS ?= 1 2 5 7 8 9 11 12 13 14 16 19 20 21 23 24 25 27
RELAY_REMOVAL_ARGS := +relay_removals=40 +relay_recall_period=400
relay-removals: $(SIM_DIR)/verilator/Vbench
	@passed=0; failed=0; \
	for seed in $(RELAY_REMOVAL_SEEDS); do \
	  log=$(SIM_DIR)/verilator/relay_removal$$seed.log; \
	  if timeout 300 $< +verilator+quiet +test=corners +seed=$$seed $(RELAY_REMOVAL_ARGS) +period_ns=$(BENCH_PERIOD) > $$log 2>&1 \
	     && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -qE "BENCH FAIL|%Error" $$log \
	     && grep -qE "^relay backlog recalls: [1-9][0-9]* invalidates" $$log; then \
	    passed=$$((passed + 1)); echo "pass  +test=corners +seed=$$seed $(RELAY_REMOVAL_ARGS)"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL  +test=corners +seed=$$seed $(RELAY_REMOVAL_ARGS) ($$log)"; \
	    grep -m1 -E "BENCH FAIL|%Error|^relay backlog recalls" $$log || tail -n 1 $$log; \
	  fi; \
	done; \
	echo "relay removals: $$passed passed, $$failed failed"; [ $$failed -eq 0 ] && [ $$passed -gt 0 ]
.PHONY: relay-removals

# a wider draw of the relay backlog round, run once for the record and outside CI: a third of the
# requests on the removal lines and a recall window every 400 cycles, THREADS runs side by side
RELAY_DRAW_SEEDS ?= $(shell seq 1 64)
RELAY_DRAW_ARGS := +relay_removals=33 +relay_recall_period=400
relay-draw: $(SIM_DIR)/verilator/Vbench
	@mkdir -p $(SIM_DIR)/relay_draw
	@printf '%s\n' $(RELAY_DRAW_SEEDS) | xargs -P $(THREADS) -I{} sh -c \
	  'timeout 300 $< +verilator+quiet +test=corners +seed={} $(RELAY_DRAW_ARGS) +period_ns=$(BENCH_PERIOD) > $(SIM_DIR)/relay_draw/seed{}.log 2>&1; true'
	@passed=0; failed=0; \
	for seed in $(RELAY_DRAW_SEEDS); do \
	  log=$(SIM_DIR)/relay_draw/seed$$seed.log; \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -qE "BENCH FAIL|%Error" $$log \
	     && grep -q "^relay backlog: " $$log; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); echo "FAIL  +test=corners +seed=$$seed $(RELAY_DRAW_ARGS) ($$log)"; \
	    grep -m1 -E "BENCH FAIL|%Error" $$log || tail -n 1 $$log; \
	  fi; \
	done; \
	cat $(foreach seed,$(RELAY_DRAW_SEEDS),$(SIM_DIR)/relay_draw/seed$(seed).log) | awk \
	  '/^relay backlog: / { runs++; sent += $$3; checked += $$15; late += $$18; if ($$24 > worst) worst = $$24; cycles += $$10 } \
	   END { printf "relay draw: %d runs, %d vector-mode hits sent and %d checked over %d cycles, %d later than 14 cycles, worst %d\n", runs, sent, checked, cycles, late, worst }'; \
	echo "relay draw: $$passed passed, $$failed failed"; [ $$failed -eq 0 ] && [ $$passed -gt 0 ]
.PHONY: relay-draw

# corners with three seeds and the relay draw with three, with a check bound into every bank and the
# top: every vector-mode hit that its bank decides in cycle 4 sends its add-sharer in that cycle and
# answers within 14 cycles. The frozen RTL fails it (a hit in the cycle after its line's grant defers
# its add-sharer), which make vector-window-case expects; CI and sign-off run it on the ECO's copy
# (make eco-vector-window). VECTOR_WINDOW_RTL runs it on another RTL tree. With ECO=1 the check and
# its main come from the patched copy (VECTOR_WINDOW_TB), whose check also holds every hit and replay
# that finds only add-sharers of its line in flight (DR41), taking its view of the in-flight table
# from wait_causes.sv, and the bench's grant and read-after-grant rounds run as well
VECTOR_WINDOW_DIR ?= $(SIM_DIR)/vector_window
VECTOR_WINDOW_RTL ?= $(if $(filter 1,$(ECO)),$(ECO_SOURCES)/rtl,rtl)
VECTOR_WINDOW_TB := tb
VECTOR_WINDOW_CHECK := tb/vector_window_check.sv
VECTOR_WINDOW_ROUNDS :=
ifeq ($(ECO),1)
VECTOR_WINDOW_TB := $(ECO_SOURCES)/tb
VECTOR_WINDOW_CHECK = $(VECTOR_WINDOW_TB)/wait_causes.sv $(VECTOR_WINDOW_TB)/vector_window_check.sv
VECTOR_WINDOW_ROUNDS := +test=grant_hit +test=read_after_grant
endif
VECTOR_WINDOW_SOURCES = $(addprefix $(VECTOR_WINDOW_RTL)/,$(notdir $(SIM_RTL))) $(SIM_MODELS) \
  $(addprefix $(VECTOR_WINDOW_TB)/,$(notdir $(BENCH_FILES))) $(VECTOR_WINDOW_CHECK) $(VECTOR_WINDOW_TB)/vector_window_main.cpp
VECTOR_WINDOW_SEEDS ?= 1 2 3
VECTOR_WINDOW_DRAW_SEEDS ?= 9 27 64
vector_window_runs = printf '%s\n' $(foreach seed,$(VECTOR_WINDOW_SEEDS),'+test=corners +seed=$(seed)') \
  $(foreach seed,$(VECTOR_WINDOW_DRAW_SEEDS),'+test=corners +seed=$(seed) $(RELAY_DRAW_ARGS)') \
  $(foreach round,$(VECTOR_WINDOW_ROUNDS),'$(round)')

$(VECTOR_WINDOW_DIR)/files.f: $(VECTOR_WINDOW_DIR)/files.sha
	@printf '%s\n' $(VECTOR_WINDOW_SOURCES) > $@

$(VECTOR_WINDOW_DIR)/files.sha: FORCE
	$(call stamp,$(VECTOR_WINDOW_SOURCES) $(TOP_JSON),$@,$(VECTOR_WINDOW_SOURCES))

$(VECTOR_WINDOW_DIR)/Vbench: $(VECTOR_WINDOW_DIR)/files.f
	@echo "building the bench with the vector window check in Verilator"
	@$(call verilate_bench,$<,--cc --exe --build --prefix Vbench)

vector-window: $(VECTOR_WINDOW_DIR)/Vbench
	@rm -f $(VECTOR_WINDOW_DIR)/run*.log $(VECTOR_WINDOW_DIR)/run*.rc
	@$(vector_window_runs) | cat -n | xargs -P $(THREADS) -L 1 sh -c \
	  'number=$$0; timeout 300 $< +verilator+quiet "$$@" +period_ns=$(BENCH_PERIOD) > $(VECTOR_WINDOW_DIR)/run$$number.log 2>&1; \
	   echo $$? > $(VECTOR_WINDOW_DIR)/run$$number.rc'
	@passed=0; failed=0; number=0; \
	while read -r words; do \
	  number=$$((number + 1)); log=$(VECTOR_WINDOW_DIR)/run$$number.log; \
	  if [ "$$(cat $(VECTOR_WINDOW_DIR)/run$$number.rc)" = 0 ] && grep -q "^BENCH PASS" $$log \
	     && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "VECTOR WINDOW PASS" ] && ! grep -qE "BENCH FAIL|%Error|%Fatal" $$log; then \
	    passed=$$((passed + 1)); echo "pass  $$words: $$(grep -m1 '^vector window: ' $$log)"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL  $$words ($$log)"; \
	    grep -E "^VECTOR WINDOW (MISS|LATE)|BENCH FAIL|%Error|^vector window: " $$log || tail -n 3 $$log; \
	  fi; \
	done < <($(vector_window_runs)); \
	echo "vector window: $$passed passed, $$failed failed"; [ $$failed -eq 0 ] && [ $$passed -gt 0 ]
.PHONY: vector-window

# what holds each vector-mode read shared that its bank makes wait, over the relay draw's seeds,
# summed by cause with the requests answered later than 14 cycles, outside CI. WAIT_CAUSES_TREE
# holds the rtl/ and tb/ that are run, tb/ with wait_causes.sv; the patched copy unless given
WAIT_CAUSES_TREE ?= $(ECO_SOURCES)
WAIT_CAUSES_DIR ?= $(CHECK_DIR)/wait_causes
WAIT_CAUSES_SOURCES = $(patsubst rtl/%,$(WAIT_CAUSES_TREE)/rtl/%,$(call json_files,design.json,files)) $(SIM_MODELS) \
  $(patsubst tb/%,$(WAIT_CAUSES_TREE)/tb/%,$(call json_files,design.json,bench files)) $(WAIT_CAUSES_TREE)/tb/wait_causes.sv

$(WAIT_CAUSES_DIR)/files.f: $(WAIT_CAUSES_DIR)/files.sha
	@printf '%s\n' $(WAIT_CAUSES_SOURCES) > $@

$(WAIT_CAUSES_DIR)/files.sha: $(if $(filter $(ECO_SOURCES),$(WAIT_CAUSES_TREE)),$(ECO_SOURCES)/done) FORCE
	$(call stamp,$(WAIT_CAUSES_SOURCES),$@,$(WAIT_CAUSES_SOURCES))

$(WAIT_CAUSES_DIR)/Vbench: $(WAIT_CAUSES_DIR)/files.f
	@echo "building the bench with the wait cause monitor in Verilator ($(WAIT_CAUSES_TREE))"
	@$(call verilate_bench,$<,--binary)

wait-causes: $(WAIT_CAUSES_DIR)/Vbench
	@rm -f $(WAIT_CAUSES_DIR)/seed*.log
	@printf '%s\n' $(RELAY_DRAW_SEEDS) | xargs -P $(THREADS) -I{} sh -c \
	  'timeout 300 $< +verilator+quiet +test=corners +seed={} $(RELAY_DRAW_ARGS) +period_ns=$(BENCH_PERIOD) > $(WAIT_CAUSES_DIR)/seed{}.log 2>&1; true'
	@failed=0; \
	for seed in $(RELAY_DRAW_SEEDS); do \
	  log=$(WAIT_CAUSES_DIR)/seed$$seed.log; \
	  if ! grep -q "^BENCH PASS" $$log || grep -qE "BENCH FAIL|%Error" $$log || ! grep -q "^wait causes: " $$log; then \
	    failed=$$((failed + 1)); echo "FAIL  +test=corners +seed=$$seed $(RELAY_DRAW_ARGS) ($$log)"; \
	    grep -m1 -E "BENCH FAIL|%Error" $$log || tail -n 1 $$log; \
	  fi; \
	done; \
	cat $(foreach seed,$(RELAY_DRAW_SEEDS),$(WAIT_CAUSES_DIR)/seed$(seed).log) | awk \
	  '/^wait cause: request / { if (!($$4 in hits)) order[++causes] = $$4; hits[$$4] += $$6; late[$$4] += $$8; \
	                             if ($$10 > worst[$$4]) worst[$$4] = $$10; present[$$4] += $$12 } \
	   /^wait cause: replay / { replays[$$4] += $$6 } \
	   /^wait causes: / { runs++; never += $$15 } \
	   END { printf "wait causes over %d runs of the relay draw on $(WAIT_CAUSES_TREE)\n%-20s %8s %14s %6s %8s %8s\n", runs, "cause", "requests", "later than 14", "worst", "present", "replays"; \
	         for (i = 1; i <= causes; i++) { c = order[i]; total += hits[c]; totallate += late[c]; totalreplays += replays[c]; \
	           printf "%-20s %8d %14d %6d %8d %8d\n", c, hits[c], late[c], worst[c], present[c], replays[c] } \
	         printf "%-20s %8d %14d %6s %8s %8d\n", "total", total, totallate, "", "", totalreplays; \
	         printf "wait causes: %d requests never answered within their run\n", never }'; \
	echo "wait causes: $$failed of $(words $(RELAY_DRAW_SEEDS)) runs failed"; [ $$failed -eq 0 ]
.PHONY: wait-causes

# scan shift through every chain of the routed netlists, in Verilator
SCAN_DIR := $(CHECK_DIR)/scan_shift

# cell models from the typical libraries; read_liberty skips the clock gates, whose
# state is a statetable, and the cells without pins, so the script writes those
$(SCAN_DIR)/cells.v: $(SCAN_DIR)/cells.sha
	@mkdir -p $(@D)
	@yosys -q -l $(@D)/cells.log -p '$(foreach lib,$(LIB_FILES_TT),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.logic'
	@python3 scripts/cell_models.py --liberty $(LIB_FILES_TT) --lef $(SC_LEF_FILES) > $@.extra
	@cat $@.logic $@.extra > $@

$(SCAN_DIR)/cells.sha: FORCE
	$(call stamp,$(LIB_FILES_TT) $(SC_LEF_FILES) scripts/cell_models.py,$@)

# the partitions' chains take the top's lowest scan ports, banks 0 to 3, then the pool
SCAN_PARTITIONS_$(TOP) := dir_bank dir_bank dir_bank dir_bank dir_pool
scan_netlists = $(call layout,$(1))/final.v $(if $(filter $(TOP),$(1)),$(foreach p,$(PARTITIONS),$(call layout,$(p))/final.v))
scan_lists = --chains $(call layout,$(1))/scan_chains.txt $(foreach p,$(SCAN_PARTITIONS_$(1)),--partition $(call layout,$(p))/scan_chains.txt)

# $(1) folder, $(2) module, $(3) netlists, $(4) chain lists; the run is a few hundred
# cycles, so the C++ is compiled without optimization, which shortens the build
define scan_bench
$(SCAN_DIR)/$(1)/Vscan: $(SCAN_DIR)/cells.v tb/scan_shift_tb.sv scripts/scan_shift.py $(3) $(filter-out --%,$(4))
	@mkdir -p $$(@D)
	@python3 scripts/scan_shift.py harness $(4) --netlist $(firstword $(3)) --top $(2) --out $$(@D)
	@echo "building the scan shift bench of $(1) in Verilator"
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --x-initial unique --x-assign unique \
	  -j $(THREADS) -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" --top-module scan_shift_tb -Mdir $$(@D)/obj -o ../Vscan -I$$(@D) \
	  $(SCAN_DIR)/cells.v $(filter sim/fakeram%,$(SIM_MODELS)) $(3) tb/scan_shift_tb.sv > $$(@D)/build.log 2>&1 \
	  || { tail -20 $$(@D)/build.log; exit 1; }
endef

$(foreach level,$(LEVELS),$(eval $(call scan_bench,$(level),$(level),$(call scan_netlists,$(level)),$(call scan_lists,$(level)))))

# $(1) folder, $(2) chain lists
scan_shift_run = rm -f $(SCAN_DIR)/$(1)/dump.txt; \
  (cd $(SCAN_DIR)/$(1) && timeout 300 ./Vscan +verilator+rand+reset+2 +verilator+seed+1 +pattern=pattern.mem +dump=dump.txt > run.log 2>&1) \
  || { tail -5 $(SCAN_DIR)/$(1)/run.log; echo "scan shift: the simulation of $(1) failed"; exit 1; }; \
  python3 scripts/scan_shift.py check $(2) --dump $(SCAN_DIR)/$(1)/dump.txt --pattern $(SCAN_DIR)/$(1)/pattern.mem | tee $(SCAN_DIR)/$(1)/report.txt

scan-shift: $(foreach level,$(LEVELS),scan-shift-$(level))
scan-shift-%: $(SCAN_DIR)/%/Vscan
	@$(call scan_shift_run,$*,$(call scan_lists,$*))

# the check must fail on a bank netlist whose chains 5 and 6 cross; chain 5 and one other fail
# (which other depends on the stitch)
$(SCAN_DIR)/case/final.v: $(call layout,dir_bank)/final.v $(call layout,dir_bank)/scan_chains.txt tests/cases/scan_swap_inputs.py
	@mkdir -p $(@D)
	@python3 tests/cases/scan_swap_inputs.py $< $(call layout,dir_bank)/scan_chains.txt $@
$(eval $(call scan_bench,case,dir_bank,$(SCAN_DIR)/case/final.v,--chains $(call layout,dir_bank)/scan_chains.txt))

scan-shift-case: $(SCAN_DIR)/case/Vscan
	@if ($(call scan_shift_run,case,--chains $(call layout,dir_bank)/scan_chains.txt)); then echo "scan shift: the crossed chains went unseen"; exit 1; fi
	@grep -Eq "^chain +5 .*FAIL" $(SCAN_DIR)/case/report.txt && grep -q "12 of 14 chains pass, 2 fail" $(SCAN_DIR)/case/report.txt
	@echo "scan shift: the crossed chains are found"
.PHONY: scan-shift scan-shift-case

# four-state start of the top: control outputs known from power-up on
XCHECK_DIR := $(CHECK_DIR)/xcheck
XCHECK_TOP := betelgeuse_dir_xcheck_tb
XCHECK_SOURCES = $(SIM_RTL) $(SIM_MODELS) tb/betelgeuse_dir_xcheck_tb.sv

# $(1) folder, $(2) sources; only the bench's closing line passes
xcheck_run = mkdir -p $(1) && printf '%s\n' $(2) > $(1)/files.f \
  && { $(call four_state_run,$(1)/files.f,$(XCHECK_TOP),$(1)/run.log); status=$$?; grep -E "^(XCHECK|xcheck)" $(1)/run.log; \
       [ $$status -eq 0 ] && [ "$$(tail -n 1 $(1)/run.log)" = "XCHECK PASS" ] && ! grep -q "XCHECK FAIL" $(1)/run.log; }

xcheck:
	@$(call xcheck_run,$(XCHECK_DIR)/design,$(XCHECK_SOURCES))

# the check must fail on the top with the acknowledgment credit count left out of the reset
xcheck-case:
	@if $(call xcheck_run,$(XCHECK_DIR)/case,$(patsubst %/top_ack.sv,tests/cases/top_ack_no_reset.sv,$(XCHECK_SOURCES))); then \
	  echo "xcheck: the register without reset went unseen"; exit 1; fi
	@grep -q "^XCHECK FAIL: ack_credit is x at .* after reset" $(XCHECK_DIR)/case/run.log
	@echo "xcheck: the register without reset is found"
.PHONY: xcheck xcheck-case

# equivalence of the synthesized bank, and of the placed one that the layout stages name
equivalence-bank: $(BUILD)/dir_bank/equivalence_synth/pass $(if $(BANK_PLACED_NETLIST),$(BUILD)/dir_bank/equivalence_placed/pass)
.PHONY: equivalence-bank equivalence-bank-fault

# sign-off: a whole run of one configuration, the partitions' side by side and then the tops', and
# a release run on the same layouts, which compares its figures with the record that make signoff
# writes. The ECO's configurations run beside the frozen design's.
SIGNOFF_PARTITIONS := $(PARTITIONS) dir_bank_eco
SIGNOFF_TOPS := $(TOP) $(TOP)_eco
SIGNOFF_THREADS ?= 5
SIGNOFF_THREADS_$(TOP) ?= 7
SIGNOFF_THREADS_$(TOP)_eco ?= 7
SIGNOFF_FLAGS ?=
signoff_threads = $(or $(SIGNOFF_THREADS_$(1)),$(SIGNOFF_THREADS))

signoff-%: FORCE
	signoff run signoff/$*.toml -j $(call signoff_threads,$*) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$*

signoff-partitions: FORCE
	@$(MAKE) --no-print-directory -j3 $(foreach partition,$(SIGNOFF_PARTITIONS),signoff-$(partition))

signoff-tops: FORCE
	@$(MAKE) --no-print-directory -j2 $(foreach top,$(SIGNOFF_TOPS),signoff-$(top))

release-%: FORCE
	signoff run signoff/$*.toml -j $(call signoff_threads,$*) --release --out $(BUILD)/release/$*

release: FORCE
	@$(MAKE) --no-print-directory -j3 $(foreach partition,$(SIGNOFF_PARTITIONS),release-$(partition))
	@$(MAKE) --no-print-directory -j2 $(foreach top,$(SIGNOFF_TOPS),release-$(top))
.PHONY: signoff-partitions signoff-tops release

# constraints against the limits, on the placed layout where the flow made one, else on the netlist
early_input = $(or $(EARLY_INPUT_$(1)),$(BUILD)/$(1)/synth/synth.v)
early: $(foreach level,$(LEVELS),early-$(level))
early-%: FORCE
	@$(MAKE) --no-print-directory $(call early_input,$*)
	signoff run signoff/$*.toml -j $(THREADS) --early $(call early_input,$*) --out $(BUILD)/signoff/$*.early
.PHONY: early

# CI: every step runs, and the last line counts them
CI_STEPS = tools-check sim-four-state relay-seeds xcheck xcheck-case $(foreach level,$(LEVELS),ci-design-$(level)) $(CI_LAYOUT_STEPS) layout-check-case vt-report-case equivalence-bank equivalence-bank-fault $(foreach level,$(LEVELS),early-$(level)) \
  eco-sources ci-design-dir_bank_eco ci-design-$(TOP)_eco eco-vector-window vector-window-case grant-hit-case \
  read-after-grant-case vector-window-joiner-case write-spread-case recall-order-case

ci-design-%: FORCE
	signoff run signoff/$*.toml -j $(CI_THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/$*.ci

# $(1) steps; every step runs, and the last line counts them
define run_steps
@passed=0; failed=0; \
for step in $(1); do \
  echo "=== $$step"; \
  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "=== $$step passed"; \
  else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
done; \
echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]
endef

# CI runs alone on the machine: make ci runs its steps side by side, CI_JOBS at a time, and
# every tool that a step starts takes CI_THREADS threads (CI_THREADS_STEP for one step). The
# longest steps start first, and each step's output goes to its own log in build/ci as it
# runs, printed whole when the step ends.
CI_JOBS ?= 4
CI_THREADS ?= 3
CI_THREADS_ci-design-$(TOP) ?= 6
CI_THREADS_ci-design-$(TOP)_eco ?= 6
CI_FIRST = ci-design-$(TOP) ci-design-$(TOP)_eco ci-design-dir_bank ci-design-dir_bank_eco ci-design-dir_pool relay-seeds early-dir_bank early-dir_pool early-$(TOP)
CI_DIR := $(BUILD)/ci

# a step that reads what another step builds waits for it, so that no two steps write the
# same files; the bank's placed database and the simulator's file list are built once
CI_AFTER_relay-seeds := sim-four-state
CI_AFTER_$(BUILD)/dir_bank/layout_check.txt := $(BUILD)/dir_bank/place.odb
CI_AFTER_equivalence-bank := $(BUILD)/dir_bank/place.odb
CI_AFTER_equivalence-bank-fault := $(BUILD)/dir_bank/place.odb
CI_AFTER_early-dir_bank := $(BUILD)/dir_bank/place.odb
CI_AFTER_early-dir_pool := $(BUILD)/dir_pool/layout_check.txt
CI_AFTER_ci-design-dir_bank_eco := eco-sources
CI_AFTER_ci-design-$(TOP)_eco := eco-sources
CI_AFTER_eco-vector-window := eco-sources
CI_AFTER_grant-hit-case := eco-sources
CI_AFTER_read-after-grant-case := eco-sources
CI_AFTER_vector-window-joiner-case := eco-sources
CI_AFTER_write-spread-case := eco-sources
CI_AFTER_recall-order-case := write-spread-case

ci_log = $(CI_DIR)/$(subst /,_,$(1))
ci_threads = $(or $(CI_THREADS_$(1)),$(CI_THREADS))

# $(1) step; its recipe always succeeds and leaves the verdict and seconds for the count
define ci_step
ci-step/$(1): $(foreach step,$(filter $(CI_STEPS),$(CI_AFTER_$(1))),ci-step/$(step))
	@mkdir -p $(CI_DIR)
	@start=$$$$(date +%s); \
	if $(MAKE) --no-print-directory --no-keep-going --output-sync=none $(1) THREADS=$(call ci_threads,$(1)) CI_THREADS=$(call ci_threads,$(1)) \
	  < /dev/null > $(call ci_log,$(1)).log 2>&1; then verdict=passed; else verdict=FAILED; fi; \
	echo "$$$$verdict $$$$(($$$$(date +%s) - start))" > $(call ci_log,$(1)).result
	@read -r verdict seconds < $(call ci_log,$(1)).result; \
	echo "=== $(1)"; cat $(call ci_log,$(1)).log; echo "=== $(1) $$$$verdict ($$$$seconds s)"
.PHONY: ci-step/$(1)
endef

$(foreach step,$(CI_STEPS),$(eval $(call ci_step,$(step))))

# a step without a verdict, whose run never started or was cut short, counts as failed
ci:
	@rm -rf $(CI_DIR)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory --keep-going -j $(CI_JOBS) --output-sync=target \
	  $(addprefix ci-step/,$(filter $(CI_STEPS),$(CI_FIRST)) $(filter-out $(CI_FIRST),$(CI_STEPS))); \
	passed=0; failed=0; \
	echo "=== $(words $(CI_STEPS)) steps in $$(($$(date +%s) - start)) s, $(CI_JOBS) at a time"; \
	for step in $(CI_STEPS); do \
	  read -r verdict seconds 2> /dev/null < $(CI_DIR)/$${step//\//_}.result || { verdict=FAILED; seconds=-; }; \
	  printf '%-8s %6s s  %s\n' $$verdict $$seconds $$step; \
	  if [ "$$verdict" = passed ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]
.PHONY: ci

# every level from its sources to GDS and views, the whole sign-off of each (partitions first,
# since the top's run asks for their passed runs), then the project's own checks of the layout
LAYOUT_CHECKS := flat-timing flat-timing-case port-budgets port-budgets-case port-slack clock-report clock-report-case \
  vt-report vt-report-case scan-shift scan-shift-case xcheck xcheck-case reset-tree handoff handoff-case \
  view-timing view-timing-case
SIGNOFF_STEPS = relay-seeds $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.gds) $(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/views/done) \
  $(foreach level,$(LEVELS),$(BUILD)/$(level)/layout_check.txt) \
  eco-sources eco-relay-seeds eco-vector-window vector-window-case grant-hit-case read-after-grant-case vector-window-joiner-case \
  write-spread-case recall-order-case eco-start eco-layout eco-abstract eco-abstract-case eco-equivalence \
  signoff-partitions signoff-tops \
  $(LAYOUT_CHECKS) $(addprefix eco-,$(LAYOUT_CHECKS))

# the whole runs write their figures into runs/signoff.csv
signoff: export SIGNOFF_FLAGS := --record
signoff:
	$(call run_steps,$(SIGNOFF_STEPS))
.PHONY: signoff

include flow/handoff.mk

# reference model
model:
	$(MAKE) -C model
.PHONY: model
