# physical flow: make LEVEL-STAGE, e.g. make egu_bank-place; a stage reruns only when the
# contents of its inputs change (flow/stage.sh)

FLOW_HOME ?= /opt/orfs/flow
NUM_THREADS ?= 4
DESIGN_DIR ?= designs
export FLOW_HOME

STAGE = flow/stage.sh
OPENROAD = openroad -no_init -exit -threads $(NUM_THREADS)
PARTITIONS = egu_bank egu_engine

rtl_files = $(shell tclsh flow/design_files.tcl $(DESIGN_DIR)/$(1).json)
flow_inputs = flow/common.tcl flow/platform.tcl flow/scan.tcl flow/$(1).tcl constraints/$(1).func.sdc constraints/$(1).shift.sdc build/platform/lib.stamp
# each level's stages run at a pinned thread count, since a stage's hash holds its command and the
# router's results follow the thread count: the partitions at 5, the top at 8, detailed routing
# included. NUM_THREADS or ROUTE_THREADS given on make's command line sets every level's count.
LEVEL_THREADS_egu_bank = 5
LEVEL_THREADS_egu_engine = 5
LEVEL_THREADS_egu = 8
level_threads = $(if $(filter command line,$(origin NUM_THREADS)),$(NUM_THREADS),$(LEVEL_THREADS_$(1)))
route_threads = $(if $(filter command line,$(origin ROUTE_THREADS)),$(ROUTE_THREADS),$(LEVEL_THREADS_$(1)))
run_openroad = env LEVEL=$(1) NUM_THREADS=$(call level_threads,$(1)) openroad -no_init -exit -threads $(call level_threads,$(1))

.PHONY: platform place ci-place $(foreach level,$(PARTITIONS) egu,$(level)-synth $(level)-floorplan \
  $(level)-macros $(level)-pins $(level)-pdn $(level)-global_place $(level)-detail_place \
  $(level)-repair $(level)-report) $(foreach level,$(PARTITIONS),$(level)-abstract)

# run-time copies of the kit's Liberty, unpacked
platform:
	@$(STAGE) build/platform/lib.stamp build/platform/lib -- -- \
	  bash -c 'mkdir -p build/platform/lib && for f in $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{L,R,SL}VT_{SS,FF,TT}_nldm_211120.lib.gz $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_{L,R,SL}VT_{SS,FF,TT}_nldm_220122.lib.gz; do [ -f $$f ] && zcat $$f > build/platform/lib/$$(basename $$f .gz); done; cp $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_{L,R,SL}VT_{SS,FF,TT}_nldm_220123.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib build/platform/lib/'

# synthesis hashes the RTL files and, in its command, their list, but not the design description,
# whose bench run lists change with the tests
define level_rules
$(1)-synth: platform
	@$(STAGE) build/$(1)/1_synth.stamp build/$(1)/1_synth.v -- flow/synth.tcl flow/platform.tcl \
	  build/platform/lib.stamp $$(call rtl_files,$(1)) -- \
	  env LEVEL=$(1) CLOCK_PERIOD=1111 BLACKBOXES="$(if $(filter egu,$(1)),$(PARTITIONS))" \
	  RTL_FILES="$$(call rtl_files,$(1))" yosys -c flow/synth.tcl

$(1)-floorplan: $(1)-synth $(if $(filter egu,$(1)),$(foreach p,$(PARTITIONS),$(p)-abstract))
	@$(STAGE) build/$(1)/2_floorplan.stamp build/$(1)/2_floorplan.odb -- flow/floorplan.tcl \
	  $(call flow_inputs,$(1)) build/$(1)/1_synth.stamp \
	  $(if $(filter egu,$(1)),$(foreach p,$(PARTITIONS),build/$(p)/abstract.stamp)) -- \
	  $(call run_openroad,$(1)) flow/floorplan.tcl

$(1)-macros: $(1)-floorplan
	@$(STAGE) build/$(1)/3_macros.stamp build/$(1)/3_macros.odb -- flow/macros.tcl \
	  $(call flow_inputs,$(1)) build/$(1)/2_floorplan.stamp -- $(call run_openroad,$(1)) flow/macros.tcl

$(1)-pins: $(1)-macros
	@$(STAGE) build/$(1)/4_pins.stamp build/$(1)/4_pins.odb -- flow/pins.tcl \
	  $(call flow_inputs,$(1)) build/$(1)/3_macros.stamp -- $(call run_openroad,$(1)) flow/pins.tcl

$(1)-pdn: $(1)-pins
	@$(STAGE) build/$(1)/5_pdn.stamp build/$(1)/5_pdn.odb -- flow/pdn.tcl flow/pdn_top.tcl \
	  $(call flow_inputs,$(1)) build/$(1)/4_pins.stamp -- $(call run_openroad,$(1)) flow/pdn.tcl

$(1)-global_place: $(1)-pdn
	@$(STAGE) build/$(1)/6_global_place.stamp build/$(1)/6_global_place.odb -- flow/global_place.tcl \
	  $(call flow_inputs,$(1)) build/$(1)/5_pdn.stamp -- $(call run_openroad,$(1)) flow/global_place.tcl

$(1)-detail_place: $(1)-global_place
	@$(STAGE) build/$(1)/7_detail_place.stamp build/$(1)/7_detail_place.odb -- flow/detail_place.tcl \
	  $(call flow_inputs,$(1)) build/$(1)/6_global_place.stamp -- $(call run_openroad,$(1)) flow/detail_place.tcl

$(1)-repair: $(1)-detail_place
	@$(STAGE) build/$(1)/8_repair.stamp build/$(1)/8_repair.odb -- flow/repair.tcl \
	  $(call flow_inputs,$(1)) build/$(1)/7_detail_place.stamp -- $(call run_openroad,$(1)) flow/repair.tcl

$(1)-report: $(1)-repair
	@$(STAGE) build/$(1)/9_report.stamp build/$(1)/reports/summary.txt -- flow/report.tcl \
	  $(call flow_inputs,$(1)) build/$(1)/8_repair.stamp -- $(call run_openroad,$(1)) flow/report.tcl
	@cat build/$(1)/reports/summary.txt

$(1)-place: $(1)-report
endef

$(foreach level,$(PARTITIONS) egu,$(eval $(call level_rules,$(level))))

# the top places on the partitions' abstracts, which come from their routed databases
place: egu_bank-place egu_engine-place egu-place

# CI: the bank through global placement, then its constraints, macros and supplies
ci-place: egu_bank-global_place
	env LEVEL=egu_bank NUM_THREADS=$(NUM_THREADS) MODE=func $(OPENROAD) flow/place_checks.tcl
	env LEVEL=egu_bank NUM_THREADS=$(NUM_THREADS) MODE=shift $(OPENROAD) flow/place_checks.tcl
