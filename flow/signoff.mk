# sign-off: every level of the frozen design and of both late changes built to GDS with their
# hand-off views, signoff run on the partitions and then the top of each, and the own checks of
# scripts/checks; make signoff-checks runs the own checks alone, on what is built

.PHONY: signoff signoff-checks $(foreach r,1 2,eco-rev$(r)-views)

# a revision's views: its bank and top from its own build folder, the frozen engine's through the
# copy's start/ (flow/views.mk)
$(foreach r,1 2,eco-rev$(r)-views): eco-rev%-views: eco-rev% eco-rev%-egu_bank-abstract
	$(MAKE) --no-print-directory egu_bank-views egu-views VIEWS_BUILD=build/eco/rev$*/build

signoff: egu_bank-final egu_engine-final egu-final views $(foreach r,1 2,eco-rev$(r)-views)
	NUM_THREADS=$(NUM_THREADS) bash scripts/checks/run.sh all

signoff-checks: platform
	NUM_THREADS=$(NUM_THREADS) bash scripts/checks/run.sh checks
