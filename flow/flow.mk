# Layout flow of cinclodes_tsdf from synthesis to hand-off views, in $(BUILD)/$(GRADE_NAME) (flow/grade.mk)

FLOW_OUT := $(BUILD)/$(GRADE_NAME)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))' 2>/dev/null)
SDC_FILES := $(SDC_FUNC) $(SDC_SHIFT) constraints/common.sdc
FLOW_SETTINGS := flow/settings.tcl
# The layout stages read the grade's settings as well, named in the environment.
export GRADE_SETTINGS
LAYOUT_SETTINGS := $(FLOW_SETTINGS) $(GRADE_SETTINGS)

.PHONY: synth floorplan pdn scan place timing targets

synth: $(FLOW_OUT)/synth.done
floorplan: $(FLOW_OUT)/floorplan.done
pdn: $(FLOW_OUT)/pdn.done
scan: $(FLOW_OUT)/scan.done
place: $(FLOW_OUT)/place.done
timing: $(FLOW_OUT)/timing.done

$(FLOW_OUT):
	mkdir -p $@

# stage keys
# A key is the sha256 of the tool and its command line and of the content of every input file, the upstream
# stage's results included. The file is rewritten only when the sum differs, so a stage reruns when some
# content changed, whatever the dates say, and also when its own result is missing.
# $(call stage_key,STAGE,UPSTREAM,TEXT,FILES,RESULT)
define stage_key
$(FLOW_OUT)/$(1).key: $(if $(2),$(FLOW_OUT)/$(2).done) flow-force | $(FLOW_OUT)
	@{ echo '$(3)'; sha256sum $(4); } | sha256sum | cut -d ' ' -f 1 > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
	@test -f $(5) || rm -f $(FLOW_OUT)/$(1).done
endef

.PHONY: flow-force
flow-force:

# $(call stage_failed,LOG)
stage_failed = { echo "failed, last lines of $(1):"; tail -n 20 $(1); exit 1; }

# synthesis
$(eval $(call stage_key,synth,,$(SYNTH_VERSION) threads=$(FLOW_THREADS) $(call synth_command,OUT,SDC,RTL,LOG),$(DESIGN_FILE) $(RTL_FILES) tools/synth.tcl $(SDC_FILES),$(FLOW_OUT)/synth.v))
$(FLOW_OUT)/synth.done: $(FLOW_OUT)/synth.key
	@echo "synthesis of $(DESIGN)"
	@$(call synth_command,$(FLOW_OUT),$(SDC_FUNC),$(RTL_FILES),$(FLOW_OUT)/synth.log) || $(call stage_failed,$(FLOW_OUT)/synth.log)
	@$(call synth_summary,$(FLOW_OUT)/synth.log)
	@cp $< $@

# floorplan
# A grade that takes its pins from the grade of record has that floorplan made first.
export PIN_PLAN
$(eval $(call stage_key,floorplan,synth,$(PNR_VERSION) threads=$(FLOW_THREADS),flow/floorplan.tcl $(LAYOUT_SETTINGS) $(FLOW_OUT)/synth.v $(PIN_PLAN),$(FLOW_OUT)/floorplan.odb))
ifneq ($(PINS_FROM),)
.PHONY: pins-from
$(FLOW_OUT)/floorplan.key: pins-from
pins-from:
	@$(MAKE) -s GRADE=1p35ghz floorplan
endif
$(FLOW_OUT)/floorplan.done: $(FLOW_OUT)/floorplan.key
	@echo "floorplan of $(DESIGN)"
	@$(call pnr_command,flow/floorplan.tcl,$(FLOW_OUT)/floorplan.log) || $(call stage_failed,$(FLOW_OUT)/floorplan.log)
	@grep '^floorplan:' $(FLOW_OUT)/floorplan.log
	@cp $< $@

# power grid
$(eval $(call stage_key,pdn,floorplan,$(PNR_VERSION) threads=$(FLOW_THREADS),flow/pdn.tcl $(LAYOUT_SETTINGS) $(FLOW_OUT)/floorplan.odb,$(FLOW_OUT)/pdn.odb))
$(FLOW_OUT)/pdn.done: $(FLOW_OUT)/pdn.key
	@echo "power grid of $(DESIGN)"
	@$(call pnr_command,flow/pdn.tcl,$(FLOW_OUT)/pdn.log) || $(call stage_failed,$(FLOW_OUT)/pdn.log)
	@cp $< $@

# scan flops
$(eval $(call stage_key,scan,pdn,$(PNR_VERSION) threads=$(FLOW_THREADS),flow/scan_swap.tcl $(LAYOUT_SETTINGS) $(FLOW_OUT)/pdn.odb,$(FLOW_OUT)/scan.odb))
$(FLOW_OUT)/scan.done: $(FLOW_OUT)/scan.key
	@echo "scan swap of $(DESIGN)"
	@$(call pnr_command,flow/scan_swap.tcl,$(FLOW_OUT)/scan.log) || $(call stage_failed,$(FLOW_OUT)/scan.log)
	@grep '^scan swap:' $(FLOW_OUT)/scan.log
	@cp $< $@

# register slices
.PHONY: slices
slices: $(FLOW_OUT)/slices.done
$(eval $(call stage_key,slices,scan,$(PNR_VERSION) threads=$(FLOW_THREADS),flow/slices.tcl $(LAYOUT_SETTINGS) $(FLOW_OUT)/scan.odb,$(FLOW_OUT)/slices.odb))
$(FLOW_OUT)/slices.done: $(FLOW_OUT)/slices.key
	@echo "register slices of $(DESIGN)"
	@$(call pnr_command,flow/slices.tcl,$(FLOW_OUT)/slices.log) || $(call stage_failed,$(FLOW_OUT)/slices.log)
	@grep '^slices:' $(FLOW_OUT)/slices.log
	@cp $< $@

# placement
$(eval $(call stage_key,place,slices,$(PNR_VERSION) threads=$(FLOW_THREADS),flow/place.tcl flow/lane_regions.tcl flow/scan_stitch.tcl flow/spares.tcl $(LAYOUT_SETTINGS) $(SDC_FILES) $(FLOW_OUT)/slices.odb,$(FLOW_OUT)/place.def))
$(FLOW_OUT)/place.done: $(FLOW_OUT)/place.key
	@echo "placement of $(DESIGN)"
	@$(call pnr_command,flow/place.tcl,$(FLOW_OUT)/place.log,SDC_FUNC=$(SDC_FUNC)) || $(call stage_failed,$(FLOW_OUT)/place.log)
	@grep -E '^(Design area|worst slack|tns)' $(FLOW_OUT)/place.log
	@cp $< $@

# timing at the slow corner, both modes
$(eval $(call stage_key,timing,place,$(PNR_VERSION) threads=$(FLOW_THREADS),flow/report.tcl $(LAYOUT_SETTINGS) $(SDC_FILES) $(FLOW_OUT)/place.odb,$(FLOW_OUT)/timing_shift.rpt))
$(FLOW_OUT)/timing.done: $(FLOW_OUT)/timing.key
	@echo "timing of $(DESIGN)"
	@for mode in func:$(SDC_FUNC) shift:$(SDC_SHIFT); do \
	  sdc=$${mode#*:}; mode=$${mode%%:*}; \
	  $(call pnr_command,flow/report.tcl,$(FLOW_OUT)/timing_$$mode.log,MODE=$$mode SDC=$$sdc) || $(call stage_failed,$(FLOW_OUT)/timing_$$mode.log); \
	  head -n 4 $(FLOW_OUT)/timing_$$mode.rpt; \
	done
	@cp $< $@

# register slices against their map, in the placed layout unless SLICES_DEF names another; SLICES_OPTIONS gives
# the prefix and placement of the block in a parent's DEF
.PHONY: slices-check
SLICES_DEF ?= $(FLOW_OUT)/place.def
SLICES_OPTIONS ?=
slices-check: $(FLOW_OUT)/place.done
	python3 scripts/check_slices.py --map $(FLOW_OUT)/slices.map --def $(SLICES_DEF) $(SLICES_OPTIONS)

# floorplan targets and Vt mix of the placed design
targets: $(FLOW_OUT)/place.done slices-check lane-size
	python3 scripts/check_targets.py --floorplan $(FLOW_OUT)/floorplan.def --placed $(FLOW_OUT)/place.def --settings $(FLOW_SETTINGS) \
	  --lane-cells $(BUILD)/lane_size/lane_cells.txt $(if $(PINS_FROM),--outline-of $(PINS_FROM))
	python3 scripts/count_slvt.py $(FLOW_OUT)/synth.v $(FLOW_OUT)/place.def

# placed netlist
.PHONY: netlist
netlist: $(FLOW_OUT)/netlist.done
$(eval $(call stage_key,netlist,place,$(PNR_VERSION) threads=$(FLOW_THREADS),flow/netlist.tcl $(LAYOUT_SETTINGS) $(FLOW_OUT)/place.odb,$(FLOW_OUT)/place.v))
$(FLOW_OUT)/netlist.done: $(FLOW_OUT)/netlist.key
	@echo "netlist of $(DESIGN)"
	@$(call pnr_command,flow/netlist.tcl,$(FLOW_OUT)/netlist.log) || $(call stage_failed,$(FLOW_OUT)/netlist.log)
	@cp $< $@

# clock tree, routing, ECO, GDS and hand-off views
.PHONY: cts route eco gds views picture clock-check
ROUTE_SETTINGS := $(LAYOUT_SETTINGS) flow/route_settings.tcl flow/references.tcl flow/final_reading.tcl flow/timing_residuals.tsv tools/layout_hooks.tcl
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
# OpenROAD's extractor, which the layout stages call for the parasitics that they time
OPENROAD_VERSION := $(shell openroad -version 2>/dev/null | head -n 1)

cts: $(FLOW_OUT)/cts.done
route: $(FLOW_OUT)/route.done
eco: $(FLOW_OUT)/eco.done
gds: $(FLOW_OUT)/gds.done
views: $(FLOW_OUT)/views.done

# clock tree and repair at both corners
$(eval $(call stage_key,cts,place,$(PNR_VERSION) threads=$(FLOW_THREADS),flow/cts.tcl $(ROUTE_SETTINGS) $(SDC_FILES) $(FLOW_OUT)/place.odb,$(FLOW_OUT)/cts.odb))
$(FLOW_OUT)/cts.done: $(FLOW_OUT)/cts.key
	@echo "clock tree of $(DESIGN)"
	@$(call pnr_command,flow/cts.tcl,$(FLOW_OUT)/cts.log,SDC_FUNC=$(SDC_FUNC)) || $(call stage_failed,$(FLOW_OUT)/cts.log)
	@grep -E '^cts:' $(FLOW_OUT)/cts.log
	@cp $< $@

# global and detailed routing, fill and checks
$(eval $(call stage_key,route,cts,$(PNR_VERSION) $(OPENROAD_VERSION) threads=$(FLOW_THREADS),flow/route.tcl flow/extract.tcl $(ROUTE_SETTINGS) $(SDC_FILES) $(FLOW_OUT)/cts.odb,$(FLOW_OUT)/route.def))
$(FLOW_OUT)/route.done: $(FLOW_OUT)/route.key
	@echo "routing of $(DESIGN)"
	@$(call pnr_command,flow/route.tcl,$(FLOW_OUT)/route.log,SDC_FUNC=$(SDC_FUNC)) || $(call stage_failed,$(FLOW_OUT)/route.log)
	@grep -E '^route:' $(FLOW_OUT)/route.log
	@cp $< $@

# timing repair, threshold swaps and incremental route on the routed database, in two passes
$(eval $(call stage_key,eco,route,$(PNR_VERSION) $(OPENROAD_VERSION) threads=$(FLOW_THREADS),flow/eco.tcl flow/extract.tcl $(ROUTE_SETTINGS) $(SDC_FILES) $(FLOW_OUT)/route.odb $(FLOW_OUT)/route.spef,$(FLOW_OUT)/final.def))
$(FLOW_OUT)/eco.done: $(FLOW_OUT)/eco.key
	@echo "ECO of $(DESIGN)"
	@$(call pnr_command,flow/eco.tcl,$(FLOW_OUT)/eco1.log,SDC_FUNC=$(SDC_FUNC) ECO_PASS=1) || $(call stage_failed,$(FLOW_OUT)/eco1.log)
	@grep -E '^eco( changes)?:' $(FLOW_OUT)/eco1.log
	@$(call pnr_command,flow/eco.tcl,$(FLOW_OUT)/eco.log,SDC_FUNC=$(SDC_FUNC) ECO_PASS=2) || $(call stage_failed,$(FLOW_OUT)/eco.log)
	@grep -E '^eco( changes)?:' $(FLOW_OUT)/eco.log
	@cp $< $@

# metal-only ECO from the change file ECO_FILE, on the routed database unless METAL_ECO_INPUT names another,
# into $(FLOW_OUT)/metal_eco/ under ECO_NAME
.PHONY: metal-eco
METAL_ECO_OUT := $(FLOW_OUT)/metal_eco
METAL_ECO_INPUT ?= $(FLOW_OUT)/final.odb
ECO_NAME ?= $(patsubst %.eco,%,$(notdir $(ECO_FILE)))
ifeq ($(ECO_FILE),)
metal-eco:
	@echo "metal eco: give the change file as ECO_FILE=PATH"
	@exit 1
else
metal-eco: $(METAL_ECO_OUT)/$(ECO_NAME).done
$(METAL_ECO_OUT):
	mkdir -p $@
$(METAL_ECO_OUT)/$(ECO_NAME).key: | $(METAL_ECO_OUT)
$(eval $(call stage_key,metal_eco/$(ECO_NAME),eco,$(PNR_VERSION) $(OPENROAD_VERSION) threads=$(FLOW_THREADS) input=$(METAL_ECO_INPUT),flow/metal_eco.tcl flow/extract.tcl $(ROUTE_SETTINGS) $(SDC_FILES) $(ECO_FILE) $(METAL_ECO_INPUT) $(basename $(METAL_ECO_INPUT)).spef,$(METAL_ECO_OUT)/$(ECO_NAME).def))
$(METAL_ECO_OUT)/$(ECO_NAME).done: $(METAL_ECO_OUT)/$(ECO_NAME).key
	@echo "metal ECO $(ECO_NAME) of $(DESIGN)"
	@$(call pnr_command,flow/metal_eco.tcl,$(METAL_ECO_OUT)/$(ECO_NAME).log,SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) ECO_FILE=$(ECO_FILE) ECO_NAME=$(ECO_NAME) METAL_ECO_INPUT=$(METAL_ECO_INPUT)) \
	  || { grep '^metal eco:' $(METAL_ECO_OUT)/$(ECO_NAME).log; \
	       grep -q -E '^metal eco: (REFUSED|FAILED)' $(METAL_ECO_OUT)/$(ECO_NAME).log || tail -n 20 $(METAL_ECO_OUT)/$(ECO_NAME).log; exit 1; }
	@grep '^metal eco:' $(METAL_ECO_OUT)/$(ECO_NAME).log
	@rm -f $(METAL_ECO_OUT)/$(ECO_NAME).gds
	@$(call klayout_command,flow/gds.py,def_file=$(METAL_ECO_OUT)/$(ECO_NAME).def platform=$(PLATFORM_DIR) top=$(DESIGN) out=$(METAL_ECO_OUT)/$(ECO_NAME).gds,$(METAL_ECO_OUT)/$(ECO_NAME)_gds.log) \
	  || $(call stage_failed,$(METAL_ECO_OUT)/$(ECO_NAME)_gds.log)
	@test -s $(METAL_ECO_OUT)/$(ECO_NAME).gds || $(call stage_failed,$(METAL_ECO_OUT)/$(ECO_NAME)_gds.log)
	@grep '^gds:' $(METAL_ECO_OUT)/$(ECO_NAME)_gds.log
	@cp $< $@
