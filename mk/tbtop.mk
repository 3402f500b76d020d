# ==========================================================================
# tbtop.mk   Top-level testbench: full length, four-state and coverage
# ==========================================================================

# sim-top and sim-top-short (check.mk) run the CI cases of the same
# testbench through tb/top/Makefile.

.PHONY: sim-top-full sim-x coverage sim-top-plant sim-top-pcap sim-top-bridge sim-upgrade-load

sim-top-full:
	$(MAKE) -C tb/top full

sim-x:
	$(MAKE) -C tb/top x

coverage:
	$(MAKE) -C tb/top coverage

sim-top-plant:
	$(MAKE) -C tb/top plant

sim-top-pcap:
	$(MAKE) -C tb/top pcap-check

sim-top-bridge:
	$(MAKE) -C tb/top bridge-smoke

# ==========================================================================
# Upgrade load at full size
# ==========================================================================

# The upgrade bitstream of make upgrade goes page by page through the command
# port, in the host order, into the flash of make upgrade-flash, whose golden
# image stands in for the shipped working image as well. The model is the
# upgrade build, because after the reload the host confirms the BUILD_ID that
# the bitstream carries as USERCODE. Outside CI, about 4 s of device time.
LOAD_IMAGE ?= build/upgrade/$(TOP).bit
LOAD_FLASH ?= build/upgrade/flash/cmdu_flash.bin

sim-upgrade-load: $(LOAD_IMAGE) $(LOAD_FLASH)
	$(MAKE) -C tb/top build UPGRADE=1
	$(PYTHON) tb/top/run_cases.py --bin build/tbtop_upgrade/obj/cmdu_tb --image upgrade \
	    --out build/tbtop_upgrade/load --case upgrade_load_full \
	    --upgrade-image $(LOAD_IMAGE) --upgrade-flash $(LOAD_FLASH) --jobs 1
