# Bench runs of the project's own
#
# The locked bench stays as it is. bench/tb.patch adds the runs of the tile
# enables and of the dispatch port in reset, and make applies it to a copy
# in build/bench, beside copies of the RTL and the model. The top's sign-off
# configuration runs the patched bench as an extra bench.

BENCH_PATCH := bench/tb.patch
BENCH_SOURCES := build/bench

# Patched copy of the locked bench
# The stamp after the patch holds the hashes of the copied files, so that
# what reads them reruns only when their contents change.
$(BENCH_SOURCES)/patched.inputs: $(BENCH_PATCH) $(wildcard rtl/*.sv) $(wildcard tb/*) $(wildcard model/*.py) FORCE
	$(content_stamp)

$(BENCH_SOURCES)/patched.sha256: $(BENCH_SOURCES)/patched.inputs
	@echo "bench: patching a copy of tb"
	@rm -rf $(BENCH_SOURCES)/rtl $(BENCH_SOURCES)/tb $(BENCH_SOURCES)/model
	@cp -r rtl tb model $(BENCH_SOURCES)/
	@rm -rf $(BENCH_SOURCES)/model/__pycache__
	@cd $(BENCH_SOURCES) && patch -p1 --fuzz=0 --no-backup-if-mismatch --quiet < $(CURDIR)/$(BENCH_PATCH) \
	  || { echo "bench: $(BENCH_PATCH) does not apply"; exit 1; }
	@cd $(BENCH_SOURCES) && find rtl tb model -type f | sort | xargs sha256sum > $(CURDIR)/$@

.PHONY: bench-sources bench
bench-sources: $(BENCH_SOURCES)/patched.sha256

# The locked runs and the project's own, on the patched bench
bench: $(BENCH_SOURCES)/patched.sha256
	$(PYTHON) flow/bench_design.py --design design.json --config signoff/$(TOP).toml --copies $(BENCH_SOURCES)
	cd $(BENCH_SOURCES) && $(PYTHON) tb/run.py
