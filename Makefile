# Arawana-EGU build: physical flow stages come from flow/flow.mk, protocol models from
# model/murphi/model.mk
NUM_THREADS ?= 4
LEVELS = egu_bank egu_engine egu

.PHONY: test ci fp-test model-selftest xcheck cases

test: ci

ci:
	bash scripts/ci.sh

fp-test:
	bash tests/fp/run.sh

model-selftest:
	python3 model/egu_model.py --selftest

cases:
	python3 tests/gen_cases.py

xcheck:
	bash scripts/xcheck.sh

include flow/flow.mk
include model/murphi/model.mk
-include flow/backend.mk
