# =============================================================================
# Makefile
# Project targets of Phlox-FHS
# =============================================================================

include flow/common.mk

PART_MAKE = $(MAKE) --no-print-directory -f $(PHLOX_ROOT)/flow/phlox_part/Makefile
TOP_MAKE  = $(MAKE) --no-print-directory -f $(PHLOX_ROOT)/flow/phlox_top/Makefile

.PHONY: synth-part floorplan-part place-part ci-place-part clean-part synth-top place-top check-floorplan flat-timing sim scan-shift ci \
        part top eco eco-rtl handoff-files handoff signoff release

# -----------------------------------------------------------------------------
# Partition
# -----------------------------------------------------------------------------

synth-part:
	$(PART_MAKE) synth

floorplan-part:
	$(PART_MAKE) floorplan

place-part:
	$(PART_MAKE) place

ci-place-part:
	$(PART_MAKE) check

clean-part:
	$(PART_MAKE) clean

# Routed partition, its GDS and its views of three corners
part:
	$(PART_MAKE) gds views

# -----------------------------------------------------------------------------
# Top
# -----------------------------------------------------------------------------

synth-top:
	$(TOP_MAKE) synth

# The partition's views come first, one corner per session
place-top:
	$(TOP_MAKE) views place report

check-floorplan:
	$(TOP_MAKE) check

# Routed top on the routed partition's views, its own GDS and the flat GDS
top: part
	$(TOP_MAKE) gds top_views

# The routed top with the functional ECO of eco/, and the patched RTL copy
eco: top
	$(TOP_MAKE) eco

# The patched RTL copy alone, with its design files, for the ECO's function checks
eco-rtl:
	$(TOP_MAKE) eco_rtl

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

HANDOFF = $(BUILD_ROOT)/handoff
CORNER_NAMES = slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C

# Every file of the hand-off, by level. The partition's constraints go in both
# budget versions: v2 signs off, v1 is the set the first pass was built on.
PART_HANDOFF = phlox_part.gds phlox_part.v phlox_part.lef \
               phlox_part_func_slow.lib phlox_part_func_typ.lib phlox_part_func_fast.lib \
               phlox_part_shift_slow.lib phlox_part_shift_typ.lib phlox_part_shift_fast.lib \
               phlox_part_slow.spef phlox_part_typ.spef phlox_part_fast.spef \
               phlox_part.func.sdc phlox_part.shift.sdc phlox_part.budgets.toml \
               $(foreach m,func shift,$(foreach c,slow typ fast,phlox_part.$(m).$(c).resolved.sdc)) \
               phlox_part.v1.func.sdc phlox_part.v1.shift.sdc phlox_part.v1.budgets.toml
TOP_HANDOFF  = phlox_top.gds phlox_top_flat.gds phlox_top.v phlox_top.lef \
               phlox_top_func_slow.lib phlox_top_func_typ.lib phlox_top_func_fast.lib \
               phlox_top_shift_slow.lib phlox_top_shift_typ.lib phlox_top_shift_fast.lib \
               phlox_top_slow.spef phlox_top_typ.spef phlox_top_fast.spef \
               phlox_top.func.sdc phlox_top.shift.sdc \
               $(foreach m,func shift,$(foreach c,slow typ fast,phlox_top.$(m).$(c).resolved.sdc))

# The hand-off is read from a build tree in which the top is the one with the
# functional ECO of eco/
ECO_TREE = $(BUILD_ROOT)/eco_tree

