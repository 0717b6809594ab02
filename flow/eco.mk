# ECOs of the routed bank of the frozen design. The patches in eco/ go into copies of rtl/ and
# tb/. Release 1.3's change is made gate by gate on the bank's routed database, which is the start
# of the later releases. From release 1.4 on, the change reads nets that carry no name in that
# database (run record eco_bank_2), so the bank is placed and routed again from the netlist of the
# copy with every change, with the frozen design's scripts and the start's pins. The top keeps its
# own layout, as the frozen design builds it, with the changed bank in its four places.
ECO_PATCHES_1.3 := eco/rtl.patch eco/tb.patch
ECO_PATCHES_1.4 := $(ECO_PATCHES_1.3) eco/rtl_1.4.patch eco/tb_1.4.patch
ECO_PATCHES := $(ECO_PATCHES_1.4) eco/rtl_1.5.patch eco/tb_1.5.patch
ECO_SOURCES_1.3 := $(ECO_DIR)/src_1.3
ECO_SOURCES_1.4 := $(ECO_DIR)/src_1.4
ECO_FIRST := $(ECO_DIR)/dir_bank_1.3
ECO_BANK := $(ECO_DIR)/dir_bank
ECO_TOP := $(ECO_DIR)/$(TOP)
ECO_START := $(BUILD)/dir_bank/final.odb

# patched copies, renewed when a source or a patch changes: $(1) folder, $(2) patches
define patched_copy
$(1)/done: $(1)/inputs.sha
	@rm -rf $(1).new
	@mkdir -p $(1).new
	@cp -r rtl tb $(1).new/
	@$$(foreach patch,$(2),patch -s -p1 -d $(1).new --no-backup-if-mismatch < $$(patch) &&) true
	@rm -rf $(1)/rtl $(1)/tb
	@mv $(1).new/rtl $(1).new/tb $(1)/
	@rm -rf $(1).new
	@touch $$@
	@echo "eco: rtl/ and tb/ patched into $(1)"

