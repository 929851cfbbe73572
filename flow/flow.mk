# Layout flow of cinclodes_tsdf from synthesis to placement, in $(BUILD)/$(DESIGN)

FLOW_OUT := $(BUILD)/$(DESIGN)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
SDC_FILES := constraints/func.sdc constraints/shift.sdc constraints/common.sdc
FLOW_SETTINGS := flow/settings.tcl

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
$(eval $(call stage_key,synth,,$(SYNTH_VERSION) threads=$(FLOW_THREADS) $(call synth_command,OUT,SDC,RTL,LOG),design.json $(RTL_FILES) tools/synth.tcl $(SDC_FILES),$(FLOW_OUT)/synth.v))
$(FLOW_OUT)/synth.done: $(FLOW_OUT)/synth.key
	@echo "synthesis of $(DESIGN)"
	@$(call synth_command,$(FLOW_OUT),constraints/func.sdc,$(RTL_FILES),$(FLOW_OUT)/synth.log) || $(call stage_failed,$(FLOW_OUT)/synth.log)
	@$(call synth_summary,$(FLOW_OUT)/synth.log)
	@cp $< $@

# floorplan
$(eval $(call stage_key,floorplan,synth,$(PNR_VERSION) threads=$(FLOW_THREADS),flow/floorplan.tcl $(FLOW_SETTINGS) $(FLOW_OUT)/synth.v,$(FLOW_OUT)/floorplan.odb))
$(FLOW_OUT)/floorplan.done: $(FLOW_OUT)/floorplan.key
	@echo "floorplan of $(DESIGN)"
	@$(call pnr_command,flow/floorplan.tcl,$(FLOW_OUT)/floorplan.log) || $(call stage_failed,$(FLOW_OUT)/floorplan.log)
	@grep '^floorplan:' $(FLOW_OUT)/floorplan.log
	@cp $< $@

# power grid
$(eval $(call stage_key,pdn,floorplan,$(PNR_VERSION) threads=$(FLOW_THREADS),flow/pdn.tcl $(FLOW_SETTINGS) $(FLOW_OUT)/floorplan.odb,$(FLOW_OUT)/pdn.odb))
$(FLOW_OUT)/pdn.done: $(FLOW_OUT)/pdn.key
	@echo "power grid of $(DESIGN)"
	@$(call pnr_command,flow/pdn.tcl,$(FLOW_OUT)/pdn.log) || $(call stage_failed,$(FLOW_OUT)/pdn.log)
	@cp $< $@

# scan flops
$(eval $(call stage_key,scan,pdn,$(PNR_VERSION) threads=$(FLOW_THREADS),flow/scan_swap.tcl $(FLOW_SETTINGS) $(FLOW_OUT)/pdn.odb,$(FLOW_OUT)/scan.odb))
$(FLOW_OUT)/scan.done: $(FLOW_OUT)/scan.key
	@echo "scan swap of $(DESIGN)"
	@$(call pnr_command,flow/scan_swap.tcl,$(FLOW_OUT)/scan.log) || $(call stage_failed,$(FLOW_OUT)/scan.log)
	@grep '^scan swap:' $(FLOW_OUT)/scan.log
	@cp $< $@

# placement
$(eval $(call stage_key,place,scan,$(PNR_VERSION) threads=$(FLOW_THREADS),flow/place.tcl $(FLOW_SETTINGS) $(SDC_FILES) $(FLOW_OUT)/scan.odb,$(FLOW_OUT)/place.def))
$(FLOW_OUT)/place.done: $(FLOW_OUT)/place.key
	@echo "placement of $(DESIGN)"
	@$(call pnr_command,flow/place.tcl,$(FLOW_OUT)/place.log,SDC_FUNC=constraints/func.sdc) || $(call stage_failed,$(FLOW_OUT)/place.log)
	@grep -E '^(Design area|worst slack|tns)' $(FLOW_OUT)/place.log
	@cp $< $@

# timing at the slow corner, both modes
$(eval $(call stage_key,timing,place,$(PNR_VERSION) threads=$(FLOW_THREADS),flow/report.tcl $(FLOW_SETTINGS) $(SDC_FILES) $(FLOW_OUT)/place.odb,$(FLOW_OUT)/timing_shift.rpt))
$(FLOW_OUT)/timing.done: $(FLOW_OUT)/timing.key
	@echo "timing of $(DESIGN)"
	@for mode in func shift; do \
	  $(call pnr_command,flow/report.tcl,$(FLOW_OUT)/timing_$$mode.log,MODE=$$mode SDC=constraints/$$mode.sdc) || $(call stage_failed,$(FLOW_OUT)/timing_$$mode.log); \
	  head -n 4 $(FLOW_OUT)/timing_$$mode.rpt; \
	done
	@cp $< $@

# floorplan targets and Vt mix of the placed design
targets: $(FLOW_OUT)/place.done
	python3 scripts/check_targets.py --floorplan $(FLOW_OUT)/floorplan.def --placed $(FLOW_OUT)/place.def --settings $(FLOW_SETTINGS)
	python3 scripts/count_slvt.py $(FLOW_OUT)/synth.v $(FLOW_OUT)/place.def
