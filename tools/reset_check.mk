# Four-state reset check of udf_top on the simulator

SIM ?= poppy
RESET_DIR ?= build/reset
RESET_RTL ?= $(sort $(wildcard rtl/*.sv))
RESET_SOURCES = $(RESET_RTL) $(sort $(wildcard tb/macros/*.sv)) tests/reset/udf_reset_tb.sv
RESET_SEED ?= 1
RESET_THREADS ?= 2
RESET_TIMEOUT ?= 300

# Keep the including Makefile's default goal
RESET_SAVED_GOAL := $(.DEFAULT_GOAL)

# The simulator starts every register and memory word at X unless told
# otherwise, so no initialization option may be added here.
.PHONY: reset-check
reset-check:
	@rm -rf $(RESET_DIR) && mkdir -p $(RESET_DIR)
	@test -n "$(RESET_RTL)" || { echo "reset check: no RTL sources"; exit 1; }
	@for file in $(RESET_SOURCES); do \
	  test -f $$file || { echo "reset check: missing $$file"; exit 1; }; \
	done
	@command -v $(SIM) > /dev/null || { echo "reset check: simulator $(SIM) not found"; exit 1; }
	@printf '%s\n' $(RESET_SOURCES) > $(RESET_DIR)/files.f
	@timeout $(RESET_TIMEOUT) $(SIM) sim -f $(RESET_DIR)/files.f --top udf_reset_tb --seed $(RESET_SEED) \
	  --timescale 1ns/1ps --threads $(RESET_THREADS) > $(RESET_DIR)/sim.log 2>&1; \
	status=$$?; \
	grep -E '^(unknown|checked|FATAL|RESET CHECK)|error|watchdog' $(RESET_DIR)/sim.log | head -20; \
	if [ $$status -eq 124 ]; then echo "reset check: timed out after $(RESET_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "reset check: simulator exit $$status, see $(RESET_DIR)/sim.log"; exit 1; fi; \
	grep -q '^checked [0-9]* clk_core and [0-9]* clk_cfg cycles after release, 0 outputs unknown$$' $(RESET_DIR)/sim.log \
	  || { echo "reset check: no cycle count in $(RESET_DIR)/sim.log"; exit 1; }; \
	test "$$(tail -n 1 $(RESET_DIR)/sim.log)" = "RESET CHECK PASS" \
	  || { echo "reset check: last line is not RESET CHECK PASS"; exit 1; }

.DEFAULT_GOAL := $(RESET_SAVED_GOAL)
