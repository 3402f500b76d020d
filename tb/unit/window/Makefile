# ==========================================================================
# Makefile   Window engine and fuzzy decision test, lint and timing
# ==========================================================================

ROOT    := $(abspath ../../..)
BUILD   := $(ROOT)/build/window
WINDOW  := $(addprefix $(ROOT)/rtl/dsp/,window_engine.v we_slot_ram.v we_sched.v we_lane.v \
               we_column.v we_phi_scan.v we_range.v we_final.v)
FUZZY   := $(ROOT)/rtl/dsp/fuzzy_decision.v
CASE    := $(ROOT)/tests/cases/window/window_unit.json

DEVICE  := --85k --package CABGA554 --speed 8
FREQ    := 160
SEED    := 1

export TMPDIR := /tmp

.PHONY: all test test-shipped test-upgrade test-equivalent run-equivalent test-bad test-moved-read test-timing test-timing-bad \
        lockstep lockstep-bad lint ooc clean

all: lint test

# --------------------------------------------------------------------------
# Lint, both builds
# --------------------------------------------------------------------------

lint:
	verilator --lint-only -Wall --top-module window_engine $(WINDOW)
	verilator --lint-only -Wall -GUPGRADE=1 --top-module window_engine $(WINDOW)
	verilator --lint-only -Wall $(FUZZY)
	verilator --lint-only -Wall -GUPGRADE=1 $(FUZZY)

# --------------------------------------------------------------------------
# Simulation
# --------------------------------------------------------------------------

# Shipped build against the model; upgrade build with SDRHO and the second
# weight set in use; upgrade build with the shipped decision, whose flag
# words must equal the shipped build's word for word. The write timing of
# the weights and memberships in use, in both builds.
test: test-shipped test-upgrade test-equivalent test-timing

$(BUILD)/vectors/%/stim.hex: window_vectors.py $(CASE)
	cd $(ROOT) && python3 tb/unit/window/window_vectors.py $(CASE) $(BUILD)/vectors/$* --variant $*

$(BUILD)/sim/tb_u0.vvp: tb_window.v $(WINDOW) $(FUZZY)
	mkdir -p $(BUILD)/sim
	iverilog -g2005 -Wall -Wno-timescale -Wno-sensitivity-entire-array -P tb_window.UPGRADE=0 \
	    -s tb_window -o $@ tb_window.v $(WINDOW) $(FUZZY)

$(BUILD)/sim/tb_u1.vvp: tb_window.v $(WINDOW) $(FUZZY)
	mkdir -p $(BUILD)/sim
	iverilog -g2005 -Wall -Wno-timescale -Wno-sensitivity-entire-array -P tb_window.UPGRADE=1 \
	    -s tb_window -o $@ tb_window.v $(WINDOW) $(FUZZY)

define run_tb
	vvp -n $(1) +vectors=$(BUILD)/vectors/$(2) +dump=$(BUILD)/sim/flags_$(2).txt \
	    > $(BUILD)/sim/$(2).log
	grep '^tb_window: ' $(BUILD)/sim/$(2).log | tail -3
	grep -q '^tb_window: [1-9][0-9]* passed, 0 failed$$' $(BUILD)/sim/$(2).log
endef

test-shipped: $(BUILD)/sim/tb_u0.vvp $(BUILD)/vectors/shipped/stim.hex
	$(call run_tb,$<,shipped)

test-upgrade: $(BUILD)/sim/tb_u1.vvp $(BUILD)/vectors/upgrade/stim.hex
	$(call run_tb,$<,upgrade)

# The equivalent run goes beside the shipped one, and the two flag dumps
# are compared once both have passed.
run-equivalent: $(BUILD)/sim/tb_u1.vvp $(BUILD)/vectors/equivalent/stim.hex
	$(call run_tb,$<,equivalent)

