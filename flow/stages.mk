# layout stages: floorplan, power grid, scan and placement of each level
OPENROAD ?= openroad
FLOW_SCRIPTS := flow/load.tcl flow/checks.tcl

level_block_views = $(if $(filter $(TOP),$(1)),$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/views/$(p).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(p)/views/$(p)_$(corner).lib)))

stage_env = FLOW_DIR=flow BUILD=$(BUILD) PLATFORM_DIR=$(PLATFORM_DIR) \
  LEVEL=$(1) RESULTS=$(or $(2),$(BUILD)/$(1)) NETLIST=$(or $(2),$(BUILD)/$(1))/synth/synth.v SDC=$(call level_sdc,$(1),func) \
  TECH_LEF=$(TECH_LEF) CELL_LEFS="$(SC_LEF_FILES)" MACRO_LEFS="$(MACRO_LEF_FILES)" \
  LIBS="$(LIB_FILES_SS)" MACRO_LIBS="$(MACRO_LIB_FILES)" DONT_USE="$(DONT_USE)"

# stages that repair hold load the slow and the fast corner side by side; options of the
# tree builder beyond OpenROAD's come from the tool's make include (PNR_CTS_ARGS)
CORNER_STAGES := cts route repair finish
corner_env = $(if $(filter $(CORNER_STAGES),$(1)),CORNERS="SS FF" LIBS= MACRO_LIBS= \
  LIBS_SS="$(LIB_FILES_SS)" LIBS_FF="$(LIB_FILES_FF)" CORNER_MACRO_LIBS="$(MACRO_LIB_FILES)" CTS_TOOL_ARGS="$(PNR_CTS_ARGS)")

# constraints enter at placement; the top's settings source its partition clock step
stage_inputs = $(call level_block_views,$(2)) $(if $(filter $(TOP),$(2)),flow/partition_clocks.tcl scripts/port_groups.tcl $(foreach p,$(PARTITIONS),$(call level_sdc,$(p),func)) $(if $(filter place,$(1)),flow/reset_tree.tcl)) $(if $(filter floorplan,$(1)),flow/outline_$(if $(filter $(TOP),$(2)),top,partition).tcl) \
  $(if $(filter place $(CORNER_STAGES),$(1)),$(call level_sdc,$(2),func)) $(if $(filter $(CORNER_STAGES),$(1)),flow/corners.tcl)

# $(1) stage, $(2) the file it starts from, $(3) the database it writes if not named after the stage
define flow_stage
$(BUILD)/%/$(or $(3),$(1)).odb: $(BUILD)/%/$(1).sha
	@echo "layout: $$* $(1)"
	@$$(call stage_env,$$*) $(call corner_env,$(1)) $(PNR) -threads $(THREADS) -exit flow/$(1).tcl > $(BUILD)/$$*/$(1).log 2>&1 || { tail -30 $(BUILD)/$$*/$(1).log; exit 1; }

$(BUILD)/%/$(1).sha: $(2) FORCE
	$$(call stamp,$$< flow/$(1).tcl flow/$$*.tcl $(FLOW_SCRIPTS) $$(call stage_inputs,$(1),$$*),$$@,$(if $(filter cts,$(1)),$$(PNR_CTS_ARGS)))
endef

$(eval $(call flow_stage,floorplan,$(BUILD)/%/synth/synth.v))
$(eval $(call flow_stage,pdn,$(BUILD)/%/floorplan.odb))
$(eval $(call flow_stage,scan_swap,$(BUILD)/%/pdn.odb))
$(eval $(call flow_stage,scan_stitch,$(BUILD)/%/scan_swap.odb))
$(eval $(call flow_stage,place,$(BUILD)/%/scan_stitch.odb))

$(eval $(call flow_stage,cts,$(BUILD)/%/place.odb))
$(eval $(call flow_stage,route,$(BUILD)/%/cts.odb))
$(eval $(call flow_stage,repair,$(BUILD)/%/route.odb))
$(eval $(call flow_stage,finish,$(BUILD)/%/repair.odb,final))

$(BUILD)/%/place.def: $(BUILD)/%/place.odb ;
$(BUILD)/%/place.v: $(BUILD)/%/place.odb ;

# abstract and timing views of a routed partition, one corner a session
VIEW_CORNERS := SS TT FF
$(BUILD)/%/views/views.sha: $(BUILD)/%/final.odb flow/block_views.tcl FORCE
	$(call stamp,$< flow/block_views.tcl $(FLOW_SCRIPTS) $(call level_sdc,$*,func),$@)

# $(1) level, $(2) corner, $(3) the layout's folder if not the level's own
define view_corner
@echo "layout: $(1) views $(2)"
@$(call stage_env,$(1),$(3)) LIBS="$(LIB_FILES_$(2))" CORNER=$(2) $(PNR) -threads $(THREADS) -exit flow/block_views.tcl > $(or $(3),$(BUILD)/$(1))/views_$(2).log 2>&1 || { tail -30 $(or $(3),$(BUILD)/$(1))/views_$(2).log; exit 1; }

endef

$(BUILD)/%/views/done: $(BUILD)/%/views/views.sha
	$(foreach corner,$(VIEW_CORNERS),$(call view_corner,$*,$(corner)))
	@touch $@

$(BUILD)/%/final.def: $(BUILD)/%/final.odb ;
$(BUILD)/%/final.v: $(BUILD)/%/final.odb ;

# layout of a level: the kit's cells, at the top the partitions' own layouts; the SRAMs have none
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
$(BUILD)/%/gds.sha: FORCE
	$(call stamp,flow/gds_merge.py,$@,$(GDS_PYTHON))

# $(1) level, $(2) DEF, $(3) folder, $(4) the blocks' LEF, $(5) the blocks' GDS
define gds_merge
@echo "layout: $(1) gds"
@$(GDS_PYTHON) flow/gds_merge.py --def $(2) --top $(1) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
  --lef $(TECH_LEF) $(SC_LEF_FILES) $(MACRO_LEF_FILES) $(4) --gds $(GDS_FILES) $(5) \
  --blackbox $(MACRO_NAMES) --out $(3)/final.gds.new > $(3)/gds.log 2>&1 || { cat $(3)/gds.log; exit 1; }
@mv $(3)/final.gds.new $(3)/final.gds
@tail -1 $(3)/gds.log
endef

$(BUILD)/%/final.gds: $(BUILD)/%/final.def $(BUILD)/%/gds.sha
	$(call gds_merge,$*,$<,$(BUILD)/$*,$(filter %.lef,$(call level_block_views,$*)),$(if $(filter $(TOP),$*),$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/final.gds)))
$(BUILD)/$(TOP)/final.gds: $(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/final.gds)

# floorplan and scan targets of the placed design
$(BUILD)/%/layout_check.txt: $(BUILD)/%/place.def scripts/check_layout.tcl flow/%.tcl signoff/%.limits.toml
	@$(call stage_env,$*) MACRO_LEFS="$(MACRO_LEF_FILES) $(filter %.lef,$(call level_block_views,$*))" \
	  DEF=$< CHAINS=$(BUILD)/$*/scan_chains.txt REPORT=$@.new \
	  $(OPENROAD) -no_init -exit scripts/check_layout.tcl > $(BUILD)/$*/layout_check.log 2>&1 || { cat $(BUILD)/$*/layout_check.log; exit 1; }
	@mv $@.new $@
	@cat $@

$(BUILD)/$(TOP)/layout_check.txt: flow/partition_clocks.tcl

# the top's spine as laid out in SPINE_LAYOUT: nets across the cuts, tracks and density of its
# squares, cells by unit and kind. The layout is measured as it stands, not brought up to date.
SPINE_LAYOUT ?= $(BUILD)
spine_measure_env = TECH_LEF=$(TECH_LEF) CELL_LEFS="$(SC_LEF_FILES)" \
  MACRO_LEFS="$(MACRO_LEF_FILES) $(foreach p,$(PARTITIONS),$(SPINE_LAYOUT)/$(p)/views/$(p).lef)"

spine-measure:
	@mkdir -p $(BUILD)/$(TOP)
	@$(spine_measure_env) DEF=$(SPINE_LAYOUT)/$(TOP)/final.def REPORT=$(BUILD)/$(TOP)/spine_measure.txt \
	  $(OPENROAD) -no_init -exit scripts/spine_measure.tcl > $(BUILD)/$(TOP)/spine_measure.log 2>&1 \
	  || { tail -20 $(BUILD)/$(TOP)/spine_measure.log; exit 1; }
	@$(spine_measure_env) DEF=$(SPINE_LAYOUT)/$(TOP)/place.def SPINE_PARTS="cells density" REPORT=$(BUILD)/$(TOP)/spine_measure_place.txt \
	  $(OPENROAD) -no_init -exit scripts/spine_measure.tcl > $(BUILD)/$(TOP)/spine_measure_place.log 2>&1 \
	  || { tail -20 $(BUILD)/$(TOP)/spine_measure_place.log; exit 1; }
	@echo "spine measure: $(BUILD)/$(TOP)/spine_measure.txt (routed), $(BUILD)/$(TOP)/spine_measure_place.txt (placed)"
