# ==========================================================================
# check.mk   Lint, pin plan, unit tests and top-level simulation
# ==========================================================================

.PHONY: lint pins flow-test model-test ctl-test units sim-top sim-top-short image-select

# ==========================================================================
# Lint
# ==========================================================================

# The primitives are linted as port-only stubs made from tb/prims.
lint: $(STAMPS)/lint.ok

# $(1) stage
define lint_rules
$(STAMPS)/$(1).hash: FORCE
	@$$(call stage_key,$(1),$$@,$(STAMPS)/lint.ok,$(INCLUDES) $(PRIMS) --tool "verilator --version")

$(STAMPS)/lint.ok: $(STAMPS)/$(1).hash
	mkdir -p $(BUILD)/lint
	$(PYTHON) scripts/lint_stubs.py $(BUILD)/lint/prims_stubs.v $(PRIMS)
	verilator --lint-only -Wall $(RELEASE_DEFINES) --top-module $(TOP) $(addprefix -I,$(INCLUDE_DIRS)) \
	    scripts/lint.vlt $(BUILD)/lint/prims_stubs.v $(RTL)
	iverilog -g2005 -Wno-timescale -Wno-sensitivity-entire-array -Wno-implicit-dimensions -Wno-portbind \
	    $(RELEASE_DEFINES) $(addprefix -I,$(INCLUDE_DIRS)) -s $(TOP) -o $(BUILD)/lint/icarus.vvp $(PRIMS) $(RTL)
	iverilog -g2005 -Wno-timescale -Wno-sensitivity-entire-array -Wno-implicit-dimensions -Wno-portbind \
	    $(RELEASE_DEFINES) $(addprefix -I,$(INCLUDE_DIRS)) -s $(TOP) -P$(TOP).UPGRADE=1 \
	    -o $(BUILD)/lint/icarus_upgrade.vvp $(PRIMS) $(RTL)
	touch $$@
	@$$(call stage_done,$$<,$$@)
endef

$(call stage,lint_rules,lint)

# ==========================================================================
# Pin plan
# ==========================================================================

pins:
	mkdir -p $(BUILD)
	$(PYTHON) scripts/pinplan.py $(LPF) --top rtl/top/$(TOP).v --plan doc/interface.rst --rst $(BUILD)/pins.rst

# ==========================================================================
# Python tests
# ==========================================================================

flow-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/flow

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/model

# ==========================================================================
# Image selection of the built flash images
# ==========================================================================

# The images are not built here: a missing one fails the check, because the
# place and route behind it takes longer than a check should. The packed
# bitstreams are checked for the product line, single-bit reads and USERCODE.
FLASH_IMAGES = $(FLASH) $(UP_FLASH)

image-select:
	@for image in $(FLASH_IMAGES) $(BIT) $(UP_BIT); do \
	    test -f $$image || { echo "image-select: $$image is missing (make flash upgrade-flash)"; exit 1; }; \
	done
	set -e; for image in $(FLASH_IMAGES); do \
	    echo "image-select: $$image"; \
	    $(PYTHON) scripts/image_select.py $$image --expect working --fallback golden; \
	done
	$(PYTHON) scripts/image_select.py --bitstream $(BIT)=$(BUILD_ID) --bitstream $(UP_BIT)=$(UP_BUILD_ID)

# ==========================================================================
# Unit testbenches
# ==========================================================================

CTL_TBS := tb_flash_port tb_reg_bus tb_mdio_master

ctl-test: $(addprefix $(BUILD)/tb/,$(addsuffix .pass,$(CTL_TBS))) $(BUILD)/tb/protect_fault.pass

files_tb_flash_port := tb/ctl/tb_flash_port.v tb/ctl/spi_flash_model.v rtl/ctl/boot_domain.v rtl/ctl/flash_bridge.v \
                       rtl/ctl/flash_port.v rtl/ctl/boot_trial.v rtl/ctl/spi_byte.v rtl/common/power_on_reset.v \
                       rtl/common/sync_bit.v
files_tb_reg_bus    := tb/ctl/tb_reg_bus.v rtl/ctl/reg_bus.v rtl/ctl/cfg_bridge.v rtl/common/reset_sync.v rtl/common/sync_bit.v
files_tb_mdio_master := tb/ctl/tb_mdio_master.v rtl/ctl/mdio_master.v