# The hand-off's files; make handoff then checks the reference registers of
# the resolved SDC files, where make signoff runs that check as one of its
# steps, so that a miss there is reported with the others
handoff-files: eco
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/phlox_part $(HANDOFF)/phlox_top
	for level in phlox_part phlox_top; do \
	  cp $(ECO_TREE)/$$level/6_final.gds $(HANDOFF)/$$level/$$level.gds && \
	  cp $(ECO_TREE)/$$level/6_final.v $(HANDOFF)/$$level/$$level.v && \
	  cp $(ECO_TREE)/$$level/views/$$level.lef $(ECO_TREE)/$$level/views/$${level}_func_*.lib \
	     $(ECO_TREE)/$$level/views/$${level}_shift_*.lib $(HANDOFF)/$$level/ && \
	  cp flow/sdc/$$level.func.sdc flow/sdc/$$level.shift.sdc $(HANDOFF)/$$level/ || exit 1; \
	  for pair in $(CORNER_NAMES); do \
	    cp $(ECO_TREE)/$$level/extract/6_final/parasitics/$${pair#*:}.spef $(HANDOFF)/$$level/$${level}_$${pair%%:*}.spef || exit 1; \
	  done; \
	done
	for level in phlox_part phlox_top; do \
	  for mode in func shift; do \
	    for corner in slow typ fast; do \
	      HANDOFF_LEVEL=$$level HANDOFF_BUILD=$(ECO_TREE)/$$level HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
	        HANDOFF_DIR=$(HANDOFF)/$$level PHLOX_ROOT=$(PHLOX_ROOT) $(OPENROAD) flow/handoff_sdc.tcl \
	        > $(HANDOFF)/$$level.$$mode.$$corner.sdc.log 2>&1 \
	        || { tail -n 20 $(HANDOFF)/$$level.$$mode.$$corner.sdc.log; exit 1; }; \
	    done; \
	  done; \
	done
	cp $(ECO_TREE)/phlox_top/6_final_flat.gds $(HANDOFF)/phlox_top/phlox_top_flat.gds
	cp flow/sdc/phlox_part.v1.func.sdc flow/sdc/phlox_part.v1.shift.sdc flow/sdc/phlox_part.v1.budgets.toml \
	   $(HANDOFF)/phlox_part/
	sed -n '/^# Partition port budgets, version 2/,/^# Coverage exclusions/p' signoff/phlox_part.toml \
	  | grep -v '^# Coverage exclusions' > $(HANDOFF)/phlox_part/phlox_part.budgets.toml
	cd $(HANDOFF)/phlox_part && ls $(PART_HANDOFF) > /dev/null
	cd $(HANDOFF)/phlox_top && ls $(TOP_HANDOFF) > /dev/null
	ls -l $(HANDOFF)/*

handoff: handoff-files
	scripts/check_reference.sh --build $(ECO_TREE) --handoff $(HANDOFF)
	ls -l $(HANDOFF)/phlox_part/phlox_part.reference.txt $(HANDOFF)/phlox_top/phlox_top.reference.txt

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# Both levels to GDS, the sign-off command at each, then the own checks that
# it does not make. Every step runs even after a failure. The run's name, as
# in make signoff RUN=R16, heads the flat timing table. The partition's
# sign-off runs on four threads a side while the top is built, and the top's
# follows. make release adds the release bars of both ECO configurations.
ifneq ($(filter signoff release,$(MAKECMDGOALS)),)
ifeq ($(strip $(RUN)),)
$(error make $(MAKECMDGOALS) needs the run's name, as in make signoff RUN=R16)
endif
endif

RELEASE ?= 0

# The partition's ECO configuration reads the patched copy, which must stand
# before its sign-off starts, so that the top's levels check finds the
# partition's report made from the same files
signoff: part eco-rtl
	mkdir -p build/signoff/logs
	RUN="$(RUN)" RELEASE=$(RELEASE) SIGNOFF_JOBS=4 scripts/signoff_all.sh part > build/signoff/logs/part_phase.out 2>&1 & \
	  part_phase=$$!; \
	  $(MAKE) --no-print-directory handoff-files; built=$$?; \
	  wait $$part_phase; part_status=$$?; \
	  cat build/signoff/logs/part_phase.out; \
	  [ $$built -eq 0 ] || { echo "signoff: the build failed, so the top is not signed off"; exit 1; }; \
	  RUN="$(RUN)" RELEASE=$(RELEASE) scripts/signoff_all.sh top; top_status=$$?; \
	  [ $$part_status -eq 0 ] && [ $$top_status -eq 0 ]

release:
	$(MAKE) --no-print-directory signoff RUN="$(RUN)" RELEASE=1

# Sign-off outputs of both levels, or the placed ones with FLAT_TIMING_FLAGS=--placed
flat-timing:
	scripts/flat_timing.sh $(FLAT_TIMING_FLAGS)

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

sim:
	@test -x tb/run_bench.sh || { echo "sim: tb/run_bench.sh is missing or not executable" >&2; exit 1; }
	tb/run_bench.sh

# Final netlists of both levels. The script takes the placed databases with
# --placed.
scan-shift:
	scripts/scan_shift.sh

# -----------------------------------------------------------------------------
# CI
# -----------------------------------------------------------------------------

# Every step runs even after a failure, so that one CI run shows all misses
ci:
	scripts/ci.sh
