BENCH_RUNS := +test=workload +test=stalls +test=checksum +test=product +test=shift +test=zero_point \
              +test=clamp +test=reject_busy +test=fault +test=layer +test=counters +test=resets

BENCH_TOP := santolina_conv_tb
BENCH_DIR := $(BUILD)/bench
BENCH_PERIOD_NS := 0.943
BENCH_THREADS := 4

BENCH_SOURCES := rtl/santolina_pkg.sv \
                 $(wildcard rtl/common/*.sv) \
                 $(wildcard rtl/tile/*.sv) \
                 $(wildcard rtl/top/*.sv) \
                 model/santolina_model.sv \
                 tb/santolina_stimulus.sv \
                 tb/santolina_conv_tb.sv \
                 tb/cells/asap7_cells.sv

BENCH_BINARY := $(BENCH_DIR)/V$(BENCH_TOP)

$(BENCH_BINARY): $(BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(BENCH_THREADS) \
	  --top-module $(BENCH_TOP) -Irtl --Mdir $(BENCH_DIR)/obj -o ../V$(BENCH_TOP) \
	  $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 || (tail -40 $(BENCH_DIR)/build.log; exit 1)

# a run passes when its last line, less the simulator's own lines that start with "- ", is BENCH PASS
.PHONY: bench
bench: $(BENCH_BINARY)
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  name=$${run#+test=}; log=$(BENCH_DIR)/$$name.log; \
	  start=$$(date +%s%N); \
	  $(abspath $(BENCH_BINARY)) $$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  code=$$?; \
	  milliseconds=$$((($$(date +%s%N) - start) / 1000000)); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); printf '%-12s pass %6d ms\n' $$name $$milliseconds; \
	  else \
	    failed=$$((failed + 1)); printf '%-12s FAIL %6d ms, see %s\n' $$name $$milliseconds $$log; \
	    grep '^ERROR' $$log | head -n 5; \
	  fi; \
	  grep '^FIGURE' $$log || true; \
	done; \
	echo "bench: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
