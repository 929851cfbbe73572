# Status snapshot through core and APB resets, after tools/sim.mk

STATUS_DIR := $(BUILD)/status
STATUS_TOP := status_tb
STATUS_RTL_DIR := rtl
STATUS_FILES = $(patsubst rtl/%,$(STATUS_RTL_DIR)/%,$(BENCH_RTL)) $(BENCH_RAMS) $(BENCH_CELLS) \
	tests/status/status_tb.sv
STATUS_BINARY = $(STATUS_DIR)/obj/$(STATUS_TOP)
STATUS_TIMEOUT := 300

# A run passes when it exits 0, nothing failed and its last line, Verilator's own closing lines aside, is STATUS PASS.
# $(call status_verdict,NAME,LOG,EXIT,MS)
status_verdict = \
	if [ $(3) -eq 0 ] && ! grep -q -e 'STATUS FAIL' -e '%Error' -e '^ERROR' $(2) && \
	    grep -v '^- ' $(2) | tail -n 1 | grep -q '^STATUS PASS'; then \
	  grep -v '^- ' $(2); \
	  printf '%s: pass in %d ms\n' $(1) $(4); \
	else \
	  grep -m 12 -e 'STATUS FAIL' -e '%Error' -e '^ERROR' $(2); \
	  printf '%s: FAIL in %d ms, exit %d, see %s\n' $(1) $(4) $(3) $(2); \
	  exit 1; \
	fi

.PHONY: status-build status-check status-check-xsim

status-build: $(STATUS_BINARY)

$(STATUS_BINARY): $(STATUS_FILES)
	@mkdir -p $(STATUS_DIR)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(THREADS) --Mdir $(STATUS_DIR)/obj \
		--top-module $(STATUS_TOP) -o $(STATUS_TOP) $(STATUS_FILES) > $(STATUS_DIR)/verilate.log 2>&1 \
		|| { tail -n 20 $(STATUS_DIR)/verilate.log; exit 1; }

status-check: $(STATUS_BINARY)
	@start=$$(date +%s%N); \
	timeout $(STATUS_TIMEOUT) $(STATUS_BINARY) +period_ns=$(BENCH_PERIOD_NS) > $(STATUS_DIR)/status.log 2>&1; \
	code=$$?; \
	took=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	$(call status_verdict,status-check,$(STATUS_DIR)/status.log,$$code,$$took)

# Power-up: the core takes no commit request that the APB side's flop holds before its reset arrives
POWERUP_DIR := $(STATUS_DIR)/powerup
POWERUP_FILES = $(patsubst rtl/%,$(STATUS_RTL_DIR)/%,$(BENCH_RTL)) $(BENCH_RAMS) $(BENCH_CELLS) tests/status/powerup_tb.sv
POWERUP_BINARY = $(POWERUP_DIR)/obj/powerup_tb

.PHONY: powerup-build powerup-check

powerup-build: $(POWERUP_BINARY)

$(POWERUP_BINARY): $(POWERUP_FILES)
	@mkdir -p $(POWERUP_DIR)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(THREADS) --Mdir $(POWERUP_DIR)/obj \
		--top-module powerup_tb -o powerup_tb $(POWERUP_FILES) > $(POWERUP_DIR)/verilate.log 2>&1 \
		|| { tail -n 20 $(POWERUP_DIR)/verilate.log; exit 1; }

# A run passes when it exits 0, nothing failed and its last line, Verilator's own closing lines aside, is POWERUP PASS.
powerup-check: $(POWERUP_BINARY)
	@timeout 120 $(POWERUP_BINARY) +period_ns=$(BENCH_PERIOD_NS) > $(POWERUP_DIR)/powerup.log 2>&1; \
	code=$$?; \
	if [ $$code -eq 0 ] && ! grep -q -e 'POWERUP FAIL' -e '%Error' $(POWERUP_DIR)/powerup.log && \
	    grep -v '^- ' $(POWERUP_DIR)/powerup.log | tail -n 1 | grep -q '^POWERUP PASS'; then \
	  grep '^POWERUP' $(POWERUP_DIR)/powerup.log; \
	else \
	  grep -m 12 -e 'POWERUP' -e '%Error' $(POWERUP_DIR)/powerup.log; \
	  echo "powerup-check: FAIL, exit $$code, see $(POWERUP_DIR)/powerup.log"; \
	  exit 1; \
	fi
