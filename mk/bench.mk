# bench: the top-level testbench on Verilator, its reference model, and the four-state check on Icarus

BENCH_OUT     := $(BUILD)/tb
BENCH_THREADS ?= 4
BENCH_JSON     = python3 -c 'import json, sys; d = json.load(open("design.json")); print(*eval(sys.argv[1]), sep="\n")'
BENCH_RTL      = $(shell $(BENCH_JSON) 'd["files"]')
BENCH_TB       = $(shell $(BENCH_JSON) 'd["bench"]["files"]')
BENCH_MACROS   = $(wildcard rtl/macros/*.sv)
BENCH_PERIOD   = $(shell $(BENCH_JSON) '[d["clocks"][0]["period_ns"]]')

.PHONY: bench bench-build bench-model bench-cases xcheck

bench-build:
	@mkdir -p $(BENCH_OUT)
	verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module doris_ido_tb -Mdir $(BENCH_OUT)/obj -o doris_ido_tb \
	  tb/icg_cell.sv $(BENCH_MACROS) $(BENCH_RTL) $(BENCH_TB) > $(BENCH_OUT)/build.log 2>&1 \
	  || (tail -40 $(BENCH_OUT)/build.log; exit 1)

# every run of design.json, each with its own log
bench: bench-build
	@mkdir -p $(BENCH_OUT)/logs; failed=0; passed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  start=$$(date +%s.%N); \
	  $(BENCH_OUT)/obj/doris_ido_tb $$args +period_ns=$(BENCH_PERIOD) > $(BENCH_OUT)/logs/$$name.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if grep -v '^- ' $(BENCH_OUT)/logs/$$name.log | tail -1 | grep -qx 'BENCH PASS'; then \
	    passed=$$((passed+1)); printf '%-28s pass  %6.2f s\n' "$$name" "$$seconds"; \
	  else \
	    failed=$$((failed+1)); printf '%-28s FAIL  %6.2f s\n' "$$name" "$$seconds"; \
	    grep -m 3 '^error' $(BENCH_OUT)/logs/$$name.log | sed 's/^/    /'; \
	  fi; \
	  grep '^FIGURE' $(BENCH_OUT)/logs/$$name.log | sed 's/^/    /'; \
	done < <($(BENCH_JSON) 'd["bench"]["plusargs"]'); \
	echo "bench: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

bench-model:
	python3 model/ido_model.py --self-test

# the model's cases that the bench reads; regenerate after a change of the model
bench-cases:
	python3 model/ido_model.py --cases tests/cases/ido_cases.hex

xcheck:
	@mkdir -p $(BENCH_OUT)
	iverilog -g2012 -o $(BENCH_OUT)/xcheck.vvp -s xcheck_tb tb/xcheck_tb.sv tb/icg_cell.sv $(BENCH_MACROS) $(BENCH_RTL)
	vvp -n $(BENCH_OUT)/xcheck.vvp | tee $(BENCH_OUT)/xcheck.log
	@grep -qx 'XCHECK PASS' $(BENCH_OUT)/xcheck.log
