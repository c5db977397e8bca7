# Physical flow of cutter_sce: ORFS synthesis, then the own stages in flow/*.tcl

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= $(FLOW_ROOT)/build/flow
FLOW_HOME ?= /opt/orfs/flow
DESIGN_JSON ?= $(FLOW_ROOT)/design.json
NUM_CORES ?= 4

# The platform sets DONT_USE_CELLS itself, so it is given on make's command line.
# DFFHQx4 has no scan twin, and yosys maps every flop to it unless it is barred.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

FLOW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(FLOW_BUILD)/orfs \
  DESIGN_JSON=$(DESIGN_JSON) FLOW_BUILD=$(FLOW_BUILD) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'
FLOW_RESULTS = $(FLOW_BUILD)/orfs/results/asap7/cutter_sce/base
flow_time = /usr/bin/time -f '$(1): %e s, %M kB' -a -o $(FLOW_BUILD)/logs/times.txt

# Content keys
# A stage runs again only when the content of its inputs changes, never on file dates, because build/ is restored
# beside a fresh checkout. Each key folds in the key of the stage before it, and an own stage's key the thread
# count, since placement and routing repeat exactly only at a fixed count.
flow_key = $(shell (echo '$(1)'; cat $(2)) | sha256sum | cut -c1-16)
FLOW_RTL := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
FLOW_SETTINGS := $(FLOW_ROOT)/flow/config.mk $(FLOW_ROOT)/constraints/func.sdc
# Synthesis reads only the clock period from the SDC.
FLOW_PERIOD := $(shell grep -h '^create_clock' $(FLOW_ROOT)/constraints/func.sdc)
FLOW_KEY_synth := $(call flow_key,$(FLOW_DONT_USE) $(FLOW_PERIOD),$(DESIGN_JSON) $(addprefix $(FLOW_ROOT)/,$(FLOW_RTL)) $(FLOW_ROOT)/flow/config.mk $(FLOW_ROOT)/flow/synth_keep.tcl)

# A stage whose database is gone runs again whatever its key says.
define flow_forget
$(if $(wildcard $(FLOW_BUILD)/$(1).odb),,$(shell rm -f $(FLOW_BUILD)/keys/$(1).*))
endef

$(call flow_forget,synth)
$(FLOW_BUILD)/keys/synth.$(FLOW_KEY_synth):
	@mkdir -p $(FLOW_BUILD)/keys $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	$(FLOW_ORFS) clean_synth
	$(call flow_time,synth) $(FLOW_ORFS) synth
	cp $(FLOW_RESULTS)/1_synth.odb $(FLOW_BUILD)/synth.odb
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/synth.v
	cp $(FLOW_BUILD)/orfs/reports/asap7/cutter_sce/base/synth_stat.txt $(FLOW_BUILD)/reports/synth_stat.txt
	rm -f $(FLOW_BUILD)/keys/synth.*
	touch $@

# An own stage reads build/flow/PREVIOUS.odb and writes build/flow/STAGE.odb. FLOW_SOURCES_STAGE names the
# further scripts that a stage sources, so that they count in its key.
FLOW_SOURCES_eco := $(FLOW_ROOT)/flow/vt_swap.tcl
# The ECO stage keeps to its Vt swaps, which move no wire. ECO_BUFFERS=1 adds buffer repair and with it the router,
# whose first-pass calls left more violations on their own nets from call to call in F9 (71, then 203), so it is
# off. The setting counts in the stage's key.
ECO_BUFFERS ?= 0
export ECO_BUFFERS
FLOW_OPTIONS_eco := buffers=$(ECO_BUFFERS)
define flow_stage
FLOW_KEY_$(1) := $$(call flow_key,$$(FLOW_KEY_$(2)) threads=$$(NUM_CORES)$$(if $$(FLOW_OPTIONS_$(1)), $$(FLOW_OPTIONS_$(1))),$(FLOW_ROOT)/flow/$(1).tcl $(FLOW_ROOT)/flow/common.tcl $$(FLOW_SETTINGS) $$(FLOW_SOURCES_$(1)))
$$(call flow_forget,$(1))
$(FLOW_BUILD)/keys/$(1).$$(FLOW_KEY_$(1)): | $(FLOW_BUILD)/keys/$(2).$$(FLOW_KEY_$(2))
	$$(call flow_time,$(1)) $$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/$(1).tcl RUN_LOG_NAME_STEM=$(1) FLOW_PREVIOUS=$(2)
	cp $(FLOW_BUILD)/orfs/logs/asap7/cutter_sce/base/$(1).log $(FLOW_BUILD)/logs/$(1).log
	rm -f $(FLOW_BUILD)/keys/$(1).*
	touch $$@
.PHONY: $(1)
$(1): $(FLOW_BUILD)/keys/$(1).$$(FLOW_KEY_$(1))
endef

