# ==========================================================================
# build.mk   Synthesis, place and route, packing and flash image
# ==========================================================================

.PHONY: synth pnr pack pack-check flash ooc seeds

JSON     := $(BUILD)/$(TOP).json
ROUTED   := $(BUILD)/pnr/$(TOP).config
BIT      := $(BUILD)/$(TOP).bit
FLASH    := $(BUILD)/flash/cmdu_flash.bin
GOLDEN   ?= $(BIT)

FLOORPLAN    := constr/floorplan.py

# Every sink delay of a routed design, for the long-route list
net_delays = NET_DELAYS=$(1)/delays.tsv nextpnr-ecp5 $(DEVICE) --json $(1)/routed.json \
             --no-pack --no-place --no-route --run scripts/net_delays.py -l $(1)/delays.log > /dev/null 2>&1
NEXTPNR_OPTS := $(DEVICE) --lpf $(LPF) --placer static --threads 2 \
                --pre-place $(FLOORPLAN) --post-route $(FLOORPLAN)

# ==========================================================================
# Synthesis
# ==========================================================================

synth: $(JSON)

# $(1) stage, $(2) image directory, $(3) UPGRADE
define synth_rules
$(STAMPS)/$(1).hash: FORCE
	@$$(call stage_key,$(1),$$@,$(2)/$(TOP).json,$(INCLUDES) --tool "yosys -V")

$(2)/$(TOP).json: $(STAMPS)/$(1).hash
	mkdir -p $(2)
	yosys -q -l $(2)/synth.log \
	    -p "$(YOSYS_READ)" $(if $(filter 1,$(3)),-p "chparam -set UPGRADE 1 $(TOP)") \
	    -p "synth_ecp5 -top $(TOP) -json $$@.tmp" \
	    -p "tee -q -o $(2)/synth_stat.txt stat"
	$(PYTHON) scripts/utilization.py $(2)/synth_stat.txt
	$(PYTHON) scripts/synth_log_check.py $(2)/synth.log
	mv $$@.tmp $$@
	@$$(call stage_done,$$<,$$@)
endef

$(call stage,synth_rules,synth,$(BUILD),0)

# ==========================================================================
# Place and route
# ==========================================================================

pnr: $(ROUTED)
	$(PYTHON) scripts/crossings.py $(BUILD)/pnr/report.json > $(BUILD)/pnr/crossings.txt \
	    || { cat $(BUILD)/pnr/crossings.txt; exit 1; }
	tail -1 $(BUILD)/pnr/crossings.txt
	$(PYTHON) scripts/region_report.py $(BUILD)/pnr/regions.json > $(BUILD)/pnr/regions.txt \
	    || { cat $(BUILD)/pnr/regions.txt; exit 1; }
	cat $(BUILD)/pnr/regions.txt
	$(PYTHON) scripts/route_paths.py $(BUILD)/pnr/routed.json $(BUILD)/pnr/delays.tsv > $(BUILD)/pnr/routes.txt \
	    || { cat $(BUILD)/pnr/routes.txt; exit 1; }
	tail -1 $(BUILD)/pnr/routes.txt
	$(PYTHON) scripts/input_delay_check.py --netlist $(JSON) --placed $(BUILD)/pnr/routed.json \
	    --config $(ROUTED) > $(BUILD)/pnr/input_delays.txt || { cat $(BUILD)/pnr/input_delays.txt; exit 1; }
	cat $(BUILD)/pnr/input_delays.txt

# The committed seed is placed and routed once, by its seed run, and this
# stage takes that run's results. The timing table, the region report and
# the placement picture are written on a failing run too, and the run then
# fails. The crossing and region checks of pnr and upgrade run again on
# every call, because their lists live in other files.
# $(1) stage, $(2) image directory
define pnr_rules
$(STAMPS)/$(1).hash: $(2)/seeds/$(SEED)/timing.txt FORCE
	@$$(call stage_key,$(1),$$@,$(2)/pnr/$(TOP).config,$(2)/seeds/$(SEED)/timing.txt $(2)/seeds/$(SEED)/$(TOP).config)

$(2)/pnr/$(TOP).config: $(STAMPS)/$(1).hash
	mkdir -p $(2)/pnr
	rm -f $$@ $(2)/pnr/report.json $(2)/pnr/routed.json $(2)/pnr/regions.json
	$(PYTHON) scripts/pinplan.py $(LPF) --top rtl/top/$(TOP).v --rst $(2)/pnr/pins.rst \
	    > $(2)/pnr/pins.txt || { cat $(2)/pnr/pins.txt; exit 1; }
	set -e; for file in pnr.log report.json routed.json regions.json delays.tsv; do \
	    cp $(2)/seeds/$(SEED)/$$$$file $(2)/pnr/$$$$file; \
	done
	cp $(2)/seeds/$(SEED)/$(TOP).config $$@.tmp
	status=$$$$(cat $(2)/seeds/$(SEED)/status); \
	grep -E '^(ERROR|Info: Max frequency)' $(2)/pnr/pnr.log | tail -12; \
	$(PYTHON) scripts/pnr_log_check.py $(2)/pnr/pnr.log || status=1; \
	$(PYTHON) scripts/timing_check.py $(2)/pnr/report.json > $(2)/pnr/timing.txt || status=1; \
	cat $(2)/pnr/timing.txt; \
	$(PYTHON) scripts/placement_png.py $(2)/pnr/routed.json $(2)/pnr/placement.png \
	    --regions $(FLOORPLAN) || status=1; \
	test "$$$$status" = 0
	mv $$@.tmp $$@
	@$$(call stage_done,$$<,$$@)
