# ==========================================================================
# Makefile   Build and test flow of the decision unit
# ==========================================================================

# Targets
#   lint          Verilator lint of the whole design
#   pins          pin and bank plan check, table in build/top/pins.rst
#   flow-test     tests of the flow scripts
#   model-test    tests of the Python model
#   units         unit testbenches (tb/ctl and every tb/unit folder)
#   sim-top       top-level testbench, full length
#   sim-top-short top-level testbench, short frames
#   sim-top-full  top-level testbench, full-size scenes and rates
#   sim-x         four-state Icarus run of the control outputs after reset
#   sim-gate      top-level smoke test on the synthesized netlist
#   coverage      line coverage of the top-level testbench
#   synth         Yosys synthesis of cmdu_top
#   pnr           nextpnr place and route on the committed seed
#   pack          bitstream
#   cdc           clock crossings of the netlist against the crossing list
#   boundary      dsp_clk unit boundaries of the netlist, register to register
#   flash         dual-boot flash image (GOLDEN=file sets the golden image)
#   ooc           out-of-context timing, UNIT=module FREQ=MHz PARAMS="P=V"
#   seeds         place and route on every seed of constr/seeds.txt
#   upgrade       field-upgrade image: synthesis, place and route, bitstream
#   sim-upgrade   upgraded image in the top-level testbench, short upgrade cases
#   sim-upgrade-ci  the upgrade cases of CI
#   sim-upgrade-full  upgraded image, full-size scenes and short cases under each decision set
#   upgrade-flash flash image with the upgrade as working and the shipping image as golden
#   upgrade-seeds upgraded image on every seed of constr/seeds.txt
#   sim-upgrade-load  upgrade bitstream loaded through the command port, trial and confirmation
#   host-test     host utility against the fake unit (pytest)
#   host-test-plant  the same with a planted fault in each test, each must be caught
#   sim-host-ci   host utility against the RTL through the bridge, and a short capture received
#   sim-host-plant  the same with a planted fault in each case, each must be caught
#   host-receive-full  receive of the full-size captures against the model
#   host-upgrade-load  upgrade bitstream loaded by the host utility through the bridge
#   ci            the landing check
#   ci-faults     planted-fault check
#   model         protocol model check (Rumur), outside CI
#   release       every full-size result, side by side
#   all           every result from committed files

.DEFAULT_GOAL := ci

include mk/config.mk
include mk/check.mk
include mk/build.mk
include mk/tbtop.mk
include mk/ci.mk
include mk/gate.mk
include mk/upgrade.mk
include mk/cdc.mk
include mk/host.mk
