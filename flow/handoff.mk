# hand-off of every level: GDS, abstract, timing views at each corner, netlist, extracted wires and
# the constraints of both modes, each read back before the folder is complete
HANDOFF_DIR := $(CHECK_DIR)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

# the partitions' views are those that the top was laid out with; the top's are written here,
# one corner a session, with each partition entering through its own view of that corner
handoff_view_env = FLOW_DIR=flow LEVEL=$(TOP) DATABASE=$(call layout,$(TOP))/final.odb FACTS=$(HANDOFF_DIR)/logs/$(TOP).facts \
  CORNER=$(1) SDC=$(call level_sdc,$(TOP),func) SPEF=$(HANDOFF_DIR)/$(TOP)/$(TOP).spef OUT=$(HANDOFF_DIR)/$(TOP) \
  LIBS="$(LIB_FILES_$(1)) $(MACRO_LIB_FILES) $(foreach p,$(PARTITIONS),$(HANDOFF_DIR)/$(p)/$(p)_$(1).lib)"

define handoff_view
@echo "handoff: $(TOP) views $(1)"
@$(call handoff_view_env,$(1)) $(PNR) -threads $(THREADS) -exit flow/handoff_views.tcl > $(HANDOFF_DIR)/logs/$(TOP)_$(1).log 2>&1 \
  || { tail -20 $(HANDOFF_DIR)/logs/$(TOP)_$(1).log; exit 1; }

endef

# Constraints of each level and mode with at_mean_arrival written out. The build constraints
# are first timed by port group at SS alone and at FF alone, as sign-off reads them, for the
# read-back to compare with. These sessions also give the pin that at_mean_arrival takes at each of
# the two corners, and the hand-off's one reference pin is then chosen against them with SS, TT
# and FF loaded. They run in OpenROAD, where at_mean_arrival takes the same route as in sign-off.
HANDOFF_SLACK_CORNERS := SS FF
handoff_sdc_env = FLOW_DIR=flow LEVEL=$(1) MODE=$(2) CORNERS="$(3)" SDC=$(call level_sdc,$(1),$(2)) \
  TECH_LEF=$(TECH_LEF) LEFS="$(SC_LEF_FILES) $(MACRO_LEF_FILES) $(foreach p,$(call level_boxes,$(1)),$(HANDOFF_DIR)/$(p)/$(p).lef)" \
  $(foreach corner,$(3),LIBS_$(corner)="$(LIB_FILES_$(corner)) $(MACRO_LIB_FILES) $(foreach p,$(call level_boxes,$(1)),$(HANDOFF_DIR)/$(p)/$(p)_$(corner).lib)") \
  NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v SPEF=$(HANDOFF_DIR)/$(1)/$(1).spef PORT_GROUPS=scripts/port_groups.tcl

# $(1) level, $(2) mode, $(3) corners, $(4) name of the log, $(5) the files written
handoff_sdc_log = $(HANDOFF_DIR)/logs/$(1)_$(2)_$(3).log
handoff_sdc_session = { $(call handoff_sdc_env,$(1),$(2),$(3)) $(5) $(OPENROAD) -no_init -exit flow/handoff_sdc.tcl \
  > $(call handoff_sdc_log,$(1),$(2),$(4)) 2>&1 || touch $(call handoff_sdc_log,$(1),$(2),$(4)).failed; } &
