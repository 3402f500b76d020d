# ==========================================================================
# release.mk   Release identity of every build and testbench
# ==========================================================================

RELEASE_DIR    := $(patsubst %/mk/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
RELEASE_FILE   := $(RELEASE_DIR)/cfg/release.txt
RELEASE_FIELDS := $(shell python3 $(RELEASE_DIR)/scripts/release.py --fields)

ifneq ($(words $(RELEASE_FIELDS)),5)
$(error release: no identity from $(RELEASE_FILE))
endif

RELEASE_VERSION     := $(word 3,$(RELEASE_FIELDS))
RELEASE_BUILD_ID    := $(word 4,$(RELEASE_FIELDS))
RELEASE_UP_BUILD_ID := $(word 5,$(RELEASE_FIELDS))

# reg_bus takes VERSION from the Verilog defines, and the top-level
# testbench its expected VERSION and shipping BUILD_ID from the C++ ones.
RELEASE_DEFINES := -DRELEASE_MAJOR=$(word 1,$(RELEASE_FIELDS)) -DRELEASE_MINOR=$(word 2,$(RELEASE_FIELDS))
RELEASE_CFLAGS  := -DRELEASE_VERSION=$(RELEASE_VERSION) -DRELEASE_BUILD_ID=$(RELEASE_BUILD_ID)