endif

# GDS with the kit's cells
$(eval $(call stage_key,gds,eco,$(KLAYOUT_VERSION),flow/gds.py $(FLOW_OUT)/final.def,$(FLOW_OUT)/final.gds))
$(FLOW_OUT)/gds.done: $(FLOW_OUT)/gds.key
	@echo "GDS of $(DESIGN)"
	@rm -f $(FLOW_OUT)/final.gds
	@$(call klayout_command,flow/gds.py,def_file=$(FLOW_OUT)/final.def platform=$(PLATFORM_DIR) top=$(DESIGN) out=$(FLOW_OUT)/final.gds,$(FLOW_OUT)/gds.log) || $(call stage_failed,$(FLOW_OUT)/gds.log)
	@test -s $(FLOW_OUT)/final.gds || $(call stage_failed,$(FLOW_OUT)/gds.log)
	@grep '^gds:' $(FLOW_OUT)/gds.log
	@cp $< $@

# hand-off views: GDS, abstract, timing views of each corner, netlist, parasitics, constraints of both modes,
# the scan chain list, the slice map and its check, with a manifest of their sums and the commands that made them
# The chain list is written at placement, so it is traced against the routed netlist before it is handed off.
HANDOFF := $(FLOW_OUT)/handoff
VIEW_SESSIONS := func shift slow fast
views_command = $(call pnr_command,flow/views.tcl,$(FLOW_OUT)/views_$(1).log,VIEW=$(1) HANDOFF=$(HANDOFF) SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT))
view_files_func := $(DESIGN).lef $(DESIGN).v $(DESIGN).spef $(DESIGN)_func.sdc
view_files_shift := $(DESIGN)_shift.sdc
view_files_slow := $(DESIGN)_ss.lib
view_files_fast := $(DESIGN)_ff.lib
gds_command = $(call klayout_command,flow/gds.py,def_file=$(FLOW_OUT)/final.def platform=$(PLATFORM_DIR) top=$(DESIGN) out=$(FLOW_OUT)/final.gds,$(FLOW_OUT)/gds.log)
slices_command = $(call pnr_command,flow/slices.tcl,$(FLOW_OUT)/slices.log)
place_command = $(call pnr_command,flow/place.tcl,$(FLOW_OUT)/place.log,SDC_FUNC=$(SDC_FUNC))