handoff_sdc_failed = for failed in $$(ls $(HANDOFF_DIR)/logs/*.failed 2> /dev/null); do \
    echo "handoff: $${failed%.failed}"; grep -m1 -E "^(Error|\[ERROR)" $${failed%.failed}; exit 1; \
  done;

handoff_constraints = \
  $(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SLACK_CORNERS),\
    $(call handoff_sdc_session,$(level),$(mode),$(corner),$(corner),\
      FIGURES=$(HANDOFF_DIR)/logs/$(level)_$(mode)_$(corner).slack PIN=$(HANDOFF_DIR)/logs/$(level)_$(mode)_$(corner).pin) $(handoff_wait)))) \
  wait; $(handoff_sdc_failed) \
  $(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),\
    $(call handoff_sdc_session,$(level),$(mode),$(HANDOFF_CORNERS),sdc,OUT=$(HANDOFF_DIR)/$(level)/$(level)_$(mode).sdc \
      PINS="$(foreach corner,$(HANDOFF_SLACK_CORNERS),$(HANDOFF_DIR)/logs/$(level)_$(mode)_$(corner).pin)") $(handoff_wait))) \
  wait; $(handoff_sdc_failed) true

# the partitions' outlines and pins, from the databases that their views came from
define handoff_facts
@FLOW_DIR=flow LEVEL=$(1) DATABASE=$(call layout,$(1))/final.odb LIBS= FACTS=$(HANDOFF_DIR)/logs/$(1).facts \
  $(PNR) -threads $(THREADS) -exit flow/handoff_views.tcl > $(HANDOFF_DIR)/logs/$(1)_facts.log 2>&1 \
  || { tail -20 $(HANDOFF_DIR)/logs/$(1)_facts.log; exit 1; }

endef

handoff: $(foreach level,$(LEVELS),$(call layout_gds,$(level))) $(foreach partition,$(PARTITIONS),$(call layout,$(partition))/views/done)
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)/logs $(foreach level,$(LEVELS),$(HANDOFF_DIR)/$(level))
	@$(foreach level,$(LEVELS),\
	  cp $(call layout_gds,$(level)) $(HANDOFF_DIR)/$(level)/$(level).gds && \
	  cp $(call layout,$(level))/final.v $(HANDOFF_DIR)/$(level)/$(level).v && \
	  cp $(call layout,$(level))/final.spef $(HANDOFF_DIR)/$(level)/$(level).spef &&) true
	@$(foreach level,$(LEVELS),test $(call layout_gds,$(level)) -nt $(call layout,$(level))/final.def \
	  || { echo "handoff: the GDS of $(level) is older than its routed layout"; exit 1; };)
	@$(foreach partition,$(PARTITIONS),grep -E '^[0-9a-f]{64}  ' $(call layout,$(partition))/views/views.sha | sha256sum -c --quiet > /dev/null 2>&1 \
	  || { echo "handoff: the views of $(partition) were not written from its database and constraints as they are now"; exit 1; };)
	@$(foreach partition,$(PARTITIONS),cp $(call layout,$(partition))/views/$(partition).lef \
	  $(foreach corner,$(HANDOFF_CORNERS),$(call layout,$(partition))/views/$(partition)_$(corner).lib) $(HANDOFF_DIR)/$(partition)/ &&) true
	$(foreach partition,$(PARTITIONS),$(call handoff_facts,$(partition)))
	@echo "handoff: constraints of every level and mode, and the build constraints' slack by port group"
	@$(handoff_constraints)
	@grep -h "^handoff:" $(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc_log,$(level),$(mode),sdc)))
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_view,$(corner)))
	@$(call handoff_check,$(HANDOFF_DIR))
	@$(handoff_readme) > $(HANDOFF_DIR)/README.txt
	@cat $(HANDOFF_DIR)/README.txt
.PHONY: handoff

# read-back of a hand-off folder: every part of every level in a session of its own, a few at a
# time. A part's report ends on an END line; one that stops before it is a failure.
# $(1) folder, $(2) level, $(3) part, $(4) corner or mode
handoff_report = $(1)/check/$(2)_$(3)$(if $(4),_$(4))
handoff_check_env = FLOW_DIR=flow LEVEL=$(2) PART=$(3) CORNER=$(4) MODE=$(4) FOLDER=$(1)/$(2) \
  FACTS=$(1)/logs/$(2).facts REPORT=$(call handoff_report,$(1),$(2),$(3),$(4)).rpt \
  TECH_LEF=$(TECH_LEF) CELL_LEFS="$(SC_LEF_FILES)" MACRO_LEFS="$(MACRO_LEF_FILES)" \
  BLOCK_LEFS="$(foreach p,$(call level_boxes,$(2)),$(1)/$(p)/$(p).lef)" \
  LIBS="$(LIB_FILES_SS) $(MACRO_LIB_FILES) $(foreach p,$(call level_boxes,$(2)),$(1)/$(p)/$(p)_SS.lib)" \
  REPORTS="$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_report,$(1),$(2),liberty,$(corner)).rpt)" \
  $(foreach corner,$(HANDOFF_SLACK_CORNERS),LIBS_$(corner)="$(LIB_FILES_$(corner)) $(MACRO_LIB_FILES) $(foreach p,$(call level_boxes,$(2)),$(1)/$(p)/$(p)_$(corner).lib)") \
  SLACKS=$(1)/logs/$(2)_$(4) HIDDEN="$(HANDOFF_HIDDEN)"

# The read-back cannot see the folders that the build constraints source files from, which hold
# the sign-off command's sdc.tcl, so hand-off constraints that still need them fail to read.
HANDOFF_HIDDEN := $(sort $(dir $(shell sed -n 's|^source \(/[^ ]*\)$$|\1|p' $(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(call level_sdc,$(level),$(mode)))))))
handoff_sandbox = unshare -rm sh -c '$(foreach folder,$(HANDOFF_HIDDEN),mount -t tmpfs none $(folder) && )exec "$$0" "$$@"'

handoff_ended = report=$(call handoff_report,$(1),$(2),$(3),$(4)).rpt; \
  if [ "$$(tail -n 1 $$report 2> /dev/null)" != "END $(2) $(3)$(if $(4), $(4))" ]; then \
    echo "FAIL $(2) $(3)$(if $(4), $(4)): stopped before its end: $$(grep -m1 -E '^(Error|\[ERROR|Traceback)' $(call handoff_report,$(1),$(2),$(3),$(4)).log)" >> $$report; fi

handoff_session = { $(call handoff_check_env,$(1),$(2),$(3),$(4)) $(handoff_sandbox) $(OPENROAD) -no_init -exit flow/handoff_check.tcl \
  > $(call handoff_report,$(1),$(2),$(3),$(4)).log 2>&1; $(call handoff_ended,$(1),$(2),$(3),$(4)); } &

handoff_gds = { $(GDS_PYTHON) flow/handoff_gds.py --gds $(1)/$(2)/$(2).gds --top $(2) --facts $(1)/logs/$(2).facts \
  --blocks $(call level_boxes,$(2)) --report $(call handoff_report,$(1),$(2),gds).rpt \
  > $(call handoff_report,$(1),$(2),gds).log 2>&1; $(call handoff_ended,$(1),$(2),gds); } &

handoff_wait = while [ $$(jobs -rp | wc -l) -ge $(THREADS) ]; do wait -n; done;

define handoff_check
rm -rf $(1)/check; mkdir -p $(1)/check; \
$(foreach level,$(LEVELS),$(call handoff_gds,$(1),$(level)) $(handoff_wait) \
  $(call handoff_session,$(1),$(level),abstract) $(handoff_wait) \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_session,$(1),$(level),liberty,$(corner)) $(handoff_wait)) \
  $(foreach mode,$(HANDOFF_MODES),$(call handoff_session,$(1),$(level),netlist,$(mode)) $(handoff_wait)) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach check,setup hold,$(call handoff_session,$(1),$(level),$(check),$(mode)) $(handoff_wait)))) \
wait; \
$(foreach level,$(LEVELS),$(call handoff_session,$(1),$(level),compare)) wait; \
for level in $(LEVELS); do cat $(1)/check/$${level}_*.rpt; done | grep -v "^END " > $(1)/check.rpt; \
passed=$$(grep -c "^PASS" $(1)/check.rpt); failed=$$(grep -c "^FAIL" $(1)/check.rpt); \
grep -E "^(PASS|FAIL) \S+ (setup|hold) " $(1)/check.rpt > $(1)/ports.rpt; \
grep -E "^(FAIL|VALUE .* (clock_to_output_late|setup_ps|hold_ps))" $(1)/check.rpt; \
echo "handoff check: $$passed passed, $$failed failed" | tee -a $(1)/check.rpt; \
[ $$failed -eq 0 ] && [ $$passed -gt 0 ]
endef

# the short description of the folder, with every file and its size
HANDOFF_SOURCES := rtl designs design.json constraints flow tools eco
handoff_readme = { \
  echo "Hand-off views of $(TOP) and its partitions $(PARTITIONS), written by make handoff"; \
  changed=$$(git diff --name-only HEAD -- $(HANDOFF_SOURCES) | paste -s -d ' ' -); \
  echo "at commit $$(git rev-parse --short HEAD)$${changed:+ (not committed: $$changed)}, from the routed databases:"; \
  $(if $(filter 1,$(ECO)),echo "(release 1.3: the bank after the ECO of eco/rtl.patch on its routed database, the pool and the top's own layout as the frozen design builds them)";) \
  $(foreach level,$(LEVELS),echo "  $(call layout,$(level))/final.odb, sha256 $$(sha256sum $(call layout,$(level))/final.odb | cut -c1-16)";) \
  echo; \
  echo "Each level has its GDS, LEF abstract, Liberty views at SS, TT and FF, routed netlist, extracted"; \
  echo "wires (SPEF) and the constraints of modes func and shift. ASAP7 has one set of extraction rules,"; \
  echo "so the RC is one set for all corners and one SPEF serves SS, TT and FF alike."; \
  echo; \
  echo "The Liberty views were written one corner a session from the func constraints read without port"; \
  echo "drivers. The top's views time the partitions through the partitions' own views of the same corner."; \
  echo "The SRAMs have a typical view only, so every view that holds them is an estimate at SS and FF."; \
  echo; \
  echo "The top's die is an L. Its LEF gives the bounding box as SIZE and draws the obstructions on every"; \
  echo "layer as the two rectangles of the L, so the notch is free, and the miss-hint pins on the notch"; \
  echo "edge each keep an open lane to it on M5. The kit's technology LEF has no OVERLAP layer, so the"; \
  echo "outline is not given as an OVERLAP obstruction."; \
  echo; \
  echo "The constraints of modes func and shift are plain SDC and need no other file. Their port delays"; \
  echo "count from the clock pin of one register, named with -reference_pin. Sign-off reads the build"; \
  echo "constraints once per corner and refers them to the register nearest the mean register clock"; \
  echo "arrival at that corner. The hand-off pin is the register whose late arrival at SS and early"; \
  echo "arrival at FF, which port setup and hold count from, come nearest those of the SS and FF ones,"; \
  echo "on the routed netlist and SPEF with the clock propagated. A note in each file gives the mean and"; \
  echo "the pin's arrival at SS, TT and FF. The read-back reads the files where the sign-off installation"; \
  echo "cannot be seen, and every port group's worst setup at SS and hold at FF is within 1 ps of that of"; \
  echo "the build constraints (ports.rpt). Other corners and checks are not compared."; \
  echo; \
  echo "Files (bytes):"; \
  (cd $(HANDOFF_DIR) && find $(LEVELS) -type f | sort | xargs stat -c "%12s  %n"); \
  echo; \
  echo "Read-back: check.rpt, $$(tail -n 1 $(HANDOFF_DIR)/check.rpt)"; \
  }

# The check rejects a hand-off whose fast bank view is cut short, whose top lacks its shift
# constraints and whose pool has its build constraints, which source the sign-off command's sdc.tcl. The
# top's hold timing at FF reads the cut bank view too, so it fails in both modes.
HANDOFF_CASE_DIR := $(CHECK_DIR)/handoff_case
handoff-case:
	@test -f $(HANDOFF_DIR)/check.rpt || { echo "handoff case: run make handoff first"; exit 1; }
	@rm -rf $(HANDOFF_CASE_DIR)
	@mkdir -p $(HANDOFF_CASE_DIR)
	@cp -rs $(abspath $(HANDOFF_DIR))/. $(HANDOFF_CASE_DIR)/
	@rm -rf $(HANDOFF_CASE_DIR)/check $(HANDOFF_CASE_DIR)/check.rpt $(HANDOFF_CASE_DIR)/ports.rpt $(HANDOFF_CASE_DIR)/README.txt
	@rm $(HANDOFF_CASE_DIR)/dir_bank/dir_bank_FF.lib $(HANDOFF_CASE_DIR)/$(TOP)/$(TOP)_shift.sdc $(HANDOFF_CASE_DIR)/dir_pool/dir_pool_func.sdc
	@head -c 200000 $(HANDOFF_DIR)/dir_bank/dir_bank_FF.lib > $(HANDOFF_CASE_DIR)/dir_bank/dir_bank_FF.lib
	@cp $(call level_sdc,dir_pool,func) $(HANDOFF_CASE_DIR)/dir_pool/dir_pool_func.sdc
	@if ($(call handoff_check,$(HANDOFF_CASE_DIR))); then echo "handoff case: the bad views went unseen"; exit 1; fi
	@grep -q "^FAIL dir_bank liberty FF: dir_bank_FF.lib is unreadable" $(HANDOFF_CASE_DIR)/check.rpt \
	  && grep -q "^FAIL dir_bank compare: clock to output missing" $(HANDOFF_CASE_DIR)/check.rpt \
	  && grep -q "^FAIL $(TOP) netlist shift: $(TOP)_shift.sdc is missing" $(HANDOFF_CASE_DIR)/check.rpt \
	  && grep -q "^FAIL $(TOP) setup shift: $(TOP)_shift.sdc is missing" $(HANDOFF_CASE_DIR)/check.rpt \
	  && [ "$$(grep -cE "^FAIL $(TOP) hold (func|shift): dir_bank_FF.lib is unreadable" $(HANDOFF_CASE_DIR)/check.rpt)" -eq 2 ] \
	  && grep -q "^FAIL dir_pool netlist func: dir_pool_func.sdc calls .*source" $(HANDOFF_CASE_DIR)/check.rpt \
	  && [ "$$(grep -cE "^FAIL dir_pool (netlist|setup|hold) func: dir_pool_func.sdc is unreadable: .*sdc.tcl" $(HANDOFF_CASE_DIR)/check.rpt)" -eq 3 ] \
	  && [ "$$(grep -c '^FAIL' $(HANDOFF_CASE_DIR)/check.rpt)" -eq 10 ]
	@echo "handoff case: the truncated view, the missing constraints and the constraints that source sdc.tcl are found"
.PHONY: handoff-case
