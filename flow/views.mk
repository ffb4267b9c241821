# hand-off views of every level: make views, or make LEVEL-views, into $(VIEWS_OUT)/LEVEL. VIEWS_BUILD
# is the build folder that holds the levels' final databases (build/eco/revN/build for a revision);
# each view is a stage of flow/stage.sh, stamped and logged under $(VIEWS_OUT)/stamps/LEVEL

VIEWS_BUILD ?= build
VIEWS_OUT ?= $(VIEWS_BUILD)/views
VIEWS_LEVELS = egu_bank egu_engine egu
VIEWS_CORNERS = ss tt ff
VIEWS_MODES = func shift

.PHONY: views $(foreach level,$(VIEWS_LEVELS),$(level)-views)

views: $(foreach level,$(VIEWS_LEVELS),$(level)-views)

# the base's views build what they read; another build folder is read as it stands
views_needs = $(if $(filter build,$(VIEWS_BUILD)),$(1)-final $(filter $(1)-abstract,$(foreach p,$(PARTITIONS),$(p)-abstract)))

# a revision's copy rebuilds the bank and the top, and reads the engine through its start/
views_abstract = $(firstword $(wildcard $(VIEWS_BUILD)/$(1)/abstract $(VIEWS_BUILD)/../start/$(1)/abstract) $(VIEWS_BUILD)/$(1)/abstract)
views_partition_libs = $(foreach p,$(PARTITIONS),$(foreach c,$(VIEWS_CORNERS),$(call views_abstract,$(p))/$(p)_$(c).lib))

# one OpenROAD session: $(1) level, $(2) view, $(3) further settings
views_session = env VIEW=$(2) VIEWS_SOURCE=$(VIEWS_BUILD)/$(1) VIEWS_DIR=$(VIEWS_OUT)/$(1) \
  BUILD_DIR=$(VIEWS_OUT)/stamps/$(1) VIEWS_ABSTRACTS="$(foreach p,$(PARTITIONS),$(p) $(call views_abstract,$(p)))" \
  $(3) $(call run_openroad,$(1)) flow/views.tcl

# the partitions' abstracts are those the top is built on
define views_partition_models
	@$(STAGE) $(VIEWS_OUT)/stamps/$(1)/abstract.stamp $(VIEWS_OUT)/$(1)/$(1).lef -- \
	  $(VIEWS_BUILD)/$(1)/abstract/$(1).lef $(foreach c,$(VIEWS_CORNERS),$(VIEWS_BUILD)/$(1)/abstract/$(1)_$(c).lib) -- \
	  bash -c '$(foreach c,$(VIEWS_CORNERS),cp $(VIEWS_BUILD)/$(1)/abstract/$(1)_$(c).lib $(VIEWS_OUT)/$(1)/$(1)_$(c).lib &&) \
	  cp $(VIEWS_BUILD)/$(1)/abstract/$(1).lef $(VIEWS_OUT)/$(1)/$(1).lef'
endef

# the top's abstract and Liberty, one corner a session
define views_top_models
	@$(STAGE) $(VIEWS_OUT)/stamps/$(1)/abstract.stamp $(VIEWS_OUT)/$(1)/$(1).lef -- flow/views.tcl \
	  $(call flow_inputs,$(1)) $(VIEWS_BUILD)/$(1)/final.odb -- $$(call views_session,$(1),abstract)
	@$(STAGE) $(VIEWS_OUT)/stamps/$(1)/liberty.stamp $(VIEWS_OUT)/$(1)/$(1)_$(lastword $(VIEWS_CORNERS)).lib -- \
	  flow/views.tcl $(call flow_inputs,$(1)) $(VIEWS_BUILD)/$(1)/final.odb $(VIEWS_BUILD)/$(1)/final.spef \
	  $$(views_partition_libs) -- \
	  bash -c '$(foreach c,$(VIEWS_CORNERS),$$(call views_session,$(1),liberty,CORNERS=$(c)) &&) true'
endef

# The kit has one extraction rule set, so the flow extracts once and every corner reads that
# SPEF. Each corner's file is a copy of it.
define views_rules
$(1)-views: platform $(call views_needs,$(1))
	@mkdir -p $(VIEWS_OUT)/$(1)
	@$(STAGE) $(VIEWS_OUT)/stamps/$(1)/layout.stamp $(VIEWS_OUT)/$(1)/$(1).gds -- $(VIEWS_BUILD)/$(1)/final.gds -- \
	  cp $(VIEWS_BUILD)/$(1)/final.gds $(VIEWS_OUT)/$(1)/$(1).gds
	@$(STAGE) $(VIEWS_OUT)/stamps/$(1)/netlist.stamp $(VIEWS_OUT)/$(1)/$(1).v -- $(VIEWS_BUILD)/$(1)/final.v -- \
	  cp $(VIEWS_BUILD)/$(1)/final.v $(VIEWS_OUT)/$(1)/$(1).v
	@$(STAGE) $(VIEWS_OUT)/stamps/$(1)/parasitics.stamp $(VIEWS_OUT)/$(1)/$(1)_$(lastword $(VIEWS_CORNERS)).spef -- \
	  $(VIEWS_BUILD)/$(1)/final.spef -- \
	  bash -c '$(foreach c,$(VIEWS_CORNERS),cp $(VIEWS_BUILD)/$(1)/final.spef $(VIEWS_OUT)/$(1)/$(1)_$(c).spef &&) true'
$(if $(filter $(PARTITIONS),$(1)),$(call views_partition_models,$(1)),$(call views_top_models,$(1)))
	@$(STAGE) $(VIEWS_OUT)/stamps/$(1)/constraints.stamp $(VIEWS_OUT)/$(1)/$(1)_$(lastword $(VIEWS_MODES)).sdc -- \
	  flow/views.tcl $(call flow_inputs,$(1)) $(VIEWS_BUILD)/$(1)/final.odb $(VIEWS_BUILD)/$(1)/final.spef \
	  $(if $(filter egu,$(1)),$$(views_partition_libs)) -- \
	  bash -c '$(foreach m,$(VIEWS_MODES),$$(call views_session,$(1),constraints,MODE=$(m)) &&) true'
	@ls -l $(VIEWS_OUT)/$(1)
endef

$(foreach level,$(VIEWS_LEVELS),$(eval $(call views_rules,$(level))))
