# Block bench of udf_top on the simulator, with the probes into the RTL

SIM ?= poppy
BENCH_DIR ?= build/bench
BENCH_DESIGN ?= designs/udf_top.json
BENCH_TIMEOUT ?= 300

# Keep the including Makefile's default goal
BENCH_SAVED_GOAL := $(.DEFAULT_GOAL)

bench_field = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print($(1))' $(BENCH_DESIGN))
BENCH_SOURCES = $(sort $(wildcard tb/macros/*.sv)) $(call bench_field," ".join(d["files"] + d["bench"]["files"]))
BENCH_PERIOD = $(call bench_field,d["clocks"][0]["period_ns"])

# Every run of the design file's bench entry, with the RTL probes on. A run
# passes when its log ends with BENCH PASS and the simulator exits 0.
.PHONY: bench-rtl
bench-rtl:
	@rm -rf $(BENCH_DIR) && mkdir -p $(BENCH_DIR)
	@command -v $(SIM) > /dev/null || { echo "block bench: simulator $(SIM) not found"; exit 1; }
	@printf '%s\n' $(BENCH_SOURCES) > $(BENCH_DIR)/files.f
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	  $(BENCH_DESIGN) > $(BENCH_DIR)/runs.txt
	@failed=0; runs=0; good=0; \
	while read -r args; do \
	  runs=$$((runs + 1)); name=$$(echo $$args | sed -e 's/+//g' -e 's/ /,/g'); log=$(BENCH_DIR)/$$name.log; \
	  start=$$(date +%s%N); \
	  timeout $(BENCH_TIMEOUT) $(SIM) sim -f $(BENCH_DIR)/files.f --top udf_tb --seed 1 --threads 1 \
	    --timescale 1ns/1ps +define+UDF_RTL_PROBES $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  status=$$?; tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	  verdict=PASS; \
	  if [ $$status -ne 0 ] || [ "$$(tail -n 1 $$log)" != "BENCH PASS" ]; then verdict=FAIL; failed=1; \
	  else good=$$((good + 1)); fi; \
	  printf '%-30s %s %4d.%d s\n' $$name $$verdict $$((tenths / 10)) $$((tenths % 10)); \
	  grep -E '^(queue peaks|lost events|context)' $$log | sed 's/^/  /'; \
	done < $(BENCH_DIR)/runs.txt; \
	echo "block bench: $$good of $$runs runs pass, logs in $(BENCH_DIR)"; \
	exit $$failed

# First-beat latency run, outside the design file's bench list. It fails
# when the run fails, and prints the worst first beat it saw.
LATENCY_DIR ?= build/latency

.PHONY: latency-check
latency-check:
	@rm -rf $(LATENCY_DIR) && mkdir -p $(LATENCY_DIR)
	@command -v $(SIM) > /dev/null || { echo "latency check: simulator $(SIM) not found"; exit 1; }
	@printf '%s\n' $(BENCH_SOURCES) > $(LATENCY_DIR)/files.f
	@log=$(LATENCY_DIR)/latency.log; \
	timeout $(BENCH_TIMEOUT) $(SIM) sim -f $(LATENCY_DIR)/files.f --top udf_tb --seed 1 --threads 1 \
	  --timescale 1ns/1ps +test=latency +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	status=$$?; \
	grep -E '^ERROR' $$log | head -n 20; \
	worst=$$(sed -n 's/^first-codeword latency: .* first beat \(-*[0-9]*\),.*/\1/p' $$log); \
	echo "latency check: worst first beat $${worst:-not measured} cycles, limit 96, log $$log"; \
	if [ $$status -ne 0 ] || [ "$$(tail -n 1 $$log)" != "BENCH PASS" ] || [ -z "$$worst" ]; then \
	  echo "latency check: FAIL"; exit 1; fi; \
	echo "latency check: PASS"

.DEFAULT_GOAL := $(BENCH_SAVED_GOAL)