$(eval $(call stage_key,views,eco,$(PNR_VERSION) threads=$(FLOW_THREADS) $(foreach session,$(VIEW_SESSIONS),$(call views_command,$(session))),flow/views.tcl $(ROUTE_SETTINGS) $(SDC_FILES) $(FLOW_OUT)/final.odb $(FLOW_OUT)/final.spef $(FLOW_OUT)/final.gds $(FLOW_OUT)/slices.map scripts/check_slices.py $(FLOW_OUT)/scan_chains.txt tests/scan/run_scan.py,$(HANDOFF)/manifest.txt))
$(FLOW_OUT)/views.key: $(FLOW_OUT)/gds.done
$(FLOW_OUT)/views.done: $(FLOW_OUT)/views.key
	@echo "views of $(DESIGN)"
	@rm -rf $(HANDOFF) $(FLOW_OUT)/views
	@mkdir -p $(HANDOFF)
	@$(foreach session,$(VIEW_SESSIONS),$(call views_command,$(session)) || $(call stage_failed,$(FLOW_OUT)/views_$(session).log); grep '^views:' $(FLOW_OUT)/views_$(session).log;)
	@cp $(FLOW_OUT)/final.gds $(HANDOFF)/$(DESIGN).gds
	@cp scripts/check_slices.py $(HANDOFF)/check_slices.py
	@{ echo "# generated by flow/slices.tcl (make slices) for the layout of $(FLOW_OUT)/final.odb; do not edit"; cat $(FLOW_OUT)/slices.map; } > $(HANDOFF)/slices.map
	@{ echo "# generated by flow/scan_stitch.tcl (make place) for the layout of $(FLOW_OUT)/final.odb; do not edit"; \
	  cat $(FLOW_OUT)/scan_chains.txt; } > $(HANDOFF)/$(DESIGN)_chains.txt
	@python3 tests/scan/run_scan.py --trace-only --netlist $(HANDOFF)/$(DESIGN).v --chains $(HANDOFF)/$(DESIGN)_chains.txt \
	  > $(FLOW_OUT)/views_chains.log 2>&1 || $(call stage_failed,$(FLOW_OUT)/views_chains.log)
	@echo "views: $(DESIGN)_chains.txt traced against $(DESIGN).v"
	@for file in $(foreach session,$(VIEW_SESSIONS),$(view_files_$(session))) $(DESIGN).gds $(DESIGN)_chains.txt slices.map check_slices.py; do \
	  test -s $(HANDOFF)/$$file || { echo "views: $(HANDOFF)/$$file is missing or empty"; exit 1; }; \
	done
	@{ echo "# hand-off views of $(DESIGN) from $(FLOW_OUT)/final.odb, sources at $$(git --no-optional-locks describe --always --dirty 2>/dev/null || echo unknown)"; \
	  echo "# speed grade $(GRADE), core clock period $(GRADE_PERIOD_NS) ns"; \
	  echo "# sha256, file, command"; \
	  cd $(HANDOFF); \
	  $(foreach session,$(VIEW_SESSIONS),$(foreach file,$(view_files_$(session)),echo "$$(sha256sum $(file) | cut -d ' ' -f 1)  $(file)  $(call views_command,$(session))";)) \
	  echo "$$(sha256sum $(DESIGN).gds | cut -d ' ' -f 1)  $(DESIGN).gds  cp $(FLOW_OUT)/final.gds, made by $(gds_command)"; \
	  echo "$$(sha256sum $(DESIGN)_chains.txt | cut -d ' ' -f 1)  $(DESIGN)_chains.txt  $(FLOW_OUT)/scan_chains.txt with a header line, made by $(place_command)"; \
	  echo "$$(sha256sum slices.map | cut -d ' ' -f 1)  slices.map  $(FLOW_OUT)/slices.map with a header line, made by $(slices_command)"; \
	  echo "$$(sha256sum check_slices.py | cut -d ' ' -f 1)  check_slices.py  cp scripts/check_slices.py (source)"; \
	} > $(HANDOFF)/manifest.txt
	@echo "views: $$(grep -c -v '^#' $(HANDOFF)/manifest.txt) files in $(HANDOFF)"
	@cp $< $@

# views against the block: pins, area, obstructions and port slack of a one-instance parent, against the flat block,
# for the views in CHECK_VIEWS, which is the hand-off folder unless it names another
.PHONY: view-check
VIEW_CHECK := $(FLOW_OUT)/view_check
CHECK_VIEWS ?= $(HANDOFF)
view_check_environment = HANDOFF=$(CHECK_VIEWS) CHECK_DIR=$(VIEW_CHECK) SDC_FUNC=$(SDC_FUNC)
view-check: $(FLOW_OUT)/views.done
	@rm -rf $(VIEW_CHECK)
	@mkdir -p $(VIEW_CHECK)
	@$(call pnr_command,scripts/view_check.tcl,$(VIEW_CHECK)/flat.log,ROLE=flat $(view_check_environment)) \
	  || { grep -h '^view check' $(VIEW_CHECK)/flat.log; tail -n 5 $(VIEW_CHECK)/flat.log; exit 1; }
	@status=0; \
	for corner in slow fast; do \
	  $(call pnr_command,scripts/view_check.tcl,$(VIEW_CHECK)/parent_$$corner.log,ROLE=parent CORNER=$$corner $(view_check_environment)) || status=1; \
	  if [ -s $(VIEW_CHECK)/report_$$corner.txt ]; then cat $(VIEW_CHECK)/report_$$corner.txt; else tail -n 5 $(VIEW_CHECK)/parent_$$corner.log; fi; \
	  grep -q "^view check: $$corner: PASS" $(VIEW_CHECK)/report_$$corner.txt 2>/dev/null || status=1; \
	done; \
	exit $$status

# layout picture for the documents, or where PICTURE says
PICTURE ?= doc/layout.png
picture: $(FLOW_OUT)/eco.done
	@$(call klayout_command,flow/picture.py,def_file=$(FLOW_OUT)/final.def platform=$(PLATFORM_DIR) slices=$(FLOW_OUT)/slices.map out=$(PICTURE) width=1000,$(FLOW_OUT)/picture.log) || $(call stage_failed,$(FLOW_OUT)/picture.log)
	@grep '^picture:' $(FLOW_OUT)/picture.log

# clock insertion delay and skew on the routed layout, or the database CLOCK_DB names; MAX_INSERTION and MAX_SKEW
# (ps) replace the limits
clock-check: $(FLOW_OUT)/eco.done
	@$(call pnr_command,scripts/clock_report.tcl,$(FLOW_OUT)/clock_report.log,SDC=$(SDC_FUNC) REPORT=$(FLOW_OUT)/clock_report.txt $(if $(CLOCK_DB),CLOCK_DB=$(CLOCK_DB)) $(if $(MAX_INSERTION),MAX_INSERTION=$(MAX_INSERTION)) $(if $(MAX_SKEW),MAX_SKEW=$(MAX_SKEW))) \
	  || { cat $(FLOW_OUT)/clock_report.txt 2>/dev/null; grep '^clock check:' $(FLOW_OUT)/clock_report.log; exit 1; }
	@cat $(FLOW_OUT)/clock_report.txt
	@grep '^clock check:' $(FLOW_OUT)/clock_report.log