# Stages in order; scan stitching goes in after global_place as a stage of its own.
$(eval $(call flow_stage,floorplan,synth))
$(eval $(call flow_stage,pdn,floorplan))
$(eval $(call flow_stage,scan,pdn))
$(eval $(call flow_stage,global_place,scan))
$(eval $(call flow_stage,resize,global_place))
$(eval $(call flow_stage,detail_place,resize))
$(eval $(call flow_stage,cts,detail_place))
$(eval $(call flow_stage,stitch,cts))
$(eval $(call flow_stage,post_cts,stitch))
$(eval $(call flow_stage,global_route,post_cts))
$(eval $(call flow_stage,detail_route,global_route))
$(eval $(call flow_stage,eco,detail_route))
$(eval $(call flow_stage,final,eco))

.PHONY: synth place ci-flow flow-report check-floorplan route gds clock-report scan-shift
synth: $(FLOW_BUILD)/keys/synth.$(FLOW_KEY_synth)
place: detail_place
route: final
ci-flow: detail_place

# Timing, figures and a picture of the placed design
flow-report: place
	$(call flow_time,report) $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/report.tcl RUN_LOG_NAME_STEM=report FLOW_PREVIOUS=detail_place
	klayout -zz -r $(FLOW_ROOT)/flow/image.py -rd dump_file=$(FLOW_BUILD)/reports/detail_place_outline.txt \
	  -rd png_file=$(FLOW_BUILD)/reports/detail_place.png

# The chains are stitched after the clock tree, so a database before the stitch stage is checked as unstitched.
CHECK_ODB ?= $(FLOW_BUILD)/detail_place.odb
CHECK_SCAN ?= unstitched
check-floorplan:
	CHECK_ODB=$(CHECK_ODB) CHECK_SCAN=$(CHECK_SCAN) openroad -exit -no_init -threads 1 -no_splash $(FLOW_ROOT)/scripts/check_floorplan.tcl

# GDS: the final DEF merged with the kit's cell layouts
# The kit ships no layout for the fakeram macros, so they stay empty cells (GDS_ALLOW_EMPTY). The DEF's 1,000 units
# per um read onto the layout's 0.25 nm grid exactly, so KLayout's warning on the unit is the one other let through. The .lyt names its
# LEF files relative to the DEF's folder, so it is written for $(FLOW_BUILD), where final.def lies; one written
# for another folder loses every via of the DEF with a warning only.
FLOW_KEY_gds := $(call flow_key,$(FLOW_KEY_final),$(FLOW_ROOT)/flow/flow.mk)
$(if $(wildcard $(FLOW_BUILD)/final.gds),,$(shell rm -f $(FLOW_BUILD)/keys/gds.*))
$(FLOW_BUILD)/keys/gds.$(FLOW_KEY_gds): | $(FLOW_BUILD)/keys/final.$(FLOW_KEY_final)
	@eval "$$($(FLOW_ORFS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS print-GDS_FILES print-KLAYOUT_TECH_FILE \
	    print-GDS_ALLOW_EMPTY | sed -E 's/^([A-Z_]+): (.*)$$/\1="\2"/')"; \
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $$KLAYOUT_TECH_FILE --output $(FLOW_BUILD)/klayout.lyt \
	  --lef-files $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS --reference-dir $(FLOW_BUILD) && \
	GDS_ALLOW_EMPTY="$$GDS_ALLOW_EMPTY" $(call flow_time,gds) klayout -zz -rd design_name=cutter_sce \
	  -rd in_def=$(FLOW_BUILD)/final.def -rd in_files="$$GDS_FILES" -rd seal_file= -rd layer_map= \
	  -rd out_file=$(FLOW_BUILD)/final.gds -rd tech_file=$(FLOW_BUILD)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_BUILD)/logs/gds.log 2>&1
	! grep -i 'warn' $(FLOW_BUILD)/logs/gds.log | grep -v "Matches GDS_ALLOW_EMPTY" \
	  | grep -v "DEF UNITS is 1000 and corresponds to a DBU of 0.001, but reader DBU is set to 0.00025"
	rm -f $(FLOW_BUILD)/keys/gds.*
	touch $@
gds: $(FLOW_BUILD)/keys/gds.$(FLOW_KEY_gds)

# Clock latency and skew of a stage, one session for each corner
CLOCK_STAGE ?= final
clock-report:
	for corner in slow fast; do \
	  $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_$$corner \
	    FLOW_PREVIOUS=$(CLOCK_STAGE) CLOCK_CORNER=$$corner || exit 1; \
	done

# Shift through every scan chain of the final netlist
scan-shift: route
	python3 $(FLOW_ROOT)/scripts/scan_shift.py $(FLOW_BUILD)/final.v