.PHONY: spine-measure

# the layout check rejects the bad case kept in tests/cases
layout-check-case:
	@$(call stage_env,dir_bank) DEF=tests/cases/layout_bad_bank.def CHAINS=tests/cases/layout_bad_bank_chains.txt REPORT=$(BUILD)/layout_check_case.txt \
	  $(OPENROAD) -no_init -exit scripts/check_layout.tcl > $(BUILD)/layout_check_case.log 2>&1; status=$$?; \
	  cat $(BUILD)/layout_check_case.txt; test $$status -ne 0 && echo "layout check: the bad case is rejected"
.PHONY: layout-check-case

# pictures of the placed and the routed design
define picture_rule
$(BUILD)/%/$(1).png: $(BUILD)/%/$(1).def flow/picture.tcl
	@QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(SC_LEF_FILES)" \
	  MACRO_LEFS="$(MACRO_LEF_FILES) $$(filter %.lef,$$(call level_block_views,$$*))" DEF=$$< IMAGE=$$@ \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(BUILD)/$$*/picture_$(1).log 2>&1 || { tail $(BUILD)/$$*/picture_$(1).log; exit 1; }
endef
$(eval $(call picture_rule,place))
$(eval $(call picture_rule,final))

views-%: $(BUILD)/%/views/done ;
floorplan-%: $(BUILD)/%/pdn.odb ;
place-%: $(BUILD)/%/place.odb
	@cat $(BUILD)/$*/place_summary.txt
layout-check-%: $(BUILD)/%/layout_check.txt ;
picture-%: $(BUILD)/%/place.png ;
route-%: $(BUILD)/%/final.odb
	@cat $(BUILD)/$*/final_summary.txt
gds-%: $(BUILD)/%/final.gds ;
final-picture-%: $(BUILD)/%/final.png ;

# what other rules take from the layout
CI_LAYOUT_STEPS := $(BUILD)/dir_bank/place.odb $(BUILD)/dir_bank/layout_check.txt $(BUILD)/dir_pool/layout_check.txt
BANK_PLACED_NETLIST := $(BUILD)/dir_bank/place.v
EARLY_INPUT_dir_bank := $(BUILD)/dir_bank/place.def
EARLY_INPUT_dir_pool := $(BUILD)/dir_pool/place.def

# the top is laid out around the partitions' abstracts
$(BUILD)/$(TOP)/floorplan.sha: $(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/views/done)

# flat timing across the partitions: every level's routed netlist and extracted wires, both modes.
# The banks' tag SRAM has a typical view only, so its read paths through tag compare and hit select
# take the 10 % of the bank's constraints.
FLAT_CORNERS := SS FF
FLAT_TAG_SRAM := fakeram_256x128
FLAT_TAG_REGISTERS := u_lookup.set_hit* u_lookup.op_vector_read*
FLAT_SRAM_DERATE := 0.10
flat_timing_env = TOP=$(TOP) CORNERS="$(FLAT_CORNERS)" TAG_SRAM=$(FLAT_TAG_SRAM) TAG_REGISTERS="$(FLAT_TAG_REGISTERS)" \
  SRAM_DERATE=$(FLAT_SRAM_DERATE) \
  $(foreach corner,$(FLAT_CORNERS),LIBS_$(corner)="$(LIB_FILES_$(corner)) $(MACRO_LIB_FILES)") \
  NETLISTS="$(foreach level,$(LEVELS),$(call layout,$(level))/final.v)" \
  PARASITICS="$(foreach level,$(LEVELS),$(level) $(call layout,$(level))/final.spef)"
FLAT_MODES = func $(call level_sdc,$(TOP),func) shift $(call level_sdc,$(TOP),shift)

