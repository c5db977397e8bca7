# Hand-off views of the final database, into build/handoff (make handoff)

HANDOFF_DIR ?= $(abspath $(FLOW_BUILD)/..)/handoff
# Timing sessions give the same figures at any thread count, so the count is no part of the key.
HANDOFF_THREADS ?= 2
HANDOFF_SOURCES := $(addprefix $(FLOW_ROOT)/,flow/handoff.mk flow/handoff.tcl flow/handoff_model.tcl flow/common.tcl \
  constraints/func.sdc constraints/shift.sdc)
FLOW_KEY_handoff := $(call flow_key,$(FLOW_KEY_gds),$(HANDOFF_SOURCES))
$(if $(wildcard $(HANDOFF_DIR)/cutter_sce.gds),,$(shell rm -f $(FLOW_BUILD)/keys/handoff.*))

handoff_session = $(call flow_time,$(2)) $(FLOW_ORFS) NUM_CORES=$(HANDOFF_THREADS) run \
  RUN_SCRIPT=$(FLOW_ROOT)/flow/$(1).tcl RUN_LOG_NAME_STEM=$(2) HANDOFF_DIR=$(HANDOFF_DIR) $(3) > $(HANDOFF_DIR)/logs/$(2).log 2>&1
handoff_wait = wait $$$(1) || { tail -n 20 $(HANDOFF_DIR)/logs/$(2).log; exit 1; }
HANDOFF_SMALL := cutter_sce.lef cutter_sce_ss.lib cutter_sce_ff.lib cutter_sce_func.sdc cutter_sce_shift.sdc \
  cutter_sce_scan.txt
HANDOFF_LARGE := cutter_sce.v cutter_sce_ss.spef cutter_sce_ff.spef cutter_sce.gds
# views.txt gives every view's size and SHA-256, large_views.txt the large ones' alone.

# The two modes' sessions run side by side, then the two corners' Liberty sessions.
# ASAP7 has one extraction rule set, so both corners' SPEF are the final stage's extraction, whose header loses
# its date. The divider stays '/': with '|', as sign-off writes its own extraction, OpenSTA found 17,290 names
# nowhere in the netlist, those of flattened names that hold a '/' (u_accum.g_site[0].u_drain_gate/u_icg).
$(FLOW_BUILD)/keys/handoff.$(FLOW_KEY_handoff): | $(FLOW_BUILD)/keys/gds.$(FLOW_KEY_gds)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/logs $(HANDOFF_DIR)/work
	$(call handoff_session,handoff,handoff_func,HANDOFF_MODE=func) & func=$$!; \
	$(call handoff_session,handoff,handoff_shift,HANDOFF_MODE=shift FLOW_SDC=$(FLOW_ROOT)/constraints/shift.sdc) & shift=$$!; \
	$(call handoff_wait,func,handoff_func); $(call handoff_wait,shift,handoff_shift)
	$(call handoff_session,handoff_model,handoff_ss,HANDOFF_CORNER=slow) & slow=$$!; \
	$(call handoff_session,handoff_model,handoff_ff,HANDOFF_CORNER=fast) & fast=$$!; \
	$(call handoff_wait,slow,handoff_ss); $(call handoff_wait,fast,handoff_ff)
	{ echo "// cutter_sce final netlist without fill, decap and tap cells: written by flow/final.tcl, copied by flow/handoff.mk"; \
	  cat $(FLOW_BUILD)/final.v; } > $(HANDOFF_DIR)/cutter_sce.v
	for corner in SS FF; do \
	  spef=$(HANDOFF_DIR)/cutter_sce_$${corner,,}.spef; \
	  { echo "// cutter_sce parasitics at $$corner (ASAP7's one rule set): extracted by flow/final.tcl, copied by flow/handoff.mk"; \
	    sed -e '1,12s/^\*DATE .*/*DATE ""/' $(FLOW_BUILD)/final.spef; } > $$spef; \
	  [ "$$(head -n 13 $$spef | grep -c -x -e '\*DATE ""' -e '\*DIVIDER /')" = 2 ] \
	    || { echo "handoff: the header of $$spef is not as written"; exit 1; }; \
	done
	cp $(FLOW_BUILD)/final.gds $(HANDOFF_DIR)/cutter_sce.gds
	for view in $(HANDOFF_SMALL) $(HANDOFF_LARGE); do \
	  [ -s $(HANDOFF_DIR)/$$view ] || { echo "handoff: no $$view"; exit 1; }; \
	done
	cd $(HANDOFF_DIR) && for view in $(HANDOFF_LARGE); do \
	  printf '%-20s %12d  %s\n' $$view $$(stat -c %s $$view) $$(sha256sum $$view | cut -c1-64); \
	done > large_views.txt
	cat $(HANDOFF_DIR)/large_views.txt
	cd $(HANDOFF_DIR) && for view in $(HANDOFF_SMALL) $(HANDOFF_LARGE); do \
	  printf '%-20s %12d  %s\n' $$view $$(stat -c %s $$view) $$(sha256sum $$view | cut -c1-64); \
	done > views.txt
	rm -f $(FLOW_BUILD)/keys/handoff.*
	touch $@

.PHONY: handoff
handoff: $(FLOW_BUILD)/keys/handoff.$(FLOW_KEY_handoff)
