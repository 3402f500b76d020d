# ==========================================================================
# Makefile   Top-level testbench of cmdu_top
# ==========================================================================

# Targets
#   test, short   CI cases of tests/cases/top/cases.txt, two at a time
#   full          full-size scenes with the rate report, each with its pcap
#   x             four-state Icarus run of the control outputs after reset
#   coverage      line coverage of rtl/ over the CI cases, with UPGRADE=1 the upgrade cases too (bar 90%)
#   plant         a planted wrong byte, in the checker alone and in the mixed case
#   build         the Verilator model only
#   pcap-check    the mixed case's pcap against the packets the checker received
#   bridge-smoke  bridge mode with raw command datagrams
#   upgrade-ci    with UPGRADE=1, the upgrade cases of CI
#   upgrade       with UPGRADE=1, every short upgrade case
#   upgrade-full  with UPGRADE=1, full-size scenes and short cases under each decision set

ROOT    := $(abspath ../..)
UPGRADE ?= 0
OUT     := $(ROOT)/build/tbtop$(if $(filter 1,$(UPGRADE)),_upgrade)
IMAGE   := $(if $(filter 1,$(UPGRADE)),upgrade,shipping)
OBJ     := $(OUT)/obj
COV_OBJ := $(OUT)/cov
BIN     := $(OBJ)/cmdu_tb
COV_BIN := $(COV_OBJ)/cmdu_tb
JOBS    ?= 2
PYTHON  := python3