$(1)/inputs.sha: FORCE
	$$(call stamp,$$(wildcard rtl/* tb/*) $(2),$$@)
endef

# every change; and the RTL of releases 1.3 and 1.4 with the next release's tests, which must fail there
$(eval $(call patched_copy,$(ECO_SOURCES),$(ECO_PATCHES)))
$(eval $(call patched_copy,$(ECO_SOURCES_1.3),$(ECO_PATCHES_1.3) eco/tb_1.4.patch))
$(eval $(call patched_copy,$(ECO_SOURCES_1.4),$(ECO_PATCHES_1.4) eco/tb_1.5.patch))

eco-sources: $(ECO_SOURCES)/done $(ECO_SOURCES_1.3)/done $(ECO_SOURCES_1.4)/done
.PHONY: eco-sources

# a target of the ECO's copies: make eco-NAME runs make ECO=1 NAME once the copies are current
eco-%: $(ECO_SOURCES)/done FORCE
	@$(MAKE) --no-print-directory ECO=1 $*

# the patched bank synthesized alone: the netlist that the changed bank's layout starts from
ECO_BANK_RTL = $(patsubst rtl/%,$(ECO_SOURCES)/rtl/%,$(call json_files,designs/dir_bank.json,files))
$(ECO_BANK)/synth/synth.v: $(ECO_BANK)/synth/inputs.sha
	$(call synthesis,dir_bank,$(ECO_BANK_RTL))

$(ECO_BANK)/synth/inputs.sha: $(ECO_SOURCES)/done FORCE
	$(call synthesis_stamp,dir_bank,$(ECO_BANK_RTL))

# equivalence of the changed bank's netlist with the patched copy, beside the sign-off's own
EQUIVALENCE_RTL_equivalence := $(ECO_BANK_RTL)
$(eval $(call equivalence_rule,dir_bank,$(ECO_BANK)/final.v,equivalence,scan_out,$(ECO_BANK)))

eco-equivalence: $(ECO_SOURCES)/done
	@$(MAKE) --no-print-directory $(ECO_BANK)/equivalence/pass
.PHONY: eco-equivalence

# release 1.3's change on the routed bank of the frozen design.
# $(1) stage, $(2) the database it starts from, $(3) the database it writes if not named after the stage
define eco_stage
$(ECO_FIRST)/$(or $(3),eco_$(1)).odb: $(ECO_FIRST)/eco_$(1).sha
	@echo "eco: dir_bank $(1) (release 1.3)"
	@$$(call stage_env,dir_bank,$(ECO_FIRST)) $$(call corner_env,cts) START=$(2) \
	  $(PNR) -threads $(THREADS) -exit flow/eco_$(1).tcl > $(ECO_FIRST)/eco_$(1).log 2>&1 || { tail -30 $(ECO_FIRST)/eco_$(1).log; exit 1; }

$(ECO_FIRST)/eco_$(1).sha: $(2) FORCE
	$$(call stamp,$(2) flow/eco_$(1).tcl flow/dir_bank.tcl flow/corners.tcl $(FLOW_SCRIPTS) $(call level_sdc,dir_bank,func),$$@)
endef

$(eval $(call eco_stage,patch,$(ECO_START)))
$(eval $(call eco_stage,place,$(ECO_FIRST)/eco_patch.odb))
$(eval $(call eco_stage,repair,$(ECO_FIRST)/eco_place.odb))
$(eval $(call eco_stage,route,$(ECO_FIRST)/eco_repair.odb))
$(eval $(call eco_stage,finish,$(ECO_FIRST)/eco_route.odb,final))

$(ECO_FIRST)/final.def $(ECO_FIRST)/final.v $(ECO_FIRST)/final.spef: $(ECO_FIRST)/final.odb ;

# the start is release 1.3's routed bank, rebuilt here from the frozen design
ECO_FIRST_SHA256 ?= 4867321c1aecbbeb83943c0cd39c5af4d595510b9f420009a501ec9c02df2764
eco-start: $(ECO_FIRST)/final.odb
	@sha=$$(sha256sum $(ECO_FIRST)/final.def | cut -d' ' -f1); \
	  if [ "$$sha" != "$(ECO_FIRST_SHA256)" ]; then echo "FAIL eco start: $(ECO_FIRST)/final.def has sha256 $$sha, not release 1.3's $(ECO_FIRST_SHA256)"; exit 1; fi
	@echo "eco start: $(ECO_FIRST)/final.def equals release 1.3's routed bank, sha256 $(ECO_FIRST_SHA256)"
	@grep -E "^(added|removed|resized|moved|rerouted) " $(ECO_FIRST)/eco_changes.txt || true
.PHONY: eco-start

# what the change of release 1.4 needs from the routed bank of release 1.3, by register and net name;
# a record of why the bank is placed and routed again, run by hand, not by CI or make signoff
eco-trial: $(ECO_FIRST)/final.odb
	@$(call stage_env,dir_bank,$(ECO_FIRST)) START=$(ECO_FIRST)/final.odb REPORT=$(ECO_DIR)/trial.txt \
	  $(PNR) -threads $(THREADS) -exit flow/eco_trial.tcl > $(ECO_DIR)/trial.log 2>&1 || { tail -30 $(ECO_DIR)/trial.log; exit 1; }
	@cat $(ECO_DIR)/trial.txt
.PHONY: eco-trial

# the changed bank, placed and routed again from the patched netlist with the frozen design's
# floorplan, pin, macro, grid and stage scripts and constraints.
# $(1) stage, $(2) the files it starts from, $(3) the database it writes if not named after the
# stage, $(4) its script if not the frozen design's
define eco_flow_stage
$(ECO_BANK)/$(or $(3),$(1)).odb: $(ECO_BANK)/$(1).sha
	@echo "eco: dir_bank $(1)"
	@$$(call stage_env,dir_bank,$(ECO_BANK)) $(call corner_env,$(1)) START=$(ECO_FIRST)/final.def \
	  $(PNR) -threads $(THREADS) -exit flow/$(or $(4),$(1)).tcl > $(ECO_BANK)/$(1).log 2>&1 || { tail -30 $(ECO_BANK)/$(1).log; exit 1; }

$(ECO_BANK)/$(1).sha: $(2) FORCE
	$$(call stamp,$(2) flow/$(1).tcl $(if $(4),flow/$(4).tcl) flow/dir_bank.tcl $(FLOW_SCRIPTS) $$(call stage_inputs,$(1),dir_bank),$$@,$(if $(filter cts,$(1)),$$(PNR_CTS_ARGS)))
endef

# the floorplan takes the start layout's pins
$(eval $(call eco_flow_stage,floorplan,$(ECO_BANK)/synth/synth.v $(ECO_FIRST)/final.def,,eco_floorplan))
$(eval $(call eco_flow_stage,pdn,$(ECO_BANK)/floorplan.odb))
$(eval $(call eco_flow_stage,scan_swap,$(ECO_BANK)/pdn.odb))
$(eval $(call eco_flow_stage,scan_stitch,$(ECO_BANK)/scan_swap.odb))
$(eval $(call eco_flow_stage,place,$(ECO_BANK)/scan_stitch.odb))
$(eval $(call eco_flow_stage,cts,$(ECO_BANK)/place.odb))
$(eval $(call eco_flow_stage,route,$(ECO_BANK)/cts.odb))
$(eval $(call eco_flow_stage,repair,$(ECO_BANK)/route.odb))
$(eval $(call eco_flow_stage,finish,$(ECO_BANK)/repair.odb,final))

$(ECO_BANK)/place.def $(ECO_BANK)/place.v: $(ECO_BANK)/place.odb ;
$(ECO_BANK)/final.def $(ECO_BANK)/final.v $(ECO_BANK)/final.spef: $(ECO_BANK)/final.odb ;

# views of the changed bank, one corner a session
$(ECO_BANK)/views/views.sha: $(ECO_BANK)/final.odb flow/block_views.tcl FORCE
	$(call stamp,$< flow/block_views.tcl $(FLOW_SCRIPTS) $(call level_sdc,dir_bank,func),$@)

$(ECO_BANK)/views/done: $(ECO_BANK)/views/views.sha
	@mkdir -p $(@D)
	$(foreach corner,$(VIEW_CORNERS),$(call view_corner,dir_bank,$(corner),$(ECO_BANK)))
	@touch $@

$(ECO_BANK)/final.gds: $(ECO_BANK)/final.def $(BUILD)/dir_bank/gds.sha
	$(call gds_merge,dir_bank,$<,$(ECO_BANK))

# floorplan and scan targets of the placed bank
$(ECO_BANK)/layout_check.txt: $(ECO_BANK)/place.def scripts/check_layout.tcl flow/dir_bank.tcl signoff/dir_bank.limits.toml
	@$(call stage_env,dir_bank,$(ECO_BANK)) MACRO_LEFS="$(MACRO_LEF_FILES)" \
	  DEF=$< CHAINS=$(ECO_BANK)/scan_chains.txt REPORT=$@.new \
	  $(OPENROAD) -no_init -exit scripts/check_layout.tcl > $(ECO_BANK)/layout_check.log 2>&1 || { cat $(ECO_BANK)/layout_check.log; exit 1; }
	@mv $@.new $@
	@cat $@

# the top's GDS with the changed bank; the top's own layout is read where the frozen design writes it
$(ECO_TOP)/final.gds: $(BUILD)/$(TOP)/final.def $(ECO_BANK)/final.gds $(ECO_BANK)/views/done $(BUILD)/dir_pool/final.gds $(BUILD)/$(TOP)/gds.sha
	@mkdir -p $(ECO_TOP)
	$(call gds_merge,$(TOP),$<,$(ECO_TOP),$(ECO_BANK)/views/dir_bank.lef $(BUILD)/dir_pool/views/dir_pool.lef,$(ECO_BANK)/final.gds $(BUILD)/dir_pool/final.gds)

eco-layout: $(ECO_BANK)/final.gds $(ECO_BANK)/views/done $(ECO_BANK)/layout_check.txt $(ECO_TOP)/final.gds
.PHONY: eco-layout

# the ECO's sign-off configurations, from the frozen design's
eco-config:
	python3 scripts/eco_config.py --bank signoff/dir_bank.toml signoff/dir_bank_eco.toml \
	  --top signoff/$(TOP).toml signoff/$(TOP)_eco.toml --start $(ECO_FIRST)/final.def
.PHONY: eco-config

# the changed bank's abstract against the frozen one's: outline, pins and obstructions
eco-abstract: $(ECO_BANK)/views/done $(BUILD)/dir_bank/views/done
	@python3 scripts/abstract_compare.py --macro dir_bank $(BUILD)/dir_bank/views/dir_bank.lef $(ECO_BANK)/views/dir_bank.lef

# the comparison rejects an abstract with one pin moved by a track
eco-abstract-case: $(ECO_BANK)/views/done
	@mkdir -p $(ECO_DIR)/abstract_case
	@python3 tests/cases/lef_pin_moved.py $(ECO_BANK)/views/dir_bank.lef pq_valid 0.048 > $(ECO_DIR)/abstract_case/dir_bank.lef
	@if python3 scripts/abstract_compare.py --macro dir_bank $(BUILD)/dir_bank/views/dir_bank.lef $(ECO_DIR)/abstract_case/dir_bank.lef \
	  > $(ECO_DIR)/abstract_case/report.txt; then cat $(ECO_DIR)/abstract_case/report.txt; echo "abstract: the moved pin went unseen"; exit 1; fi
	@cat $(ECO_DIR)/abstract_case/report.txt
	@grep -q "^FAIL abstract pin pq_valid: differs" $(ECO_DIR)/abstract_case/report.txt \
	  && [ "$$(grep -c '^FAIL' $(ECO_DIR)/abstract_case/report.txt)" -eq 1 ] && echo "abstract: the moved pin is found"
.PHONY: eco-abstract eco-abstract-case

# release 1.5's need of free cycles in its present form, against its first form as the RTL patch
# held it at NEED_FORM_FIRST, proved equal register by register; by hand, outside make signoff
# and CI, since it reads the repository's history. Its case drops one free cycle and must fail.
NEED_FORM_FIRST ?= 05f6de3e35ece731677c3de8fc6a01944688145c
need-form-proof:
	@scripts/need_form_proof.sh $(ECO_DIR)/need_form $(NEED_FORM_FIRST)

need-form-proof-case:
	@mkdir -p $(ECO_DIR)
	@if scripts/need_form_proof.sh $(ECO_DIR)/need_form_case $(NEED_FORM_FIRST) mutate > $(ECO_DIR)/need_form_case.log 2>&1; then \
	  cat $(ECO_DIR)/need_form_case.log; echo "need form: the dropped free cycle went unseen"; exit 1; fi
	@cat $(ECO_DIR)/need_form_case.log
	@grep -q "^NEED FORM FAIL: the forms differ" $(ECO_DIR)/need_form_case.log && echo "need form: the dropped free cycle is found"
.PHONY: need-form-proof need-form-proof-case

# the vector window check on the frozen RTL, which must find DR33 in every run
VECTOR_WINDOW_CASE_DIR := $(BUILD)/vector_window_case
vector-window-case:
	@if $(MAKE) --no-print-directory vector-window ECO=0 VECTOR_WINDOW_DIR=$(VECTOR_WINDOW_CASE_DIR) > $(VECTOR_WINDOW_CASE_DIR).log 2>&1; then \
	  cat $(VECTOR_WINDOW_CASE_DIR).log; echo "vector window: the hits after their grant went unseen on the frozen RTL"; exit 1; fi
	@grep -E "^VECTOR WINDOW LATE" $(VECTOR_WINDOW_CASE_DIR).log | head -3
	@grep -q "^vector window: 0 passed, 6 failed" $(VECTOR_WINDOW_CASE_DIR).log \
	  && echo "vector window: the frozen RTL fails all six runs"
.PHONY: vector-window-case

# the bench's grant round on the frozen RTL, which must fail: the patched bench, the frozen
# design. The round alone is run, selected by its own test name.
GRANT_CASE_DIR := $(BUILD)/grant_hit_case
GRANT_CASE_SOURCES = $(call json_files,design.json,files) $(SIM_MODELS) $(patsubst tb/%,$(ECO_SOURCES)/tb/%,$(call json_files,design.json,bench files))

$(GRANT_CASE_DIR)/Vbench: $(ECO_SOURCES)/done $(call json_files,design.json,files)
	@mkdir -p $(@D)
	@printf '%s\n' $(GRANT_CASE_SOURCES) > $(@D)/files.f
	@echo "building the patched bench on the frozen RTL in Verilator"
	@$(call verilate_bench,$(@D)/files.f,--binary)

grant-hit-case: $(GRANT_CASE_DIR)/Vbench
	@if timeout 300 $< +verilator+quiet +test=grant_hit +period_ns=$(BENCH_PERIOD) > $(GRANT_CASE_DIR)/run.log 2>&1 \
	  && [ "$$(grep -v '^- ' $(GRANT_CASE_DIR)/run.log | tail -n 1)" = "BENCH PASS" ]; then \
	  grep "^grant hit" $(GRANT_CASE_DIR)/run.log; echo "grant hit: the frozen RTL passed the round"; exit 1; fi
	@grep -E "^grant hit|BENCH FAIL" $(GRANT_CASE_DIR)/run.log | head -3
	@grep -q "^BENCH FAIL grant hit: " $(GRANT_CASE_DIR)/run.log && echo "grant hit: the frozen RTL fails the round"
.PHONY: grant-hit-case

# the tests of release 1.4 on release 1.3's RTL, which must fail: the bench's read-after-grant round
# alone, and the widened vector window check with its rounds
READ_GRANT_CASE_DIR := $(ECO_DIR)/read_after_grant_case
READ_GRANT_CASE_SOURCES = $(patsubst rtl/%,$(ECO_SOURCES_1.3)/rtl/%,$(call json_files,design.json,files)) $(SIM_MODELS) \
  $(patsubst tb/%,$(ECO_SOURCES_1.3)/tb/%,$(call json_files,design.json,bench files))

$(READ_GRANT_CASE_DIR)/Vbench: $(ECO_SOURCES_1.3)/done
	@mkdir -p $(@D)
	@printf '%s\n' $(READ_GRANT_CASE_SOURCES) > $(@D)/files.f
	@echo "building the bench of release 1.4 on release 1.3's RTL in Verilator"
	@$(call verilate_bench,$(@D)/files.f,--binary)

read-after-grant-case: $(READ_GRANT_CASE_DIR)/Vbench
	@if timeout 300 $< +verilator+quiet +test=read_after_grant +period_ns=$(BENCH_PERIOD) > $(READ_GRANT_CASE_DIR)/run.log 2>&1 \
	  && [ "$$(grep -v '^- ' $(READ_GRANT_CASE_DIR)/run.log | tail -n 1)" = "BENCH PASS" ]; then \
	  grep "^read after grant" $(READ_GRANT_CASE_DIR)/run.log; echo "read after grant: release 1.3's RTL passed the round"; exit 1; fi
	@grep -m3 -E "^read after grant|BENCH FAIL" $(READ_GRANT_CASE_DIR)/run.log
	@grep -q "^BENCH FAIL read after grant: .* bound 14" $(READ_GRANT_CASE_DIR)/run.log && echo "read after grant: release 1.3's RTL fails the round"
.PHONY: read-after-grant-case

VECTOR_WINDOW_JOINER_DIR := $(ECO_DIR)/vector_window_joiner_case
vector-window-joiner-case: $(ECO_SOURCES_1.3)/done
	@if $(MAKE) --no-print-directory vector-window ECO=1 VECTOR_WINDOW_RTL=$(ECO_SOURCES_1.3)/rtl VECTOR_WINDOW_TB=$(ECO_SOURCES_1.3)/tb \
	  VECTOR_WINDOW_DIR=$(VECTOR_WINDOW_JOINER_DIR) > $(VECTOR_WINDOW_JOINER_DIR).log 2>&1; then \
	  cat $(VECTOR_WINDOW_JOINER_DIR).log; echo "vector window: the hits behind a joiner went unseen on release 1.3's RTL"; exit 1; fi
	@grep -m4 -E "^VECTOR WINDOW MISS .* waits behind add-sharers|^vector window: [0-9]+ passed" $(VECTOR_WINDOW_JOINER_DIR).log
	@grep -qE "^VECTOR WINDOW MISS .* waits behind add-sharers of its line alone" $(VECTOR_WINDOW_JOINER_DIR).log \
	  && echo "vector window: release 1.3's RTL fails the widened check"
.PHONY: vector-window-joiner-case

# the tests of release 1.5 on release 1.4's RTL, which must fail: the bench's rounds of writing
# lookups spread over the banks and of the replay order after a recall, each alone
ECO_CASE_1.4_DIR := $(ECO_DIR)/release_1.4_case
ECO_CASE_1.4_SOURCES = $(patsubst rtl/%,$(ECO_SOURCES_1.4)/rtl/%,$(call json_files,design.json,files)) $(SIM_MODELS) \
  $(patsubst tb/%,$(ECO_SOURCES_1.4)/tb/%,$(call json_files,design.json,bench files))

$(ECO_CASE_1.4_DIR)/Vbench: $(ECO_SOURCES_1.4)/done
	@mkdir -p $(@D)
	@printf '%s\n' $(ECO_CASE_1.4_SOURCES) > $(@D)/files.f
	@echo "building the bench of release 1.5 on release 1.4's RTL in Verilator"
	@$(call verilate_bench,$(@D)/files.f,--binary)

# $(1) target, $(2) round, $(3) the failure line that the round must print
define release_1.4_case
$(1): $(ECO_CASE_1.4_DIR)/Vbench
	@if timeout 300 $$< +verilator+quiet +test=$(2) +period_ns=$(BENCH_PERIOD) > $(ECO_CASE_1.4_DIR)/$(2).log 2>&1 \
	  && [ "$$$$(grep -v '^- ' $(ECO_CASE_1.4_DIR)/$(2).log | tail -n 1)" = "BENCH PASS" ]; then \
	  grep -E "^FIGURE" $(ECO_CASE_1.4_DIR)/$(2).log; echo "$(2): release 1.4's RTL passed the round"; exit 1; fi
	@grep -m4 -E "^FIGURE|BENCH FAIL" $(ECO_CASE_1.4_DIR)/$(2).log
	@grep -qE "$(3)" $(ECO_CASE_1.4_DIR)/$(2).log && echo "$(2): release 1.4's RTL fails the round"
.PHONY: $(1)
endef

$(eval $(call release_1.4_case,write-spread-case,write_spread,^BENCH FAIL write spread: ))
$(eval $(call release_1.4_case,recall-order-case,recall_order,^BENCH FAIL recall order: ))
