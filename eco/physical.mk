# late changes on the routed databases: make eco-rev1-egu_bank, eco-rev1-egu, eco-rev2-egu_bank,
# eco-rev2-egu, or eco-rev1 and eco-rev2 for both levels. A revision's copy of the sources
# (make eco-revN-source, eco/eco.mk) is synthesized in its own build folder with the frozen
# settings, and eco/physical.tcl applies it to the level's routed database. The results go to
# that build folder too (build/eco/revN/build/LEVEL), where the revision's sign-off
# configurations read them. Stages are stamped like those of flow/flow.mk.

# the top changes only in revision 2, but revision 1 gives it the new bank's views and layout
eco_levels = egu_bank egu
eco_build = build/eco/rev$(1)/build/$(2)

# revision 1 starts from the level's own final database, revision 2 from revision 1's
eco_base = $(if $(filter 1,$(1)),build/$(2),$(call eco_build,1,$(2)))
eco_base_target = $(if $(filter 1,$(1)),$(2)-final,eco-rev1-$(2))

# a partition's views at the top: the revision's bank, the frozen design's engine
eco_view = $(if $(filter egu_bank,$(2)),$(call eco_build,$(1),$(2)),build/$(2))
eco_view_target = $(if $(filter egu_bank,$(2)),eco-rev$(1)-$(2)-abstract,$(2)-abstract)

.PHONY: eco-rev1 eco-rev2 $(foreach r,1 2,$(foreach l,$(eco_levels),eco-rev$(r)-$(l) eco-rev$(r)-$(l)-synth) \
  eco-rev$(r)-egu_bank-abstract)

eco-rev1: $(foreach l,$(eco_levels),eco-rev1-$(l))
eco-rev2: $(foreach l,$(eco_levels),eco-rev2-$(l))

define eco_rules
# the copy's own build folder shares the unpacked Liberty of this one
eco-rev$(1)-$(2)-synth: eco-rev$(1)-source platform
	mkdir -p build/eco/rev$(1)/build
	ln -sfn ../../../platform build/eco/rev$(1)/build/platform
	$$(MAKE) -C build/eco/rev$(1) $(2)-synth

eco-rev$(1)-$(2): eco-rev$(1)-$(2)-synth $(call eco_base_target,$(1),$(2)) \
  $(if $(filter egu,$(2)),$(foreach p,$(PARTITIONS),$(call eco_view_target,$(1),$(p))))
	@$(STAGE) $(call eco_build,$(1),$(2))/eco.stamp $(call eco_build,$(1),$(2))/final.gds -- \
	  eco/physical.tcl eco/netlist.tcl flow/reroute.tcl flow/extract.tcl $(call flow_inputs,$(2)) $(call eco_base,$(1),$(2))/$(if $(filter 1,$(1)),final,eco).stamp \
	  $(call eco_build,$(1),$(2))/1_synth.stamp \
	  $(if $(filter egu,$(2)),$(foreach p,$(PARTITIONS),$(call eco_view,$(1),$(p))/abstract.stamp)) -- \
	  env LEVEL=$(2) REVISION=$(1) START=$(call eco_base,$(1),$(2))/final.odb BUILD_DIR=$(call eco_build,$(1),$(2)) \
	  PARTITION_BUILDS="$(if $(filter egu,$(2)),$(foreach p,$(PARTITIONS),$(p)=$(call eco_view,$(1),$(p))))" \
	  NUM_THREADS=$(call level_threads,$(2)) openroad -no_init -exit -threads $(call level_threads,$(2)) eco/physical.tcl
	@cat $(call eco_build,$(1),$(2))/reports/eco.txt
endef

# the changed bank's views for the top, one corner a session as for the frozen design
define eco_abstract_rules
eco-rev$(1)-egu_bank-abstract: eco-rev$(1)-egu_bank
	@$(STAGE) $(call eco_build,$(1),egu_bank)/abstract.stamp $(call eco_build,$(1),egu_bank)/abstract/egu_bank.lef -- \
	  flow/abstract.tcl $(call flow_inputs,egu_bank) $(call eco_build,$(1),egu_bank)/eco.stamp -- \
	  bash -c 'for corner in ss tt ff; do env CORNERS=$$$$corner BUILD_DIR=$(call eco_build,$(1),egu_bank) $(call run_openroad,egu_bank) flow/abstract.tcl || exit 1; done'
endef

$(foreach r,1 2,$(foreach l,$(eco_levels),$(eval $(call eco_rules,$(r),$(l)))))
$(foreach r,1 2,$(eval $(call eco_abstract_rules,$(r))))