flat-timing: $(foreach level,$(LEVELS),$(call layout,$(level))/final.odb)
	@$(flat_timing_env) MODES="$(FLAT_MODES)" REPORT=$(call report_dir,$(TOP))/flat_timing.rpt \
	  $(PNR) -threads $(THREADS) -exit scripts/flat_timing.tcl > $(call report_dir,$(TOP))/flat_timing.log 2>&1 \
	  || { grep -E "^FAIL|^Error" $(call report_dir,$(TOP))/flat_timing.log; exit 1; }
	@cat $(call report_dir,$(TOP))/flat_timing.rpt

# the flat timing rejects the case in tests/cases, whose setup uncertainty leaves no period
flat-timing-case: $(foreach level,$(LEVELS),$(call layout,$(level))/final.odb)
	@$(flat_timing_env) MODES="func tests/cases/flat_timing_no_period.sdc" REPORT=$(CHECK_DIR)/flat_timing_case.rpt \
	  $(PNR) -threads $(THREADS) -exit scripts/flat_timing.tcl > $(CHECK_DIR)/flat_timing_case.log 2>&1; status=$$?; \
	  grep -E "^FAIL" $(CHECK_DIR)/flat_timing_case.log | head -5; \
	  test $$status -ne 0 && grep -q "^FAIL: .*setup.* ps from" $(CHECK_DIR)/flat_timing_case.log && echo "flat timing: the bad case is rejected"
.PHONY: flat-timing flat-timing-case

# equivalent port delays of every partition pin in the flat layout, the measure behind the partitions' budgets
port_budget_env = TOP=$(TOP) LIBS="$(LIB_FILES_SS) $(MACRO_LIB_FILES)" SDC=$(call level_sdc,$(TOP),func) \
  NETLISTS="$(foreach level,$(LEVELS),$(call layout,$(level))/final.v)" \
  PARASITICS="$(foreach level,$(LEVELS),$(level) $(call layout,$(level))/final.spef)"

port-budgets: $(foreach level,$(LEVELS),$(call layout,$(level))/final.odb)
	@$(port_budget_env) PORT_GROUPS=scripts/port_groups.tcl REPORT=$(call report_dir,$(TOP))/port_budgets.rpt \
	  $(PNR) -threads $(THREADS) -exit scripts/port_budget_report.tcl > $(call report_dir,$(TOP))/port_budgets.log 2>&1 \
	  || { grep -E "^FAIL|^Error" $(call report_dir,$(TOP))/port_budgets.log; exit 1; }
	@sed -n '1,/^per pin/p' $(call report_dir,$(TOP))/port_budgets.rpt

# the report rejects a group list that leaves the pool's lanes out
port-budgets-case: $(foreach level,$(LEVELS),$(call layout,$(level))/final.odb)
	@$(port_budget_env) PORT_GROUPS=tests/cases/port_groups_without_lanes.tcl REPORT=$(CHECK_DIR)/port_budgets_case.rpt \
	  $(PNR) -threads $(THREADS) -exit scripts/port_budget_report.tcl > $(CHECK_DIR)/port_budgets_case.log 2>&1; status=$$?; \
	  grep -m3 "^FAIL" $(CHECK_DIR)/port_budgets_case.log; \
	  test $$status -ne 0 && grep -q "^FAIL: .*pq0_valid (input) is in no port group" $(CHECK_DIR)/port_budgets_case.log && echo "port budgets: the bad case is rejected"
	@mkdir -p $(CHECK_DIR)/port_budgets_tight
	@sed 's/-max 800 \$$pool_outputs/-max 500 $$pool_outputs/' constraints/dir_bank_func.sdc > $(CHECK_DIR)/port_budgets_tight/dir_bank_func.sdc
	@cp constraints/dir_pool_func.sdc $(CHECK_DIR)/port_budgets_tight/
	@grep -q -- "-max 500 \$$pool_outputs" $(CHECK_DIR)/port_budgets_tight/dir_bank_func.sdc
	@$(port_budget_env) PORT_GROUPS=scripts/port_groups.tcl BUDGET_DIR=$(CHECK_DIR)/port_budgets_tight REPORT=$(CHECK_DIR)/port_budgets_tight.rpt \
	  $(PNR) -threads $(THREADS) -exit scripts/port_budget_report.tcl > $(CHECK_DIR)/port_budgets_tight.log 2>&1; status=$$?; \
	  grep -m3 "^FAIL" $(CHECK_DIR)/port_budgets_tight.log; \
	  test $$status -ne 0 && grep -q "^FAIL: dir_bank .* over its budget of 500 ps" $(CHECK_DIR)/port_budgets_tight.log && echo "port budgets: the pool outputs held to 500 ps are rejected"