endef

$(call stage,pnr_rules,pnr,$(BUILD))

# ==========================================================================
# Packing check of CI
# ==========================================================================

# The whole design is packed into the device's cells with the LPF, so every
# port, I/O standard and primitive is checked, without the 18-minute place
# and route that the release runs. The input delay cells are checked in the
# netlist and in the packed I/O logic.
pack-check: $(BUILD)/pack/packed.ok

# $(1) stage
define pack_check_rules
$(STAMPS)/$(1).hash: $(JSON) FORCE
	@$$(call stage_key,$(1),$$@,$(BUILD)/pack/packed.ok,$(JSON) doc/interface.rst --tool "nextpnr-ecp5 --version")

$(BUILD)/pack/packed.ok: $(STAMPS)/$(1).hash
	mkdir -p $(BUILD)/pack
	nextpnr-ecp5 $(DEVICE) --lpf $(LPF) --pack-only --json $(JSON) --write $(BUILD)/pack/packed.json \
	    -l $(BUILD)/pack/pack.log > /dev/null 2>&1 || { grep -E '^ERROR' $(BUILD)/pack/pack.log; tail -5 $(BUILD)/pack/pack.log; exit 1; }
	grep -A12 'Device utilisation' $(BUILD)/pack/pack.log | grep -E 'TRELLIS_COMB|DP16KD|MULT18X18D|TRELLIS_IO'
	$(PYTHON) scripts/input_delay_check.py --netlist $(JSON) --placed $(BUILD)/pack/packed.json \
	    > $(BUILD)/pack/packed_delays.txt || { cat $(BUILD)/pack/packed_delays.txt; exit 1; }
	tail -1 $(BUILD)/pack/packed_delays.txt
	touch $$@
	@$$(call stage_done,$$<,$$@)
endef

$(call stage,pack_check_rules,pack_check)

# ==========================================================================
# Bitstream and flash image
# ==========================================================================

# Both images are packed by the rules below, called once for each. The
# routed configuration gets the product line after the part line of its
# header, and USERCODE is the image's BUILD_ID of the register map, given
# in decimal because ecppack reads no hexadecimal there. The bitstream is
# read back by ecpunpack, and the input delay check runs on its
# configuration on every call.
SIGNATURE := Product: CMDU
BUILD_ID  := $(RELEASE_BUILD_ID)

# $(1) stage, $(2) image directory, $(3) BUILD_ID
define pack_rules
$(STAMPS)/$(1).hash: $(2)/pnr/$(TOP).config FORCE
	@$$(call stage_key,$(1),$$@,$(2)/$(TOP).bit,$(2)/pnr/$(TOP).config --tool "ecppack --help")

$(2)/$(TOP).bit: $(STAMPS)/$(1).hash
	mkdir -p $(2)/pack
	sed '/^\.comment Part:/a .comment $(SIGNATURE)' $(2)/pnr/$(TOP).config > $(2)/pack/signed.config
	test "$$$$(grep -c '^\.comment $(SIGNATURE)$$$$' $(2)/pack/signed.config)" = 1
	ecppack --usercode $$$$(($(3))) --input $(2)/pack/signed.config --bit $$@.tmp
	rm $(2)/pack/signed.config
	mv $$@.tmp $$@
	@$$(call stage_done,$$<,$$@)

$(2)/pack/unpacked.config: $(2)/$(TOP).bit
	ecpunpack $$< $$@.tmp > $(2)/pack/unpack.log 2>&1 || { tail -5 $(2)/pack/unpack.log; exit 1; }
	mv $$@.tmp $$@

$(2)/pack/input_delays.txt: $(2)/pack/unpacked.config FORCE
	$(PYTHON) scripts/input_delay_check.py --netlist $(2)/$(TOP).json --placed $(2)/pnr/routed.json \
	    --config $$< > $$@.tmp || { cat $$@.tmp; exit 1; }
	mv $$@.tmp $$@
endef

# ecpmulti writes the golden image before its further inputs, needs at
# least two, and takes address bits 23:16 only. The second input therefore
# goes to 0xFF0000, above any golden image, and runs past the 16 MB, so the
# tool is given a 32 MB flash. The jump table in its last 256 bytes is the
# same as for a 16 MB flash.
# $(1) stage, $(2) image directory, $(3) working bitstream, $(4) golden bitstream
define flash_rules
$(STAMPS)/$(1).hash: $(3) $(4) FORCE
	@$$(call stage_key,$(1),$$@,$(2)/flash/cmdu_flash.bin,$(3) $(4) model/image_select.py --tool "ecpmulti --help")

