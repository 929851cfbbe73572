# Command lines of the synthesis and layout tools, included by flow/flow.mk

export FLOW_HOME ?= /opt/orfs/flow

# Runs repeat exactly only at a fixed thread count.
FLOW_THREADS := 4

SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null | head -n 1)
PNR_VERSION := $(shell laypnr --version 2>/dev/null | head -n 1)
KLAYOUT_VERSION := $(shell klayout -v 2>/dev/null | head -n 1)

# $(call synth_command,OUT_DIR,SDC,RTL_FILES,LOG)
synth_command = TOP=$(DESIGN) gatesyn tools/synth.tcl $(1) $(2) $(3) > $(4) 2>&1

# $(call pnr_command,SCRIPT,LOG,ENVIRONMENT)
pnr_command = env $(3) FLOW_OUT=$(FLOW_OUT) DESIGN=$(DESIGN) LAYOUT_THREADS=$(FLOW_THREADS) laypnr -threads $(FLOW_THREADS) -no_splash -exit $(1) > $(2) 2>&1

# $(call klayout_command,SCRIPT,VARIABLES,LOG): a KLayout script in batch mode, VARIABLES as NAME=VALUE words
klayout_command = QT_QPA_PLATFORM=offscreen klayout -zz -r $(1) $(foreach pair,$(2),-rd $(pair)) > $(3) 2>&1

# $(call synth_summary,LOG): cells, registers, area and the estimated slack
synth_summary = grep -h 'FLOW-040' $(1)

# One lane synthesized alone: flat for its count, and with its modules kept for their shares. The counts go to
# lane_cells.txt as "name cells" lines, which the target check reads.
LANE_OUT := $(BUILD)/lane_size
LANE_SYNTH = TOP=tsdf_lane $(2) gatesyn tools/synth.tcl $(LANE_OUT)/$(1) constraints/lane.sdc $(RTL_FILES) \
  > $(LANE_OUT)/$(1).log 2>&1

.PHONY: lane-size
lane-size: $(LANE_OUT)/lane_cells.txt

$(LANE_OUT)/lane_cells.txt: design.json $(RTL_FILES) tools/synth.tcl constraints/lane.sdc
	@mkdir -p $(LANE_OUT)
	@echo "lane of cinclodes_tsdf synthesized alone"
	@$(call LANE_SYNTH,flat,) || { tail -n 20 $(LANE_OUT)/flat.log; exit 1; }
	@$(call LANE_SYNTH,modules,LANE_MODULES=1) || { tail -n 20 $(LANE_OUT)/modules.log; exit 1; }
	@{ echo "# cells of one lane synthesized alone, written by make lane-size"; \
	  sed -n 's/.*\[FLOW-040\] \([0-9]*\) cells, \([0-9]*\) of them registers.*/lane \1\nlane_registers \2/p' \
	    $(LANE_OUT)/flat.log; \
	  awk '/^=== .* ===$$/ { module = $$2 } / cells$$/ && module != "" { print "module", module, $$1; module = "" }' \
	    $(LANE_OUT)/modules/synth_modules.txt; } > $@.tmp
	@grep -q '^lane [0-9]' $@.tmp && grep -q '^module tsdf_lane ' $@.tmp || { echo "lane-size: no count in the logs"; exit 1; }
	@mv $@.tmp $@
	@cat $@

# The block synthesized at two, three and four lanes, as in the sizing rule, into lane_count.txt
LANE_COUNT_OUT := $(BUILD)/lane_count

.PHONY: lane-count
lane-count: $(LANE_COUNT_OUT)/lane_count.txt

$(LANE_COUNT_OUT)/lane_count.txt: design.json $(RTL_FILES) tools/synth.tcl $(SDC_FILES)
	@mkdir -p $(LANE_COUNT_OUT)
	@for lanes in 2 3 4; do \
	  echo "cinclodes_tsdf synthesized at $$lanes lanes"; \
	  LANES=$$lanes $(call synth_command,$(LANE_COUNT_OUT)/lanes$$lanes,constraints/func.sdc,$(RTL_FILES),$(LANE_COUNT_OUT)/lanes$$lanes.log) \
	    || { tail -n 20 $(LANE_COUNT_OUT)/lanes$$lanes.log; exit 1; }; \
	done
	@{ echo "# lanes, synthesized cells, registers, area with SRAMs (um2), written by make lane-count"; \
	  for lanes in 2 3 4; do \
	    sed -n "s/.*\[FLOW-040\] \([0-9]*\) cells, \([0-9]*\) of them registers.*/$$lanes \1 \2/p" $(LANE_COUNT_OUT)/lanes$$lanes.log \
	      | tr '\n' ' '; \
	    awk '/Chip area for top module/ || /Chip area for module/ { area = $$NF } END { print area }' \
	      $(LANE_COUNT_OUT)/lanes$$lanes/synth_stat.txt; \
	  done; } > $@.tmp
	@test "$$(grep -c '^[234] [0-9]* [0-9]* ' $@.tmp)" = 3 || { cat $@.tmp; echo "lane-count: a count is missing"; exit 1; }
	@mv $@.tmp $@
	@cat $@

# The block synthesized with every module kept, for the mix of spare cells
SPARE_MIX_OUT := $(BUILD)/spare_mix

.PHONY: spare-mix
spare-mix: $(SPARE_MIX_OUT)/modules/synth_modules.txt
	python3 scripts/spare_mix.py --modules $< --group 12

$(SPARE_MIX_OUT)/modules/synth_modules.txt: design.json $(RTL_FILES) tools/synth.tcl constraints/func.sdc
	@mkdir -p $(SPARE_MIX_OUT)
	@echo "cinclodes_tsdf synthesized with its modules kept"
	@TOP=$(DESIGN) LANE_MODULES=1 gatesyn tools/synth.tcl $(SPARE_MIX_OUT)/modules constraints/func.sdc $(RTL_FILES) \
	  > $(SPARE_MIX_OUT)/modules.log 2>&1 || { tail -n 20 $(SPARE_MIX_OUT)/modules.log; exit 1; }
