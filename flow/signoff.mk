# sign-off: every level built to GDS, signoff run on the partitions and then the top, and the own
# checks of scripts/checks; make signoff-checks runs the own checks alone, on what is built

.PHONY: signoff signoff-checks

signoff: egu_bank-final egu_engine-final egu-final
	NUM_THREADS=$(NUM_THREADS) bash scripts/checks/run.sh all

signoff-checks: platform
	NUM_THREADS=$(NUM_THREADS) bash scripts/checks/run.sh checks
