HANDOFF_OUT ?= $(abspath $(FLOW_BUILD)/../handoff)
HANDOFF_RUN ?=

.PHONY: handoff handoff-check

# $(1) kit
define handoff_kit

HANDOFF_LAYOUT_$(1) := $(addprefix $(FLOW_BUILD)/$(1)/,final.odb final.gds final.v final_slow.spef final_fast.spef)
# make remakes an out-of-date order-only prerequisite too, and the final stage's stamp changes with
# any flow script, so the final outputs are prerequisites only while missing: with a final database
# present, the hand-off never routes the block again
HANDOFF_MISSING_$(1) = $$(filter-out $$(wildcard $$(HANDOFF_LAYOUT_$(1))),$$(HANDOFF_LAYOUT_$(1)))

$(HANDOFF_OUT)/stamps/$(1): FORCE | $$(HANDOFF_MISSING_$(1))
	$$(call flow_stamp,$$@,$$(HANDOFF_LAYOUT_$(1)) $(FLOW_COMMON) flow/views.tcl flow/$(1)/settings.tcl flow/handoff.mk flow/handoff_sdc.tcl flow/handoff_manifest.sh constraints/exu_$(1).func.sdc constraints/exu_$(1).shift.sdc,$(HANDOFF_RUN))

# views written again from the final database, one corner a session
$(HANDOFF_OUT)/$(1)/manifest.txt: $(HANDOFF_OUT)/stamps/$(1) | $$(HANDOFF_MISSING_$(1))
	@test -n "$(HANDOFF_RUN)" || { echo "name the run that made the layout: HANDOFF_RUN=rNN"; exit 1; }
	rm -rf $(FLOW_BUILD)/$(1)/views $(HANDOFF_OUT)/$(1)
	$$(call flow_run,$(1),views,final,,FLOW_CORNER=fast)
	$$(call flow_run,$(1),views,final,,FLOW_CORNER=slow)
	@mkdir -p $(HANDOFF_OUT)/$(1)
	cp $(FLOW_BUILD)/$(1)/final.gds $(HANDOFF_OUT)/$(1)/exu_$(1).gds
	cp $(FLOW_BUILD)/$(1)/final.v $(HANDOFF_OUT)/$(1)/exu_$(1).v
	cp $(FLOW_BUILD)/$(1)/views/exu_$(1).lef $(HANDOFF_OUT)/$(1)/exu_$(1).lef
	for corner in slow fast; do \
	  cp $(FLOW_BUILD)/$(1)/final_$$$$corner.spef $(HANDOFF_OUT)/$(1)/exu_$(1)_$$$$corner.spef; \
	  cp $(FLOW_BUILD)/$(1)/views/exu_$(1)_$$$$corner.lib $(HANDOFF_OUT)/$(1)/exu_$(1)_$$$$corner.lib; \
	done
	for mode in func shift; do \
	  tclsh flow/handoff_sdc.tcl constraints/exu_$(1).$$$$mode.sdc $(HANDOFF_OUT)/$(1)/exu_$(1).$$$$mode.sdc `git rev-parse --short HEAD` || exit 1; \
	done
	sh flow/handoff_manifest.sh $(1) $(HANDOFF_RUN) $(FLOW_BUILD)/$(1) $(HANDOFF_OUT)/$(1)

.PHONY: handoff-$(1) handoff-check-$(1)
handoff-$(1): $(HANDOFF_OUT)/$(1)/manifest.txt
handoff: handoff-$(1)

# read-back in fresh sessions: the abstract placed in a top of its own, the timing views under
# the specification's budgets; HANDOFF_CHECKED may name another folder of the same files
# an existing hand-off is read back as it stands, so the check needs no run name
HANDOFF_CHECKED_$(1) = $$(or $$(HANDOFF_CHECKED),$(HANDOFF_OUT)/$(1))
handoff-check-$(1): $$(if $$(HANDOFF_CHECKED),,$$(filter-out $$(wildcard $(HANDOFF_OUT)/$(1)/manifest.txt),$(HANDOFF_OUT)/$(1)/manifest.txt))
	@mkdir -p $(HANDOFF_OUT)/check
	bash tests/handoff/run.sh $(1) $$(HANDOFF_CHECKED_$(1)) $(FLOW_BUILD)/$(1) $(HANDOFF_OUT)/check/$(1).txt
handoff-check: handoff-check-$(1)

endef

$(foreach kit,$(FLOW_KITS),$(eval $(call handoff_kit,$(kit))))
