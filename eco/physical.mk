# late changes on the routed databases: make eco-rev1-egu_bank, eco-rev2-egu_bank, eco-rev2-egu.
# A revision's copy of the sources (build/eco/revN, eco/source.sh) is synthesized with the frozen
# settings in its own build folder, and eco/physical.tcl applies it to the level's routed
# database; outputs go to build/eco/revN/LEVEL. Stages are stamped like those of flow/flow.mk.

# the levels that each revision changes
eco_levels_1 = egu_bank
eco_levels_2 = egu_bank egu

# a level starts from the last earlier revision that changed it, else from its own final database
eco_base = $(if $(and $(filter 2,$(1)),$(filter $(2),$(eco_levels_1))),build/eco/rev1/$(2),build/$(2))
eco_base_target = $(if $(and $(filter 2,$(1)),$(filter $(2),$(eco_levels_1))),eco-rev1-$(2),$(2)-final)

# the views of a partition at the top: the revision's if it changed the partition, else an
# earlier revision's, else the frozen design's
eco_view = $(if $(filter $(2),$(eco_levels_$(1))),build/eco/rev$(1)/$(2),$(call eco_base,$(1),$(2)))
eco_view_target = $(if $(filter $(2),$(eco_levels_$(1))),eco-rev$(1)-$(2)-abstract,$(2)-abstract)

.PHONY: eco-rev1 eco-rev2 $(foreach r,1 2,eco-rev$(r)-source $(foreach l,$(eco_levels_$(r)),eco-rev$(r)-$(l) \
  eco-rev$(r)-$(l)-synth) $(foreach l,$(filter $(PARTITIONS),$(eco_levels_$(r))),eco-rev$(r)-$(l)-abstract))

eco-rev1: $(foreach l,$(eco_levels_1),eco-rev1-$(l))
eco-rev2: $(foreach l,$(eco_levels_2),eco-rev2-$(l))

$(foreach r,1 2,eco-rev$(r)-source):
	bash eco/source.sh $(patsubst eco-rev%-source,%,$@)

define eco_rules
# the copy's own build folder shares the unpacked Liberty of this one
eco-rev$(1)-$(2)-synth: eco-rev$(1)-source platform
	mkdir -p build/eco/rev$(1)/build
	ln -sfn ../../../platform build/eco/rev$(1)/build/platform
	$$(MAKE) -C build/eco/rev$(1) $(2)-synth

eco-rev$(1)-$(2): eco-rev$(1)-$(2)-synth $(call eco_base_target,$(1),$(2)) \
  $(if $(filter egu,$(2)),$(foreach p,$(PARTITIONS),$(call eco_view_target,$(1),$(p))))
	@$(STAGE) build/eco/rev$(1)/$(2)/final.stamp build/eco/rev$(1)/$(2)/final.gds -- eco/physical.tcl \
	  eco/netlist.tcl $(call flow_inputs,$(2)) $(call eco_base,$(1),$(2))/final.stamp \
	  build/eco/rev$(1)/build/$(2)/1_synth.stamp \
	  $(if $(filter egu,$(2)),$(foreach p,$(PARTITIONS),$(call eco_view,$(1),$(p))/abstract.stamp)) -- \
	  env LEVEL=$(2) REVISION=$(1) START=$(call eco_base,$(1),$(2))/final.odb BUILD_DIR=build/eco/rev$(1)/$(2) \
	  PARTITION_BUILDS="$(if $(filter egu,$(2)),$(foreach p,$(PARTITIONS),$(p)=$(call eco_view,$(1),$(p))))" \
	  NUM_THREADS=$(NUM_THREADS) $(OPENROAD) eco/physical.tcl
	@cat build/eco/rev$(1)/$(2)/reports/eco.txt

endef

# a changed partition's views for the top, one corner a session as for the frozen design
define eco_abstract_rules
eco-rev$(1)-$(2)-abstract: eco-rev$(1)-$(2)
	@$(STAGE) build/eco/rev$(1)/$(2)/abstract.stamp build/eco/rev$(1)/$(2)/abstract/$(2).lef -- flow/abstract.tcl \
	  $(call flow_inputs,$(2)) build/eco/rev$(1)/$(2)/final.stamp -- \
	  bash -c 'for corner in ss tt ff; do env CORNERS=$$$$corner BUILD_DIR=build/eco/rev$(1)/$(2) $(call run_openroad,$(2)) flow/abstract.tcl || exit 1; done'
endef

$(foreach r,1 2,$(foreach l,$(eco_levels_$(r)),$(eval $(call eco_rules,$(r),$(l)))))
$(foreach r,1 2,$(foreach l,$(filter $(PARTITIONS),$(eco_levels_$(r))),$(eval $(call eco_abstract_rules,$(r),$(l)))))
