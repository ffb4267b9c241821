# Arawana-EGU build: physical flow stages come from flow/flow.mk, protocol models from
# model/murphi/model.mk
NUM_THREADS ?= 4
LEVELS = egu_bank egu_engine egu

.PHONY: test ci fp-test model-selftest proofs xcheck cases picture

test: ci

ci:
	bash scripts/ci.sh

fp-test:
	bash tests/fp/run.sh

model-selftest:
	python3 model/egu_model.py --selftest --revision 0
	python3 model/egu_model.py --selftest --revision 1
	python3 model/egu_model.py --selftest --revision 2

# equivalence proofs of the surviving mutants, each beside a change that must differ
proofs: eco-rev1-source
	mkdir -p build/proofs
	yosys -q -l build/proofs/proofs.log -c tests/proofs/proofs.tcl

cases:
	python3 tests/gen_cases.py

xcheck:
	bash scripts/xcheck.sh

include flow/flow.mk
include model/murphi/model.mk
-include flow/backend.mk
-include flow/signoff.mk
-include eco/eco.mk
-include flow/views.mk
-include eco/physical.mk

# layout picture of the placed top for the README (runs/egu_placed.png)
PYTHON_EXE ?= python3
PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
picture: egu-place
	mkdir -p build/picture
	echo "read_db build/egu/8_repair.odb; write_def build/picture/egu_placed.def" > build/picture/def.tcl
	openroad -no_init -exit build/picture/def.tcl > build/picture/def.log
	$(PYTHON_EXE) scripts/layout_picture.py build/picture/egu_placed.def runs/egu_placed.png \
	  $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
	  $(PLATFORM_LEF)/fakeregfile_128x64.lef $(PLATFORM_LEF)/fakeram_256x64.lef \
	  build/egu_bank/abstract/egu_bank.lef build/egu_engine/abstract/egu_engine.lef