$(2)/flash/cmdu_flash.bin: $(STAMPS)/$(1).hash
	mkdir -p $(2)/flash
	ecpmulti --input $(3) --input $(3) --address 0xFF0000 \
	    --golden $(4) --goldenaddr 0xC00000 --flashsize 256 $(2)/flash/multiboot.bin
	$(PYTHON) scripts/flash_image.py --working $(3) --golden $(4) \
	    --multiboot $(2)/flash/multiboot.bin --out $$@.tmp
	mv $$@.tmp $$@
	@$$(call stage_done,$$<,$$@)
endef

$(call stage,pack_rules,pack,$(BUILD),$(BUILD_ID))
$(call stage,flash_rules,flash,$(BUILD),$(BIT),$(GOLDEN))

pack: $(BUILD)/pack/input_delays.txt
	cat $<

flash: $(FLASH)

# ==========================================================================
# Out-of-context timing of one unit
# ==========================================================================

# make ooc UNIT=pulse_compressor FREQ=160 [PARAMS="COMP=3"]
UNIT   ?= pulse_compressor
FREQ   ?= 160
PARAMS ?=
OOC    := $(BUILD)/ooc/$(UNIT)_$(FREQ)

ooc:
	mkdir -p $(OOC)
	yosys -q -l $(OOC)/synth.log \
	    -p "$(YOSYS_READ)" \
	    $(foreach p,$(PARAMS),-p "chparam -set $(subst =, ,$(p)) $(UNIT)") \
	    -p "synth_ecp5 -top $(UNIT) -json $(OOC)/$(UNIT).json" \
	    -p "tee -q -o $(OOC)/synth_stat.txt stat"
	$(PYTHON) scripts/utilization.py $(OOC)/synth_stat.txt
	nextpnr-ecp5 $(DEVICE) --out-of-context --placer static --threads 2 --seed $(SEED) --freq $(FREQ) \
	    --json $(OOC)/$(UNIT).json --report $(OOC)/report.json -l $(OOC)/pnr.log > /dev/null 2>&1 || { tail -20 $(OOC)/pnr.log; exit 1; }
	$(PYTHON) scripts/timing_check.py --none $(OOC)/report.json > $(OOC)/timing.txt || { cat $(OOC)/timing.txt; exit 1; }
	cat $(OOC)/timing.txt

# ==========================================================================
# Seeds side by side
# ==========================================================================

SEED_DIRS := $(addprefix $(BUILD)/seeds/,$(SEEDS))

seeds: $(addsuffix /timing.txt,$(SEED_DIRS))
	status=0; \
	for dir in $(SEED_DIRS); do \
	    $(PYTHON) scripts/crossings.py $$dir/report.json > $$dir/crossings.txt || status=1; \
	    $(PYTHON) scripts/region_report.py $$dir/regions.json > $$dir/regions.txt || status=1; \
	    $(PYTHON) scripts/route_paths.py $$dir/routed.json $$dir/delays.tsv > $$dir/routes.txt || status=1; \
	    echo "seed $$(basename $$dir): $$(tail -1 $$dir/crossings.txt)"; \
	    echo "seed $$(basename $$dir): $$(tail -1 $$dir/regions.txt)"; \
	    echo "seed $$(basename $$dir): $$(tail -1 $$dir/routes.txt)"; \
	done; \
	$(PYTHON) scripts/seed_table.py $(SEED_DIRS) --committed $(SEED) > $(BUILD)/seeds/table.txt || status=1; \
	cat $(BUILD)/seeds/table.txt; \
	test $$status -eq 0

# Every seed runs to its end, a failing one included, and the table shows
# each seed's figures and exit status. Each seed has a key of its own.
# $(1) stage, $(2) image directory, $(3) synthesized design
define seed_rules
$(STAMPS)/$(1)_%.hash: $(3) FORCE
	@$$(call stage_key,$(1),$$@,$(2)/seeds/$$*/timing.txt,$(3) --text "seed $$*" --tool "nextpnr-ecp5 --version")

$(2)/seeds/%/timing.txt: $(STAMPS)/$(1)_%.hash
	mkdir -p $$(@D)
	rm -f $$(@D)/report.json $$(@D)/regions.json $$(@D)/routed.json $$(@D)/delays.tsv $$(@D)/$(TOP).config
	FLOORPLAN_REPORT=$$(@D)/regions.json \
	nextpnr-ecp5 $(NEXTPNR_OPTS) --seed $$* --json $(3) --write $$(@D)/routed.json \
	    --textcfg $$(@D)/$(TOP).config --report $$(@D)/report.json -l $$(@D)/pnr.log > /dev/null 2>&1; \
	    echo $$$$? > $$(@D)/status
	test ! -f $$(@D)/routed.json || $(call net_delays,$$(@D)) || rm -f $$(@D)/delays.tsv
	$(PYTHON) scripts/region_report.py $$(@D)/regions.json > $$(@D)/regions.txt; \
	$(PYTHON) scripts/seed_table.py $$(@D) > $$@
	@$$(call stage_done,$$<,$$@)
endef

$(call stage,seed_rules,seeds,$(BUILD),$(JSON))
