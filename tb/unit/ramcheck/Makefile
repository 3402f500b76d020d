# ==========================================================================
# Makefile   Read-during-write check test in Icarus and Verilator
# ==========================================================================

ROOT    := $(abspath ../../..)
BUILD   := $(ROOT)/build/ramcheck
RTL     := $(addprefix $(ROOT)/rtl/dsp/,we_slot_ram.v fuzzy_decision.v)
VVP     := $(BUILD)/icarus/tb_ramcheck.vvp
BIN     := $(BUILD)/verilator/tb_ramcheck

export TMPDIR := /tmp

.PHONY: all test test-icarus test-verilator clean

all: test

$(VVP): tb_ramcheck.v $(RTL)
	mkdir -p $(dir $@)
	iverilog -g2005 -Wall -Wno-timescale -Wno-sensitivity-entire-array -s tb_ramcheck -o $@ tb_ramcheck.v $(RTL)

$(BIN): tb_ramcheck.v $(RTL)
	mkdir -p $(dir $@)
	verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style \
	    --top-module tb_ramcheck -Mdir $(dir $@)obj -o $@ tb_ramcheck.v $(RTL) > $(dir $@)build.log 2>&1 \
	    || { tail -20 $(dir $@)build.log; exit 1; }

# The legal sequence must pass with a zero exit status and no message from
# a check. Each planted collision must stop the run with a non-zero status
# and the message of its own block.
define run_cases
	$(1) +case=legal > $(2)/legal.log 2>&1 || { cat $(2)/legal.log; exit 1; }
	! grep -q '^ERROR' $(2)/legal.log
	grep '^tb_ramcheck: ' $(2)/legal.log
	grep -q '^tb_ramcheck: [1-9][0-9]* passed, 0 failed$$' $(2)/legal.log
	! $(1) +case=slot > $(2)/slot.log 2>&1
	grep '^ERROR: tb_ramcheck.u_slot: read and write of word 20 in one cycle$$' $(2)/slot.log
	! grep -q '^tb_ramcheck: ' $(2)/slot.log
	! $(1) +case=table > $(2)/table.log 2>&1
	grep '^ERROR: tb_ramcheck.u_fuzzy: membership word 0 of the lower block read and written in one cycle$$' \
	    $(2)/table.log
	! grep -q '^tb_ramcheck: ' $(2)/table.log
endef

test: test-icarus test-verilator

test-icarus: $(VVP)
	$(call run_cases,vvp -n $(VVP),$(BUILD)/icarus)

test-verilator: $(BIN)
	$(call run_cases,$(BIN),$(BUILD)/verilator)

clean:
	rm -rf $(BUILD)