# hold buffers of the routed layout by endpoint class, from the functional constraints unless HOLD_SDC names others
.PHONY: hold-buffers
HOLD_SDC ?= $(SDC_FUNC)
hold-buffers: $(FLOW_OUT)/eco.done
	@$(call pnr_command,scripts/hold_buffers.tcl,$(FLOW_OUT)/hold_buffers_cts.log,LIST_CTS=$(FLOW_OUT)/hold_buffers_cts.txt) \
	  || { tail -n 12 $(FLOW_OUT)/hold_buffers_cts.log; exit 1; }
	@$(call pnr_command,scripts/hold_buffers.tcl,$(FLOW_OUT)/hold_buffers.log,CTS_NAMES=$(FLOW_OUT)/hold_buffers_cts.txt SDC=$(HOLD_SDC) REPORT=$(FLOW_OUT)/hold_buffers.txt $(if $(MAX_HOLD_BUFFERS),MAX_HOLD_BUFFERS=$(MAX_HOLD_BUFFERS))) \
	  || { cat $(FLOW_OUT)/hold_buffers.txt 2>/dev/null; tail -n 12 $(FLOW_OUT)/hold_buffers.log; exit 1; }
	@cat $(FLOW_OUT)/hold_buffers.txt
	@grep '^hold buffers:' $(FLOW_OUT)/hold_buffers.log

# the flow's setup and hold of every end, as the ECO stage read it at its end and as each stage's session reads it,
# against the sign-off's reading of the same layout, by default that of the last whole sign-off run;
# CORRELATION_LAYOUT names a built layout folder elsewhere
.PHONY: timing-correlation hold-slack
SIGNOFF_TIMING ?= $(BUILD)/signoff/$(GRADE_NAME)/timing
CORRELATION_LAYOUT ?= $(FLOW_OUT)
CORRELATION_OUT ?= $(CORRELATION_LAYOUT)/correlation
CORRELATION_SESSIONS ?= stage eco hold tree place
CORRELATION_SHIFT_SESSIONS := eco hold
CORRELATION_JUDGED ?= stage,eco,hold
correlation_tables = $(foreach session,$(CORRELATION_SESSIONS),$(CORRELATION_OUT)/$(session).tsv) \
  $(foreach session,$(CORRELATION_SHIFT_SESSIONS),$(CORRELATION_OUT)/$(session)_shift.tsv)
timing-correlation: $(if $(filter $(FLOW_OUT),$(CORRELATION_LAYOUT)),$(FLOW_OUT)/eco.done)
	@rm -rf $(CORRELATION_OUT)
	@mkdir -p $(CORRELATION_OUT)
	@$(MAKE) -s $(correlation_tables)
	python3 scripts/compare_timing.py --flow $(CORRELATION_OUT) --signoff $(SIGNOFF_TIMING) \
	  --sessions $(subst $(space),$(comma),$(CORRELATION_SESSIONS)) \
	  --shift-sessions $(subst $(space),$(comma),$(CORRELATION_SHIFT_SESSIONS)) --judged $(CORRELATION_JUDGED) \
	  --residuals flow/timing_residuals.tsv --table $(CORRELATION_OUT)/table.txt
# the hold reading of the fast corner alone, which the correlation makes with the others
hold-slack: timing-correlation

empty :=
space := $(empty) $(empty)
comma := ,
$(CORRELATION_OUT)/stage.tsv:
	@test -f $(CORRELATION_LAYOUT)/final_slacks.tsv || { echo "timing correlation: $(CORRELATION_LAYOUT)/final_slacks.tsv is missing"; exit 1; }
	@cp $(CORRELATION_LAYOUT)/final_slacks.tsv $@
$(CORRELATION_OUT)/%_shift.tsv:
	@$(call pnr_command,scripts/timing_slack.tcl,$(CORRELATION_OUT)/$*_shift.log,LAYOUT=$(CORRELATION_LAYOUT) SESSION=$* SDC=$(SDC_SHIFT) TEST_INPUTS=mode REPORT=$@) \
	  || { tail -n 5 $(CORRELATION_OUT)/$*_shift.log; exit 1; }