# The control testbenches take the release identity as reg_bus does. The
# planted fault is a copy of the flash port without its protected-range
# check: the testbench must miss status 3 on the golden program, and the
# flash model must refuse the write and keep the golden range.
FAULT_DIR := $(BUILD)/tb/protect_fault
IVERILOG  := iverilog -g2005 -Wall -Wno-timescale -Wno-sensitivity-entire-array $(RELEASE_DEFINES)

# $(1) stage
define ctl_rules
$(STAMPS)/%.tb.hash: FORCE
	@$$(call stage_key,$(1),$$@,$(BUILD)/tb/$$*.pass,$$(files_$$*) --tool "iverilog -V")

$(BUILD)/tb/%.pass: $(STAMPS)/%.tb.hash
	mkdir -p $(BUILD)/tb
	$(IVERILOG) -s $$* -o $(BUILD)/tb/$$*.vvp $$(files_$$*)
	vvp -n $(BUILD)/tb/$$*.vvp > $(BUILD)/tb/$$*.log
	grep -q '^$$*: [0-9]* passed, 0 failed$$$$' $(BUILD)/tb/$$*.log
	grep '^$$*: ' $(BUILD)/tb/$$*.log
	touch $$@
	@$$(call stage_done,$$<,$$@)

$(BUILD)/tb/protect_fault.pass: $(STAMPS)/tb_flash_port.tb.hash
	mkdir -p $(FAULT_DIR)
	sed "s/wire        protected_at = .*;/wire        protected_at = 1'b0;/" rtl/ctl/flash_port.v > $(FAULT_DIR)/flash_port.v
	! cmp -s rtl/ctl/flash_port.v $(FAULT_DIR)/flash_port.v
	$(IVERILOG) -s tb_flash_port -o $(FAULT_DIR)/tb.vvp \
	    $(filter-out rtl/ctl/flash_port.v,$(files_tb_flash_port)) $(FAULT_DIR)/flash_port.v
	vvp -n $(FAULT_DIR)/tb.vvp > $(FAULT_DIR)/log.txt || true
	grep -q '^tb_flash_port: [0-9]* passed, [1-9][0-9]* failed$$$$' $(FAULT_DIR)/log.txt
	grep '^FAIL program golden: got 00000000, want 00000003$$$$' $(FAULT_DIR)/log.txt
	grep '^tb_flash_port: protected writes from the port refused by the flash model: [1-9]' $(FAULT_DIR)/log.txt
	grep '^tb_flash_port: golden range unchanged$$$$' $(FAULT_DIR)/log.txt
	touch $$@
endef

$(call stage,ctl_rules,ctl)

# Every unit folder under tb/unit brings its own Makefile with a test
# target. A folder without one fails here instead of being skipped. The
# folders are tested side by side, each in its own build folder.
UNIT_FOLDERS := $(sort $(patsubst %/,%,$(dir $(wildcard tb/unit/*/))))
UNIT_DIRS    := $(sort $(patsubst %/Makefile,%,$(wildcard tb/unit/*/Makefile)))
UNIT_TESTS   := $(addprefix unit-,$(notdir $(UNIT_DIRS)))
UNIT_LONG    := $(filter unit-window unit-front,$(UNIT_TESTS))

.PHONY: unit-folders $(UNIT_TESTS)

# The longest tests start first.
units: unit-folders $(UNIT_LONG) $(filter-out $(UNIT_LONG),$(UNIT_TESTS)) ctl-test

unit-folders:
	@test -n "$(UNIT_FOLDERS)" || { echo "units: no unit testbench found"; exit 1; }
	@missing="$(filter-out $(UNIT_DIRS),$(UNIT_FOLDERS))"; \
	test -z "$$missing" || { echo "units: no Makefile in $$missing"; exit 1; }

$(UNIT_TESTS): unit-%:
	$(MAKE) -C tb/unit/$* test

# ==========================================================================
# Top-level testbench
# ==========================================================================

sim-top:
	@test -f tb/top/Makefile || { echo "sim-top: tb/top/Makefile is missing"; exit 1; }
	$(MAKE) -C tb/top test

# Three short cases at once, as counted in the thread budget of ci.mk
SHORT_JOBS := 3

sim-top-short:
	@test -f tb/top/Makefile || { echo "sim-top-short: tb/top/Makefile is missing"; exit 1; }
	$(MAKE) -C tb/top short JOBS=$(SHORT_JOBS)