RTL      := $(sort $(wildcard $(ROOT)/rtl/*/*.v))
INCLUDES := $(sort $(wildcard $(ROOT)/rtl/*/tables/*.vh))
PRIMS    := $(sort $(wildcard $(ROOT)/tb/prims/*.v))
TB_SRC   := $(sort $(wildcard *.cpp))
TB_DEPS  := $(TB_SRC) $(wildcard *.h) harness.vlt $(ROOT)/cfg/release.txt

include $(ROOT)/mk/release.mk

# The harness drives the PLL outputs (PLL_HOOKS in the PLL model), so the
# model needs no --timing, which makes it 1.7 times faster. Top-level
# inouts get separate drive and enable signals for the flash and MDIO models.
SIM_PRIMS := $(PRIMS)

# The trial boot lasts 50 ticks of 500 boot_clk cycles (1 ms) instead of
# 120 s, and the boot cases take both figures from the same variables.
TICK_CYCLES := 500
TRIAL_TICKS := 50

VERILATOR_FLAGS := --cc --exe --build --no-timing -j $(JOBS) --top-module cmdu_top +define+PLL_HOOKS \
    --pins-inout-enables --x-assign unique --x-initial unique -O3 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-STMTDLY -Wno-MULTIDRIVEN \
    $(addprefix -I,$(sort $(dir $(INCLUDES)))) -CFLAGS "-O2 -std=c++20" -GUPGRADE=$(UPGRADE) \
    -GTICK_CYCLES=$(TICK_CYCLES) -GTRIAL_TICKS=$(TRIAL_TICKS) $(RELEASE_DEFINES) \
    -CFLAGS "-DTICK_CYCLES=$(TICK_CYCLES) -DTRIAL_TICKS=$(TRIAL_TICKS) $(RELEASE_CFLAGS)"

.PHONY: test short ci full upgrade-ci upgrade upgrade-full x coverage plant build pcap-check bridge-smoke

RUN := $(PYTHON) run_cases.py --bin $(BIN) --image $(IMAGE) --jobs $(JOBS)

test short ci: $(BIN)
	$(RUN) --out $(OUT)/cases --set ci

full: $(BIN)
	$(RUN) --out $(OUT)/full --set full --pcap
	ls -l $(OUT)/full/*/unit.pcap

# ==========================================================================
# Upgrade image (UPGRADE=1)
# ==========================================================================

upgrade-ci: $(BIN)
	$(RUN) --out $(OUT)/cases --set upci

upgrade: $(BIN)
	$(RUN) --out $(OUT)/cases --set upci --set up

# The shipped set with weight set 1 on every elevation and on alternate
# groups must give the shipping model's packets, and the upgrade set the
# upgrade model's. Each run is its own target, so make -k runs them all.
UPGRADE_RUNS := full-ffffffff full-a5a5a5a5 full-upgrade ci-ffffffff ci-a5a5a5a5 short-upgrade

.PHONY: $(addprefix run-,$(UPGRADE_RUNS))

upgrade-full: $(addprefix run-,$(UPGRADE_RUNS))

run-full-ffffffff run-full-a5a5a5a5: run-full-%: $(BIN)
	$(RUN) --out $(OUT)/full-$* --set full --set upfull --decision shipped-upgrade:$*

run-full-upgrade: $(BIN)
	$(RUN) --out $(OUT)/full-upgrade --set full --set upfull --decision upgrade

run-ci-ffffffff run-ci-a5a5a5a5: run-ci-%: $(BIN)
	$(RUN) --out $(OUT)/ci-$* --set ci --decision shipped-upgrade:$*

run-short-upgrade: $(BIN)
	$(RUN) --out $(OUT)/short-upgrade --set upci --set up

build: $(BIN)

$(BIN): $(RTL) $(INCLUDES) $(PRIMS) $(TB_DEPS)
	mkdir -p $(OBJ)
	verilator $(VERILATOR_FLAGS) --Mdir $(OBJ) -o cmdu_tb harness.vlt $(SIM_PRIMS) $(RTL) \
	    $(addprefix $(CURDIR)/,$(TB_SRC)) > $(OBJ)/build.log 2>&1 || { tail -30 $(OBJ)/build.log; exit 1; }

$(COV_BIN): $(RTL) $(INCLUDES) $(PRIMS) $(TB_DEPS)
	mkdir -p $(COV_OBJ)
	verilator $(VERILATOR_FLAGS) --coverage-line --Mdir $(COV_OBJ) -o cmdu_tb harness.vlt $(SIM_PRIMS) $(RTL) \
	    $(addprefix $(CURDIR)/,$(TB_SRC)) > $(COV_OBJ)/build.log 2>&1 || { tail -30 $(COV_OBJ)/build.log; exit 1; }

# ==========================================================================
# Four-state run
# ==========================================================================

x:
	mkdir -p $(OUT)/x
	iverilog -g2005 -Wall -Wno-timescale -Wno-sensitivity-entire-array -Wno-implicit-dimensions \
	    -s tb_x -P tb_x.UPGRADE=$(UPGRADE) $(RELEASE_DEFINES) $(addprefix -I,$(sort $(dir $(INCLUDES)))) \
	    -o $(OUT)/x/tb_x.vvp $(PRIMS) $(RTL) tb_x.v
	vvp -n $(OUT)/x/tb_x.vvp > $(OUT)/x/log.txt
	tail -4 $(OUT)/x/log.txt
	grep -q '^tb_x: [1-9][0-9]* passed, 0 failed$$' $(OUT)/x/log.txt

# ==========================================================================
# Coverage
# ==========================================================================

# Every CI case runs, failing ones included, and the bar applies to the
# lines of rtl/ only.
coverage: $(COV_BIN)
	rm -f $(OUT)/coverage/*/coverage.dat
	-$(PYTHON) run_cases.py --bin $(COV_BIN) --image $(IMAGE) --out $(OUT)/coverage --set ci $(if $(filter 1,$(UPGRADE)),--set upci --set up) --jobs $(JOBS) --coverage
	verilator_coverage --write-info $(OUT)/coverage/merged.info $$(ls $(OUT)/coverage/*/coverage.dat)
	$(PYTHON) coverage_report.py $(OUT)/coverage/merged.info --root $(ROOT) --bar 90

# ==========================================================================
# Planted wrong byte
# ==========================================================================

# The loopback feeds framed copies of the model's payloads to the checker.
# Against the same expect.txt it passes, and against a copy with one bit
# flipped it must fail at that gate.
plant: $(BIN)
	mkdir -p $(OUT)/plant
	cd $(ROOT) && $(PYTHON) -m model.export weather $(OUT)/plant/clean --short > /dev/null
	rm -rf $(OUT)/plant/planted && cp -r $(OUT)/plant/clean $(OUT)/plant/planted
	$(PYTHON) -c "import run_cases; print('planted:', run_cases.plant('$(OUT)/plant/planted'))"
	$(BIN) --loopback $(OUT)/plant/clean --name loopback_clean --exchange $(OUT)/plant/clean \
	    > $(OUT)/plant/clean.log
	tail -1 $(OUT)/plant/clean.log
	! $(BIN) --loopback $(OUT)/plant/clean --name loopback_planted --exchange $(OUT)/plant/planted \
	    > $(OUT)/plant/planted.log
	grep -m3 'mismatch\|FAIL' $(OUT)/plant/planted.log
	tail -1 $(OUT)/plant/planted.log
	$(PYTHON) run_cases.py --bin $(BIN) --out $(OUT)/plant --plant mixed --jobs 1

# ==========================================================================
# Capture file and bridge mode
# ==========================================================================

# The check must also fail on a received list with two packets swapped and
# on one with a payload digit changed.
PCAP_DIR := $(OUT)/pcap/mixed

pcap-check: $(BIN)
	$(RUN) --out $(OUT)/pcap --case mixed --pcap
	$(PYTHON) pcap_check.py $(PCAP_DIR)/unit.pcap $(PCAP_DIR)/received.txt
	awk 'NR == 1 { first = $$0; next } { print } NR == 2 { print first }' $(PCAP_DIR)/received.txt \
	    > $(PCAP_DIR)/swapped.txt
	! $(PYTHON) pcap_check.py $(PCAP_DIR)/unit.pcap $(PCAP_DIR)/swapped.txt
	awk 'NR == 3 { digit = substr($$2, 100, 1) == "0" ? "1" : "0"; $$2 = substr($$2, 1, 99) digit substr($$2, 101) } \
	    { print }' $(PCAP_DIR)/received.txt > $(PCAP_DIR)/changed.txt
	! cmp -s $(PCAP_DIR)/received.txt $(PCAP_DIR)/changed.txt
	! $(PYTHON) pcap_check.py $(PCAP_DIR)/unit.pcap $(PCAP_DIR)/changed.txt

bridge-smoke: $(BIN)
	$(PYTHON) bridge_smoke.py --bin $(BIN) --out $(OUT)/bridge_smoke
