# ==========================================================================
# upgrade.mk   Field-upgrade image on the shipping pins, clocks and floorplan
# ==========================================================================

.PHONY: upgrade sim-upgrade sim-upgrade-ci sim-upgrade-full upgrade-flash upgrade-seeds \
        upgrade-coverage upgrade-sim-x

UP        := build/upgrade
UP_JSON   := $(UP)/$(TOP).json
UP_ROUTED := $(UP)/pnr/$(TOP).config
UP_BIT    := $(UP)/$(TOP).bit

upgrade: $(UP_BIT) $(UP)/pack/input_delays.txt
	$(PYTHON) scripts/crossings.py $(UP)/pnr/report.json > $(UP)/pnr/crossings.txt \
	    || { cat $(UP)/pnr/crossings.txt; exit 1; }
	tail -1 $(UP)/pnr/crossings.txt
	$(PYTHON) scripts/region_report.py $(UP)/pnr/regions.json > $(UP)/pnr/regions.txt \
	    || { cat $(UP)/pnr/regions.txt; exit 1; }
	cat $(UP)/pnr/regions.txt
	tail -1 $(UP)/pack/input_delays.txt

$(call stage,synth_rules,upgrade_synth,$(UP),1)

# Same seed, constraints and floorplan as the shipping image, packed as the
# shipping image with the upgrade's BUILD_ID
UP_BUILD_ID := $(RELEASE_UP_BUILD_ID)

$(call stage,pnr_rules,upgrade_pnr,$(UP))
$(call stage,pack_rules,upgrade_pack,$(UP),$(UP_BUILD_ID))

# The upgraded image in the top-level testbench: the short upgrade cases,
# those of CI, and the full-length runs under each decision set (outside CI,
# four cases at a time, every run even after a failing one)
sim-upgrade:
	$(MAKE) -C tb/top UPGRADE=1 upgrade

sim-upgrade-ci:
	$(MAKE) -C tb/top UPGRADE=1 upgrade-ci

sim-upgrade-full:
	$(MAKE) -k -C tb/top UPGRADE=1 JOBS=4 upgrade-full

# Coverage over the CI and upgrade cases, and the four-state run
upgrade-coverage:
	$(MAKE) -C tb/top UPGRADE=1 coverage

upgrade-sim-x:
	$(MAKE) -C tb/top UPGRADE=1 x

# Dual-boot flash image with the upgrade as the working image and the
# shipping image as the golden one, the layout a field upgrade writes
UP_FLASH := $(UP)/flash/cmdu_flash.bin

$(call stage,flash_rules,upgrade_flash,$(UP),$(UP_BIT),$(BIT))

upgrade-flash: $(UP_FLASH)

# The upgraded image on every seed of constr/seeds.txt
UP_SEED_DIRS := $(addprefix $(UP)/seeds/,$(SEEDS))

upgrade-seeds: $(addsuffix /timing.txt,$(UP_SEED_DIRS))
	status=0; \
	for dir in $(UP_SEED_DIRS); do \
	    $(PYTHON) scripts/crossings.py $$dir/report.json > $$dir/crossings.txt || status=1; \
	    $(PYTHON) scripts/route_paths.py $$dir/routed.json $$dir/delays.tsv > $$dir/routes.txt || status=1; \
	    echo "seed $$(basename $$dir): $$(tail -1 $$dir/crossings.txt)"; \
	    echo "seed $$(basename $$dir): $$(tail -1 $$dir/regions.txt)"; \
	    echo "seed $$(basename $$dir): $$(tail -1 $$dir/routes.txt)"; \
	done; \
	$(PYTHON) scripts/seed_table.py $(UP_SEED_DIRS) --committed $(SEED) > $(UP)/seeds/table.txt || status=1; \
	cat $(UP)/seeds/table.txt; \
	test $$status -eq 0

$(call stage,seed_rules,upgrade_seeds,$(UP),$(UP_JSON))

# In a release run the image check waits for both flash images
ifneq ($(filter release all,$(MAKECMDGOALS)),)
image-select: $(FLASH) $(UP_FLASH)
endif
