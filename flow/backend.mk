# every level from the placed database to GDS: make LEVEL-cts, LEVEL-route, LEVEL-final; each
# stage is stamped by flow/stage.sh like those in flow/flow.mk

# detailed routing and the ECO stage with routing, at the level's pinned count (flow/flow.mk)
run_router = env LEVEL=$(1) NUM_THREADS=$(call route_threads,$(1)) openroad -no_init -exit -threads $(call route_threads,$(1))

.PHONY: $(foreach level,$(PARTITIONS) egu,$(level)-cts $(level)-global_route $(level)-detail_route $(level)-route_fix $(level)-eco $(level)-eco_route \
  $(level)-route $(level)-final $(level)-image) $(foreach level,$(PARTITIONS),$(level)-abstract)

define backend_rules
$(1)-cts: $(1)-repair
	@$(STAGE) build/$(1)/10_cts.stamp build/$(1)/10_cts.odb -- flow/cts.tcl flow/clock_moves.tcl flow/scan_reorder.tcl flow/clock_trunk.tcl flow/clock_leaves.tcl $(if $(filter egu,$(1)),flow/clock_top.tcl) \
	  $(call flow_inputs,$(1)) build/$(1)/8_repair.stamp -- $(call run_openroad,$(1)) flow/cts.tcl

$(1)-global_route: $(1)-cts
	@$(STAGE) build/$(1)/11_global_route.stamp build/$(1)/11_global_route.odb -- flow/global_route.tcl \
	  $(call flow_inputs,$(1)) build/$(1)/10_cts.stamp -- $(call run_openroad,$(1)) flow/global_route.tcl

$(1)-detail_route: $(1)-global_route
	@$(STAGE) build/$(1)/12_detail_route.stamp build/$(1)/12_detail_route.odb -- flow/detail_route.tcl \
	  $(call flow_inputs,$(1)) build/$(1)/11_global_route.stamp -- $(call run_router,$(1)) flow/detail_route.tcl

# markers left against the power grid: their via stacks go (flow/route_fix.tcl)
$(1)-route_fix: $(1)-detail_route
	@$(STAGE) build/$(1)/13_route_fix.stamp build/$(1)/13_route_fix.odb -- flow/route_fix.tcl \
	  $(call flow_inputs,$(1)) build/$(1)/12_detail_route.stamp -- $(call run_openroad,$(1)) flow/route_fix.tcl

$(1)-route: $(1)-route_fix

# threshold-voltage swaps for setup on the extracted routed database (flow/eco.tcl)
$(1)-eco: $(1)-route_fix
	@$(STAGE) build/$(1)/14_eco.stamp build/$(1)/14_eco.odb -- flow/eco.tcl \
	  $(call flow_inputs,$(1)) build/$(1)/13_route_fix.stamp -- $(call run_openroad,$(1)) flow/eco.tcl
	@cat build/$(1)/reports/eco.txt

# buffers and sizes for the slew, setup and hold misses that swaps leave, on the extracted routed
# database, with the touched nets routed again (flow/eco_route.tcl)
$(1)-eco_route: $(1)-eco
	@$(STAGE) build/$(1)/15_eco_route.stamp build/$(1)/15_eco_route.odb -- flow/eco_route.tcl flow/clock_moves.tcl flow/reroute.tcl flow/extract.tcl $(wildcard flow/$(1)_eco_route.tcl) $(if $(filter egu egu_engine,$(1)),flow/clock_idle.tcl) $(if $(filter egu_engine,$(1)),flow/route_session.tcl) $(if $(filter egu,$(1)),flow/egu_engine_eco_route.tcl flow/route_session.tcl) \
	  $(call flow_inputs,$(1)) build/$(1)/14_eco.stamp -- $(call run_router,$(1)) flow/eco_route.tcl
	@cat build/$(1)/reports/eco_route.txt

$(1)-final: $(1)-eco_route
	@$(STAGE) build/$(1)/final.stamp build/$(1)/final.gds -- flow/finish.tcl \
	  $(call flow_inputs,$(1)) build/$(1)/15_eco_route.stamp -- $(call run_openroad,$(1)) flow/finish.tcl
	@cat build/$(1)/reports/final_summary.txt

# layout picture for the run records
$(1)-image: $(1)-final
	env LEVEL=$(1) QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/image.tcl
endef

$(foreach level,$(PARTITIONS) egu,$(eval $(call backend_rules,$(level))))

# abstracts of a routed partition for the top: LEF, and Liberty at SS, TT and FF, one corner a
# session
define abstract_rules
$(1)-abstract: $(1)-final
	@$(STAGE) build/$(1)/abstract.stamp build/$(1)/abstract/$(1).lef -- flow/abstract.tcl \
	  $(call flow_inputs,$(1)) build/$(1)/final.stamp -- \
	  bash -c 'for corner in ss tt ff; do env CORNERS=$$$$corner $(call run_openroad,$(1)) flow/abstract.tcl || exit 1; done'
endef

$(foreach level,$(PARTITIONS),$(eval $(call abstract_rules,$(level))))