$(CORRELATION_OUT)/%.tsv:
	@$(call pnr_command,scripts/timing_slack.tcl,$(CORRELATION_OUT)/$*.log,LAYOUT=$(CORRELATION_LAYOUT) SESSION=$* SDC=$(SDC_FUNC) REPORT=$@) \
	  || { tail -n 5 $(CORRELATION_OUT)/$*.log; exit 1; }

# a layout script of tests/faults on the routed database, for the fault entries of the sign-off
.PHONY: fault-layout
fault-layout:
	@test -f "$(FAULT_SCRIPT)" || { echo "fault: FAULT_SCRIPT '$(FAULT_SCRIPT)' is not a file"; exit 1; }
	@$(call pnr_command,$(FAULT_SCRIPT),$(FLOW_OUT)/fault.log) || { tail -n 12 $(FLOW_OUT)/fault.log; exit 1; }
	@grep '^fault:' $(FLOW_OUT)/fault.log

# hash compare inside the dispatcher channel, in the routed layout
.PHONY: hash-channel
hash-channel: $(FLOW_OUT)/eco.done
	python3 scripts/check_hash_channel.py --def $(FLOW_OUT)/final.def

# spare cells of the routed layout, or of SPARE_DEF; SPARE_OPTIONS adds --max-distance or --allow-used
.PHONY: spare-report
SPARE_DEF ?= $(FLOW_OUT)/final.def
SPARE_OPTIONS ?=
spare-report: $(FLOW_OUT)/eco.done
	python3 scripts/spare_report.py --def $(SPARE_DEF) --settings $(FLOW_SETTINGS) --slices $(FLOW_OUT)/slices.map $(SPARE_OPTIONS)

# supply pins and grid of the routed layout
.PHONY: supply-check
supply-check: $(FLOW_OUT)/eco.done
	@$(call pnr_command,scripts/check_supply.tcl,$(FLOW_OUT)/supply_check.log) || { tail -n 12 $(FLOW_OUT)/supply_check.log; exit 1; }
	@grep '^supply check:' $(FLOW_OUT)/supply_check.log

# path classes of the worst setup ends, with the fixed loops and the ports, of the placed design with ideal clocks,
# or of PATH_STAGE's database (cts: propagated clocks; route, final: extracted)
.PHONY: path-classes
PATH_STAGE ?= place
PATH_WIRES_place := placement
PATH_WIRES_cts := placement
PATH_WIRES_route := extracted
PATH_WIRES_final := extracted
PATH_CLOCKS_place := ideal
path-classes: $(FLOW_OUT)/place.done
	@test -n "$(PATH_WIRES_$(PATH_STAGE))" || { echo "path classes: PATH_STAGE is none of place, cts, route, final"; exit 1; }
	@$(call pnr_command,scripts/path_classes.tcl,$(FLOW_OUT)/path_classes_$(PATH_STAGE).log,SDC=$(SDC_FUNC) DB=$(FLOW_OUT)/$(PATH_STAGE).odb WIRES=$(PATH_WIRES_$(PATH_STAGE)) CLOCKS=$(or $(PATH_CLOCKS_$(PATH_STAGE)),propagated) REPORT=$(FLOW_OUT)/path_classes_$(PATH_STAGE).tsv) \
	  || { tail -n 5 $(FLOW_OUT)/path_classes_$(PATH_STAGE).log; exit 1; }
	python3 scripts/path_classes.py --paths $(FLOW_OUT)/path_classes_$(PATH_STAGE).tsv | tee $(FLOW_OUT)/path_classes_$(PATH_STAGE).txt

# footprint of a grade against the grade of record: the abstract's outline, pins and obstructions, and the SRAMs'
# places in the routed layout
.PHONY: footprint-check record-views
RECORD_OUT := $(BUILD)/$(DESIGN)
record-views:
	@$(MAKE) -s GRADE=1p35ghz views
footprint-check: $(FLOW_OUT)/views.done record-views
	@test -n "$(PINS_FROM)" || { echo "footprint: the grade of record has no other grade to match"; exit 1; }
	python3 scripts/compare_footprint.py --lef $(HANDOFF)/$(DESIGN).lef --reference-lef $(RECORD_OUT)/handoff/$(DESIGN).lef \
	  --def $(FLOW_OUT)/final.def --reference-def $(RECORD_OUT)/final.def
