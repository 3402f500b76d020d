# ==========================================================================
# gate.mk   Gate-level smoke test on the synthesized netlist
# ==========================================================================

.PHONY: sim-gate upgrade-sim-gate

GATE         := build/gate
GATE_NETLIST := $(GATE)/$(TOP)_gate.v
GATE_OBJ     := $(GATE)/obj
GATE_BIN     := $(GATE_OBJ)/cmdu_tb

# The upgrade image's netlist in a folder of its own
UP_GATE      := build/gate_upgrade
UP_GATE_BIN  := $(UP_GATE)/obj/cmdu_tb

# Fabric cells from the Yosys library where it is installed, block RAM from
# tb/gate and the multiplier from tb/prims (the library has no behaviour for
# them), clock and I/O primitives and the harness-driven PLL as in the RTL run
YOSYS_SHARE  := $(shell yosys-config --datdir 2>/dev/null)
CELLS_SIM    := $(firstword $(wildcard $(YOSYS_SHARE)/ecp5/cells_sim.v $(YOSYS_SHARE)/lattice/cells_sim_ecp5.v))
SIMCELLS     := $(wildcard $(YOSYS_SHARE)/simcells.v)
GATE_MODELS  := tb/gate/DP16KD.v tb/prims/MULT18X18D.v
GATE_PRIMS   := $(filter-out tb/prims/MULT18X18D.v,$(PRIMS))
# Every C++ file of tb/top, as in its own Makefile
TB_TOP_SRC   := $(sort $(wildcard tb/top/*.cpp))
TB_TOP_DEPS  := $(TB_TOP_SRC) $(wildcard tb/top/*.h) tb/top/harness.vlt tb/gate/gate.vlt $(RELEASE_FILE)

# Synthesized design of each netlist folder
.SECONDEXPANSION:
gate_json_gate         = $(JSON)
gate_json_gate_upgrade = $(UP_JSON)

# ==========================================================================
# Netlist
# ==========================================================================

build/%/$(TOP)_gate.v: $$(gate_json_$$*)
	mkdir -p $(@D)
	yosys -q -l $(@D)/netlist.log -p "read_json $<" -p "write_verilog -noattr $@.tmp"
	mv $@.tmp $@

# ==========================================================================
# Verilator model
# ==========================================================================

# About 5 minutes of Verilator and 3 of C++, at up to 8 GB. Initial code
# is compiled without optimization because it runs once and its functions
# are the largest.
GATE_FLAGS := --cc --exe --build --no-timing -j 4 --threads 4 --top-module $(TOP) +define+PLL_HOOKS \
    --pins-inout-enables --x-assign unique --x-initial unique \
    -Wno-lint -Wno-style -Wno-STMTDLY -Wno-MULTIDRIVEN -Wno-SPECIFYIGN -Wno-INITIALDLY \
    -DNO_INCLUDES -I$(dir $(CELLS_SIM)) -CFLAGS "-std=c++20 $(RELEASE_CFLAGS)" \
    -MAKEFLAGS OPT_FAST=-O2 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O2

build/%/obj/cmdu_tb: build/%/$(TOP)_gate.v $(GATE_MODELS) $(GATE_PRIMS) $(TB_TOP_DEPS)
	@test -n "$(CELLS_SIM)" || { echo "sim-gate: no ECP5 cells_sim.v under '$(YOSYS_SHARE)'"; exit 1; }
	@test -n "$(SIMCELLS)" || { echo "sim-gate: no simcells.v under '$(YOSYS_SHARE)'"; exit 1; }
	rm -rf build/$*/obj
	mkdir -p build/$*/obj
	verilator $(GATE_FLAGS) --Mdir build/$*/obj -o cmdu_tb tb/top/harness.vlt tb/gate/gate.vlt \
	    $(GATE_MODELS) $(GATE_PRIMS) $< -v $(CELLS_SIM) -v $(SIMCELLS) \
	    $(abspath $(TB_TOP_SRC)) > build/$*/build.log 2>&1 || { tail -30 build/$*/build.log; exit 1; }

# ==========================================================================
# Cell model check
# ==========================================================================

# Block RAM and multiplier shapes of the design, as RTL and as synthesized
# netlist on the cell models, under the same random stimulus. The shapes
# must map to the block RAM widths that the design uses.
GATE_CELLS := $(GATE)/cells

$(GATE_CELLS)/cells_gate.v: tests/cases/gate/cells_dut.v
	mkdir -p $(GATE_CELLS)
	yosys -q -l $(GATE_CELLS)/synth.log -p "read_verilog $<" -p "synth_ecp5 -top cells_dut" \
	    -p "rename cells_dut cells_dut_gate" -p "write_verilog -noattr $@.tmp"
	for width in 2 9 18 36; do \
	    grep -q "DATA_WIDTH_A(32'd$$width)" $@.tmp || { echo "sim-gate: no x$$width block RAM in $@"; exit 1; }; \
	done
	test $$(grep -c '^  MULT18X18D ' $@.tmp) -eq 2 || { echo "sim-gate: expected 2 multipliers in $@"; exit 1; }
	mv $@.tmp $@

$(GATE_CELLS)/pass: $(GATE_CELLS)/cells_gate.v $(GATE_MODELS) tb/gate/tb_cells.v tb/gate/gate.vlt
	@test -n "$(CELLS_SIM)" || { echo "sim-gate: no ECP5 cells_sim.v under '$(YOSYS_SHARE)'"; exit 1; }
	rm -f $@
	verilator --binary --timing -j 4 --top-module tb_cells -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-INITIALDLY \
	    -DNO_INCLUDES -I$(dir $(CELLS_SIM)) --Mdir $(GATE_CELLS)/obj tb/gate/gate.vlt tb/gate/tb_cells.v \
	    tests/cases/gate/cells_dut.v $< $(GATE_MODELS) -v $(CELLS_SIM) \
	    > $(GATE_CELLS)/build.log 2>&1 || { tail -30 $(GATE_CELLS)/build.log; exit 1; }
	$(GATE_CELLS)/obj/Vtb_cells > $(GATE_CELLS)/log.txt
	grep -m10 '^FAIL' $(GATE_CELLS)/log.txt || true
	grep '^tb_cells:' $(GATE_CELLS)/log.txt
	grep -q '^tb_cells: [1-9][0-9]* passed, 0 failed$$' $(GATE_CELLS)/log.txt
	touch $@

# ==========================================================================
# Smoke test
# ==========================================================================

# The CI cases protocol, mixed and reset_link, with the checks of the RTL
# run. The reset monitors read the netlist's flattened nets, and the FIFO
# read ports whose strobes synthesis removes go unchecked. Each case is a
# target of its own at four threads, so that a release can run them side
# by side within its cores.
GATE_CASES    := protocol mixed reset_link
UP_GATE_CASES := $(GATE_CASES) up_bank_switch

.PHONY: $(addprefix sim-gate-,$(GATE_CASES)) $(addprefix upgrade-sim-gate-,$(UP_GATE_CASES))

sim-gate: $(addprefix sim-gate-,$(GATE_CASES))

$(addprefix sim-gate-,$(GATE_CASES)): sim-gate-%: $(GATE_CELLS)/pass $(GATE_BIN)
	$(PYTHON) tb/top/run_cases.py --bin $(GATE_BIN) --image shipping --out $(GATE)/cases --case $* --jobs 1 --netlist

# The upgrade image's netlist with the same cases and monitors, configured
# as shipped, and a bank switch under the upgrade decision set
upgrade-sim-gate: $(addprefix upgrade-sim-gate-,$(UP_GATE_CASES))

$(addprefix upgrade-sim-gate-,$(UP_GATE_CASES)): upgrade-sim-gate-%: $(GATE_CELLS)/pass $(UP_GATE_BIN)
	$(PYTHON) tb/top/run_cases.py --bin $(UP_GATE_BIN) --image upgrade --out $(UP_GATE)/cases --case $* \
	    --jobs 1 --netlist