.PHONY: port-budgets port-budgets-case

# each port group's worst slack in the partition's own layout and constraints
port-slack: $(foreach partition,$(PARTITIONS),$(call layout,$(partition))/final.odb)
	@$(foreach partition,$(PARTITIONS),LEVEL=$(partition) NETLIST=$(call layout,$(partition))/final.v SPEF=$(call layout,$(partition))/final.spef \
	  SDC=$(call level_sdc,$(partition),func) LIBS="$(LIB_FILES_SS) $(MACRO_LIB_FILES)" PORT_GROUPS=scripts/port_groups.tcl \
	  REPORT=$(call layout,$(partition))/port_slack.rpt $(PNR) -threads $(THREADS) -exit scripts/partition_port_slack.tcl \
	  > $(call layout,$(partition))/port_slack.log 2>&1 || { grep -E "^FAIL|^Error" $(call layout,$(partition))/port_slack.log; exit 1; }; \
	  cat $(call layout,$(partition))/port_slack.rpt;)
.PHONY: port-slack

# the top's asynchronous reset net: its buffers and loads with their places and arrivals
RESET_TREE_CORNERS := SS FF
reset-tree: $(call layout,$(TOP))/final.odb
	@$(foreach corner,$(RESET_TREE_CORNERS),DATABASE=$(call layout,$(TOP))/final.odb NETLIST=$(call layout,$(TOP))/final.v \
	  SPEF=$(call layout,$(TOP))/final.spef SDC=$(call level_sdc,$(TOP),func) CORNER=$(corner) PORT=rst_n \
	  LIBS="$(LIB_FILES_$(corner)) $(MACRO_LIB_FILES) $(foreach p,$(PARTITIONS),$(call layout,$(p))/views/$(p)_$(corner).lib)" \
	  REPORT=$(call report_dir,$(TOP))/reset_tree_$(corner).rpt $(PNR) -threads $(THREADS) -exit scripts/reset_tree.tcl \
	  > $(call report_dir,$(TOP))/reset_tree_$(corner).log 2>&1 || { grep -E "^FAIL|^Error" $(call report_dir,$(TOP))/reset_tree_$(corner).log; exit 1; };)
	@cat $(call report_dir,$(TOP))/reset_tree_SS.rpt
.PHONY: reset-tree

# clock arrival across the levels: the flat hierarchy at each corner, and each partition alone
# against the mean arrival that its views claim, one corner a session. A partition's register mean
# may lie half the tree's skew limit from the top's, and a view's claim is held within a quarter
# of that, since its error moves the partition's registers against the top's.
CLOCK_CORNERS := SS FF
CLOCK_MEAN_LIMIT := 20
CLOCK_VIEW_TOLERANCE := 5
CLOCK_DIR := $(call report_dir,$(TOP))/clock_report
clock_env = CORNER=$(1) LIBS="$(LIB_FILES_$(1)) $(MACRO_LIB_FILES)" SRAMS="$(MACRO_NAMES)" \
  MEAN_LIMIT=$(CLOCK_MEAN_LIMIT) VIEW_TOLERANCE=$(CLOCK_VIEW_TOLERANCE)
flat_clock_env = $(call clock_env,$(1)) LEVEL=$(TOP) SDC=$(call level_sdc,$(TOP),func) \
  NETLISTS="$(foreach level,$(LEVELS),$(call layout,$(level))/final.v)" \
  PARASITICS="$(foreach level,$(LEVELS),$(level) $(call layout,$(level))/final.spef)"
alone_clock_env = $(call clock_env,$(2)) LEVEL=$(1) SDC=$(call level_sdc,$(1),func) \
  DATABASE=$(call layout,$(1))/final.odb SPEF=$(call layout,$(1))/final.spef VIEW_LOG=$(call layout,$(1))/views_$(2).log

# $(1) environment, $(2) report section; a session that stops early leaves a FAIL line
clock_session = $(1) REPORT=$(2).rpt $(PNR) -threads $(THREADS) -exit scripts/clock_report.tcl > $(2).log 2>&1 \
  || { status=1; test -s $(2).rpt || echo "FAIL session $(notdir $(2)) stopped: $$(grep -m1 -E '^(Error|FAIL)' $(2).log)" > $(2).rpt; };

