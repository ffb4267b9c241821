# late changes: each revision's patched copy under build/eco (eco/source.sh), and the testbench
# run on the copy's sign-off configurations, each level with its own out folder in the copy

ECO_REVISIONS = 1 2
ECO_BENCH_LEVELS = egu_bank egu

.PHONY: $(foreach rev,$(ECO_REVISIONS),eco-rev$(rev)-source eco-rev$(rev)-bench)

$(foreach rev,$(ECO_REVISIONS),eco-rev$(rev)-source): eco-rev%-source:
	@bash eco/source.sh $*

# both levels run even when the first fails; the target fails if either verdict is FAIL or ERROR
$(foreach rev,$(ECO_REVISIONS),eco-rev$(rev)-bench): eco-rev%-bench: eco-rev%-source
	@cd build/eco/rev$* && status=0 && \
	for level in $(ECO_BENCH_LEVELS); do \
	  signoff run eco/rev$*/signoff/$$level.toml --only lock,design,bench -j 2 --out build/bench/$$level || status=1; \
	done; \
	exit $$status