test-equivalent: run-equivalent test-shipped
	cmp $(BUILD)/sim/flags_shipped.txt $(BUILD)/sim/flags_equivalent.txt
	@echo "tb_window: upgrade build with the shipped decision gives the shipped flag words" \
	    "($$(wc -l < $(BUILD)/sim/flags_shipped.txt) words)"

# One input record changed in flight: the run must report failures.
test-bad: $(BUILD)/sim/tb_u0.vvp $(BUILD)/vectors/shipped/stim.hex
	vvp -n $< +vectors=$(BUILD)/vectors/shipped +corrupt=30000 > $(BUILD)/sim/bad.log
	grep '^tb_window: ' $(BUILD)/sim/bad.log | tail -6
	grep -q '^tb_window: [0-9]* passed, [1-9][0-9]* failed$$' $(BUILD)/sim/bad.log

# A register read right after the armed read: the moved mask lookup check
# of the fuzzy decision must stop the run.
test-moved-read: $(BUILD)/sim/tb_u1.vvp $(BUILD)/vectors/upgrade/stim.hex
	! vvp -n $< +vectors=$(BUILD)/vectors/upgrade +read_after_armed > $(BUILD)/sim/moved_read.log
	grep '^ERROR: tb_window.u_fuzzy: register read in the cycle after a moved mask lookup$$' \
	    $(BUILD)/sim/moved_read.log
	! grep -q '^tb_window: [0-9]* passed' $(BUILD)/sim/moved_read.log

# --------------------------------------------------------------------------
# Weight and membership writes into the bank in use
# --------------------------------------------------------------------------

$(BUILD)/sim/tb_timing_u%.vvp: tb_weight_timing.v $(FUZZY)
	mkdir -p $(BUILD)/sim
	iverilog -g2005 -Wall -Wno-timescale -P tb_weight_timing.UPGRADE=$* -s tb_weight_timing -o $@ \
	    tb_weight_timing.v $(FUZZY)

test-timing: $(BUILD)/sim/tb_timing_u0.vvp $(BUILD)/sim/tb_timing_u1.vvp
	for u in 0 1; do \
	    vvp -n $(BUILD)/sim/tb_timing_u$$u.vvp > $(BUILD)/sim/timing_u$$u.log; \
	    grep '^tb_weight_timing: ' $(BUILD)/sim/timing_u$$u.log | tail -2; \
	    grep -q '^tb_weight_timing: [1-9][0-9]* passed, 0 failed$$' $(BUILD)/sim/timing_u$$u.log || exit 1; \
	done

# Expecting the new weight one cycle later must fail.
test-timing-bad: $(BUILD)/sim/tb_timing_u0.vvp
	vvp -n $< +late > $(BUILD)/sim/timing_bad.log
	grep '^tb_weight_timing: ' $(BUILD)/sim/timing_bad.log | tail -1
	grep -q '^tb_weight_timing: [0-9]* passed, [1-9][0-9]* failed$$' $(BUILD)/sim/timing_bad.log

# --------------------------------------------------------------------------
# Lockstep against the units without input registers
# --------------------------------------------------------------------------

# Both units as they were before their stream inputs were registered, taken
# from that commit and renamed. The registered unit must give every output
# one cycle later, with the bus also one cycle later.
BASE := 20af82fb5cedf6af802300a273eabc7bc2b38681

$(BUILD)/old/old_%.v:
	mkdir -p $(BUILD)/old
	git -C $(ROOT) show $(BASE):rtl/dsp/$*.v | sed 's/^module $*\b/module old_$*/' > $@.tmp
	grep -q '^module old_$*' $@.tmp
	mv $@.tmp $@

OLD := $(BUILD)/old/old_window_engine.v $(BUILD)/old/old_fuzzy_decision.v

$(BUILD)/sim/tb_lockstep_u%.vvp: tb_lockstep.v $(WINDOW) $(FUZZY) $(OLD)
	mkdir -p $(BUILD)/sim
	iverilog -g2005 -Wall -Wno-timescale -Wno-sensitivity-entire-array -P tb_lockstep.UPGRADE=$* \
	    -s tb_lockstep -o $@ tb_lockstep.v $(WINDOW) $(FUZZY) $(OLD)

define run_lockstep
	vvp -n $(1) +vectors=$(BUILD)/vectors/$(2) $(3) > $(BUILD)/sim/lockstep_$(2)$(4).log
	grep '^tb_lockstep: ' $(BUILD)/sim/lockstep_$(2)$(4).log
endef

lockstep: $(BUILD)/sim/tb_lockstep_u0.vvp $(BUILD)/sim/tb_lockstep_u1.vvp \
          $(BUILD)/vectors/shipped/stim.hex $(BUILD)/vectors/upgrade/stim.hex
	$(call run_lockstep,$(BUILD)/sim/tb_lockstep_u0.vvp,shipped,,)
	$(call run_lockstep,$(BUILD)/sim/tb_lockstep_u1.vvp,upgrade,,)
	grep -q '^tb_lockstep: [1-9][0-9]* passed, 0 failed$$' $(BUILD)/sim/lockstep_shipped.log
	grep -q '^tb_lockstep: [1-9][0-9]* passed, 0 failed$$' $(BUILD)/sim/lockstep_upgrade.log

# One record bit and one centre rv bit changed at the registered units only
lockstep-bad: $(BUILD)/sim/tb_lockstep_u0.vvp $(BUILD)/vectors/shipped/stim.hex
	$(call run_lockstep,$<,shipped,+plant=30000,_bad)
	grep -q '^tb_lockstep: window words [0-9]* equal, [1-9][0-9]* differ$$' $(BUILD)/sim/lockstep_shipped_bad.log
	grep -q '^tb_lockstep: flag words [0-9]* equal, [1-9][0-9]* differ$$' $(BUILD)/sim/lockstep_shipped_bad.log

# --------------------------------------------------------------------------
# Out-of-context synthesis and timing, both builds
# --------------------------------------------------------------------------

OOC_RUNS := $(foreach u,0 1,$(BUILD)/ooc/window_engine_u$(u).pnr.log $(BUILD)/ooc/fuzzy_decision_u$(u).pnr.log)

ooc: $(OOC_RUNS)
	python3 ooc_report.py $(BUILD)/ooc

$(BUILD)/ooc/window_engine_u%.json: $(WINDOW)
	mkdir -p $(BUILD)/ooc
	yosys -q -l $(BUILD)/ooc/window_engine_u$*.synth.log -p "read_verilog $(WINDOW)" \
	    -p "chparam -set UPGRADE $* window_engine" \
	    -p "synth_ecp5 -top window_engine -json $@" \
	    -p "tee -q -o $(BUILD)/ooc/window_engine_u$*.stat.txt stat"

$(BUILD)/ooc/fuzzy_decision_u%.json: $(FUZZY)
	mkdir -p $(BUILD)/ooc
	yosys -q -l $(BUILD)/ooc/fuzzy_decision_u$*.synth.log -p "read_verilog $(FUZZY)" \
	    -p "chparam -set UPGRADE $* fuzzy_decision" \
	    -p "synth_ecp5 -top fuzzy_decision -json $@" \
	    -p "tee -q -o $(BUILD)/ooc/fuzzy_decision_u$*.stat.txt stat"

# A run that misses timing still leaves its report; ooc_report.py fails it.
$(BUILD)/ooc/%.pnr.log: $(BUILD)/ooc/%.json ooc_floorplan.py
	rm -f $(BUILD)/ooc/$*.report.json
	-nextpnr-ecp5 $(DEVICE) --out-of-context --placer static --threads 2 --seed $(SEED) \
	    --freq $(FREQ) --pre-pack ooc_floorplan.py --json $< \
	    --report $(BUILD)/ooc/$*.report.json -l $@.tmp > /dev/null
	mv $@.tmp $@

.SECONDARY:

clean:
	rm -rf $(BUILD)/vectors $(BUILD)/sim $(BUILD)/ooc
