# ==========================================================================
# host.mk   Host utility tests: fake unit, bridge cases and captures
# ==========================================================================

.PHONY: host-test host-test-plant sim-host-ci sim-host-receive sim-host-bridge sim-host-plant \
        host-receive-full host-upgrade-load tb-build tb-build-upgrade

HOST_OUT    := build/host
TB_SHIPPING := build/tbtop/obj/cmdu_tb
TB_UPGRADE  := build/tbtop_upgrade/obj/cmdu_tb

# One build of each testbench model serves the top-level and the host
# cases, so that two recursive makes never build the same model at once.
tb-build:
	$(MAKE) -C tb/top build

tb-build-upgrade:
	$(MAKE) -C tb/top build UPGRADE=1

sim-top sim-top-short sim-top-full sim-top-plant sim-top-pcap sim-top-bridge: tb-build
sim-upgrade sim-upgrade-ci sim-upgrade-full sim-upgrade-load: tb-build-upgrade

# ==========================================================================
# Fake unit
# ==========================================================================

# pytest puts itself into a network namespace of its own, so it needs root.
host-test:
	mkdir -p $(HOST_OUT)
	status=0; $(PYTHON) -m pytest -q tests/host --junitxml=$(HOST_OUT)/pytest.xml \
	    > $(HOST_OUT)/pytest.txt 2>&1 || status=$$?; \
	tail -n 25 $(HOST_OUT)/pytest.txt; exit $$status

# Every test with its planted fault: each one must fail, which counts as
# caught, and the list of what caught each goes into plant.txt.
host-test-plant:
	mkdir -p $(HOST_OUT)
	status=0; $(PYTHON) -m pytest -q tests/host --plant > $(HOST_OUT)/plant.txt 2>&1 || status=$$?; \
	tail -n 25 $(HOST_OUT)/plant.txt; exit $$status

# ==========================================================================
# RTL through the bridge
# ==========================================================================

# A short two-sweep case with a lost sweep end, captured and received
sim-host-receive: tb-build
	$(PYTHON) tb/top/run_cases.py --bin $(TB_SHIPPING) --image shipping --out $(HOST_OUT)/receive \
	    --case sweep_lost_end --pcap --jobs 1
	$(PYTHON) tests/host/receive_check.py $(HOST_OUT)/receive/sweep_lost_end

sim-host-bridge: tb-build tb-build-upgrade
	$(PYTHON) tests/host/bridge_cases.py --shipping $(TB_SHIPPING) --upgrade $(TB_UPGRADE) \
	    --out $(HOST_OUT)/bridge --set ci --jobs 2

sim-host-ci: sim-host-receive sim-host-bridge

# The same cases with a planted fault each, which every check must catch:
# a word, a CRC or a gate of the model changed, or a refusal's cause removed
sim-host-plant: sim-host-receive
	$(PYTHON) tests/host/bridge_cases.py --shipping $(TB_SHIPPING) --upgrade $(TB_UPGRADE) \
	    --out $(HOST_OUT)/bridge-plant --set ci --jobs 2 --plant
	$(PYTHON) tests/host/receive_check.py --plant $(HOST_OUT)/receive/sweep_lost_end

# ==========================================================================
# Release runs
# ==========================================================================

# The captures that make sim-top-full leaves, one per full-size scene
FULL_CASES := weather_full stationary_full moving_full mixed_full noise_full dropped_full dwell_full

host-receive-full: sim-top-full
	$(PYTHON) tests/host/receive_check.py $(addprefix build/tbtop/full/,$(FULL_CASES))

# The bitstream of make upgrade through the command port with the utility,
# on the upgrade build, about 4.4 s of device time and under two hours on an idle
# machine
host-upgrade-load: tb-build-upgrade $(LOAD_IMAGE) $(LOAD_FLASH)
	$(PYTHON) tests/host/bridge_cases.py --shipping $(TB_SHIPPING) --upgrade $(TB_UPGRADE) \
	    --out $(HOST_OUT)/load --set load --jobs 1 --load-image $(LOAD_IMAGE) --load-flash $(LOAD_FLASH)
