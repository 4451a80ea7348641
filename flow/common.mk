# =============================================================================
# common.mk
# Tools, threads and content stamps of the flows
# =============================================================================

PHLOX_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_ROOT := $(PHLOX_ROOT)/build

# Four threads everywhere, so that runs repeat exactly
NUM_CORES  := 4
OPENROAD   := openroad -exit -no_init -threads $(NUM_CORES)

# Detailed routing is most of a run, so it gets eight
ROUTE_CORES    := 8
OPENROAD_ROUTE := openroad -exit -no_init -threads $(ROUTE_CORES)

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

# A stage depends on the checksum list of its inputs, which is rewritten only
# when their content changes. Make then restarts from the first stage whose
# inputs really differ, whatever their timestamps say.
define update_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $(notdir $(basename $@)) changed"; fi
endef

.PHONY: FORCE
FORCE:

# Sign-off's own extraction of a routed stage, one SPEF per corner. The ECO
# rounds, the final report and the views read it, so that the flow times the
# wires as sign-off does.
parasitics_stage = mkdir -p $(LOGS) && cd $(PHLOX_ROOT) && signoff run signoff/$(1).toml --only parasitics \
                   -D odb_stage=$(2) -j $(NUM_CORES) --out $(BUILD_ROOT)/$(1)/extract/$(2) \
                   > $(LOGS)/parasitics_$(2).log 2>&1 && grep -q '^PASS  parasitics' $(LOGS)/parasitics_$(2).log \
                   || { tail -n 20 $(LOGS)/parasitics_$(2).log; exit 1; }