clock_sections := $(foreach corner,$(CLOCK_CORNERS),$(TOP)_$(corner) $(foreach partition,$(PARTITIONS),$(partition)_$(corner)))

clock-report: $(foreach level,$(LEVELS),$(call layout,$(level))/final.odb)
	@rm -rf $(CLOCK_DIR)
	@mkdir -p $(CLOCK_DIR)
	@status=0; \
	$(foreach corner,$(CLOCK_CORNERS),$(call clock_session,$(call flat_clock_env,$(corner)),$(CLOCK_DIR)/$(TOP)_$(corner)) \
	  $(foreach partition,$(PARTITIONS),$(call clock_session,$(call alone_clock_env,$(partition),$(corner)),$(CLOCK_DIR)/$(partition)_$(corner)))) \
	for section in $(clock_sections); do cat $(CLOCK_DIR)/$$section.rpt; echo; done > $(call report_dir,$(TOP))/clock_report.rpt; \
	failures=$$(grep -c "^FAIL" $(call report_dir,$(TOP))/clock_report.rpt); \
	if [ $$status -eq 0 ] && [ $$failures -eq 0 ]; then echo "clock report: PASS" >> $(call report_dir,$(TOP))/clock_report.rpt; \
	else echo "clock report: FAIL ($$failures failed items)" >> $(call report_dir,$(TOP))/clock_report.rpt; status=1; fi; \
	cat $(call report_dir,$(TOP))/clock_report.rpt; exit $$status

# the clock report rejects bank 2 clocked some 125 ps late at the top, and a bank timed at FF against its SS view
clock-report-case: $(foreach level,$(LEVELS),$(call layout,$(level))/final.odb)
	@rm -rf $(CHECK_DIR)/clock_report_case
	@mkdir -p $(CHECK_DIR)/clock_report_case
	@status=0; $(call clock_session,$(call flat_clock_env,SS) SDC=tests/cases/clock_late_bank2.sdc,$(CHECK_DIR)/clock_report_case/late_bank2) \
	  late=$$status; status=0; \
	  $(call clock_session,$(call alone_clock_env,dir_bank,SS) LIBS="$(LIB_FILES_FF) $(MACRO_LIB_FILES)",$(CHECK_DIR)/clock_report_case/bank_at_FF) \
	  corner=$$status; \
	  grep -h "^FAIL" $(CHECK_DIR)/clock_report_case/*.rpt; \
	  test $$late -ne 0 && grep -q "^FAIL SS u_bank2 register mean" $(CHECK_DIR)/clock_report_case/late_bank2.rpt \
	  && test $$corner -ne 0 && grep -q "^FAIL SS dir_bank alone .* against its view" $(CHECK_DIR)/clock_report_case/bank_at_FF.rpt \
	  && echo "clock report: both bad cases are rejected"
.PHONY: clock-report clock-report-case

# threshold flavours of every level's standard cells against the SLVT share of the specification
VT_SLVT_LIMIT := 28
vt_report = python3 scripts/vt_report.py --macros $(MACRO_NAMES) --limit $(VT_SLVT_LIMIT)

vt-report: $(foreach level,$(LEVELS),$(call layout,$(level))/final.odb)
	@$(vt_report) --top $(TOP) $(foreach level,$(LEVELS),--netlist $(level) $(call layout,$(level))/final.v) --report $(CHECK_DIR)/vt_report.rpt

# the share check rejects a small netlist with three of its five cells in SLVT
vt-report-case:
	@$(vt_report) --top vt_slvt_heavy --netlist vt_slvt_heavy tests/cases/vt_slvt_heavy.v --report $(CHECK_DIR)/vt_report_case.rpt; \
	  status=$$?; test $$status -eq 1 && grep -q "^FAIL vt_slvt_heavy SLVT 60.0%" $(CHECK_DIR)/vt_report_case.rpt && echo "vt report: the bad case is rejected"
.PHONY: vt-report vt-report-case

# the top's bump feed points, from its power grid into its sign-off configuration
bump-sources: $(BUILD)/$(TOP)/pdn.odb
	python3 scripts/bump_sources.py $(BUILD)/$(TOP)/bumps.toml signoff/$(TOP).toml
.PHONY: bump-sources
