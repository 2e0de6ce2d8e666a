# Unit benches of tb/unit on the simulator

SIM ?= poppy
UNIT_DIR ?= build/unit
UNIT_SEEDS ?= 1 2 3
UNIT_THREADS ?= 1
UNIT_TIMEOUT ?= 600

# Keep the including Makefile's default goal
UNIT_SAVED_GOAL := $(.DEFAULT_GOAL)

# $(call unit_run,bench,log,seed,plusargs,verdict)
# A run counts when its log ends with the verdict and the simulator exits 0.
# The control may also exit 1, which the simulator gives for an $error or a
# failed assertion.
define unit_run
runs=$$((runs + 1)); \
timeout $(UNIT_TIMEOUT) $(SIM) sim -f tb/unit/$(1).f --top $(1) --seed $(3) --threads $(UNIT_THREADS) $(4) \
  > $(2) 2>&1; \
status=$$?; last=$$(tail -n 1 $(2)); \
if [ $$status -le $(if $(filter FAIL,$(5)),1,0) ] && [ "$$last" = "BENCH $(5)" ]; then good=$$((good + 1)); \
else details="$$details$$(printf '\n  %s: exit %s, last line "%s", wanted BENCH %s' $(2) $$status "$$last" $(5))"; fi
endef

# $(call unit_bench,bench,cases)
# Every case runs with each seed, and the first case once more as the
# control with +wrong_expect.
define unit_bench
mkdir -p $(UNIT_DIR)/$(1); start=$$(date +%s%N); runs=0; good=0; details=""; \
for case in $(2); do \
  plusarg=$$(test $$case = default || echo +$$case); \
  for seed in $(UNIT_SEEDS); do \
    $(call unit_run,$(1),$(UNIT_DIR)/$(1)/$${case#*=}.seed$$seed.log,$$seed,$$plusarg,PASS); \
  done; \
done; \
$(call unit_run,$(1),$(UNIT_DIR)/$(1)/wrong_expect.log,1,$(patsubst %,+%,$(filter-out default,$(firstword $(2)))) +wrong_expect,FAIL); \
verdict=PASS; [ $$good -eq $$runs ] || { verdict=FAIL; failed=1; }; \
tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
printf '%-17s %s %4d.%d s  %d of %d runs as required%s\n' $(1) $$verdict $$((tenths / 10)) $$((tenths % 10)) $$good $$runs \
  "$$details"
endef

.PHONY: unit
unit:
	@rm -rf $(UNIT_DIR)
	@command -v $(SIM) > /dev/null || { echo "unit benches: simulator $(SIM) not found"; exit 1; }
	@failed=0; \
	$(foreach bench,$(UNIT_BENCHES),$(call unit_bench,$(bench),$(or $(UNIT_CASES_$(bench)),default)); ) \
	exit $$failed

.DEFAULT_GOAL := $(UNIT_SAVED_GOAL)
