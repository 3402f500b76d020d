# ==========================================================================
# ci.mk   Continuous integration and full rebuild
# ==========================================================================

.PHONY: ci ci-steps ci-faults all release model

# Each landing: synthesis and the packing check run beside the test steps.
# Place and route is a release step (make pnr seeds).
#
# Two makes run side by side, each with its own job slots. The first holds
# the longest chains, synthesis and the testbench models with the cases
# that use them, so that no unit or fault check can take their slots. Its
# three slots run seven threads at most: three short cases at once, the
# upgrade and bridge cases two each, or two Verilator compilers for each
# model beside synthesis. The second make shares its seven slots with the
# unit and fault checks through the jobserver, and the link unit test runs
# one thread beyond them, so CI stays within 15 threads.
CI_CHAINS := cdc boundary pack-check sim-top-short sim-upgrade-ci sim-host-ci
CI_CHECKS := ci-faults units host-test flow-test model-test lint pins

ci:
	$(MAKE) -j3 -O $(CI_CHAINS) & chains=$$!; \
	status=0; $(MAKE) -j7 -O $(CI_CHECKS) || status=1; \
	wait $$chains || status=1; exit $$status

ci-steps: $(CI_CHAINS) $(CI_CHECKS)

# Every active row of the planted-fault table must be caught by its check.
# Controls and faults run side by side, six at most, each in a job slot.
ci-faults:
	@test -f scripts/faults.py || { echo "ci-faults: scripts/faults.py is missing, no planted-fault check ran"; exit 1; }
	$(PYTHON) scripts/faults.py run --jobs 6

# Every result from committed files, run outside CI, for the shipping
# image and the field upgrade
all: lint pins flow-test model-test units sim-top-full sim-x sim-gate coverage cdc boundary pnr pack flash \
    seeds model upgrade upgrade-cdc upgrade-boundary upgrade-seeds upgrade-flash image-select \
    sim-upgrade-full upgrade-coverage upgrade-sim-x upgrade-sim-gate host-test host-test-plant \
    sim-host-plant host-receive-full

# Release runs, side by side, from a clean checkout of the release commit,
# after the tool check. scripts/release_run.py makes every target of all and
# both upgrade loads, each load from a clone of its own on this run's upgrade
# bitstream, with the threads of the jobs running at once within the cores
# and the longest chains first. The identity check comes first, so that a
# release whose identity is that of an earlier one stops before any run.
# The new release joins runs/releases.csv once its run is recorded.
release:
	$(PYTHON) scripts/release.py --check runs/releases.csv
	scripts/tools.sh release
	$(PYTHON) scripts/release_run.py

# Protocol model check, outside CI (Debian package rumur)
model:
	formal/run.sh $(BUILD)/formal
