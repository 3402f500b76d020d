# ==========================================================================
# config.mk   Paths, device and source lists
# ==========================================================================

BUILD       := build/top
STAMPS      := $(BUILD)/stamps
TOP         := cmdu_top

DEVICE      := --85k --package CABGA554 --speed 8
LPF         := constr/cmdu.lpf
SEED        := $(strip $(file < constr/seed.txt))
SEEDS       := $(strip $(file < constr/seeds.txt))

RTL         := $(sort $(wildcard rtl/*/*.v))
INCLUDES    := $(sort $(wildcard rtl/*/tables/*.vh))
INCLUDE_DIRS := $(sort $(dir $(INCLUDES)))
PRIMS       := $(sort $(wildcard tb/prims/*.v))

include mk/release.mk

YOSYS_READ  := read_verilog -defer $(RELEASE_DEFINES) $(addprefix -I,$(INCLUDE_DIRS)) $(RTL)

PYTHON      := python3

export TMPDIR := /tmp

# ==========================================================================
# Stage keys
# ==========================================================================

# A stage's rules come from a define evaluated by stage, which keeps their
# expanded text, recipes and settings included, in rules_NAME. The stage key
# hashes that text, every checkout file it names, the further inputs and the
# tool versions, and is bound to the stage's output by stage_done.
# $(1) define, $(2) stage name, $(3) to $(5) further arguments of the define
stage = $(eval rules_$(2) := $$(call $(1),$(2),$(3),$(4),$(5)))$(eval $(rules_$(2)))

# A release runs several makes in one build folder, so each writes the
# rules text under its own process number, and stamp.py moves it into place
# once read.
# $(1) stage name, $(2) stamp, $(3) output, $(4) further inputs and options
MAKE_PID := $(shell echo $$PPID)
stage_key = $(file > $(basename $(2)).rules.$(MAKE_PID),$(rules_$(1)))$(PYTHON) scripts/stamp.py $(2) \
            --rules $(basename $(2)).rules.$(MAKE_PID) --rules-to $(basename $(2)).rules --output $(3) $(4)

# $(1) stamp, $(2) output, once it is complete
stage_done = $(PYTHON) scripts/stamp.py $(1) --record $(2)

# The rules text is written before any recipe runs, so the folder is made
# when the makefiles are read.
$(shell mkdir -p $(STAMPS))

.PHONY: FORCE
FORCE:

# Stamps and results made by pattern rules are kept.
.SECONDARY:
