# ============================================================================
# backend.mk  Clock tree, routing, ECO, final database, views and GDS
# ============================================================================

# The clock tree starts from the stitched database. Give CTS_IN_DB another
# file to build the tree on an unstitched placement.
CTS_IN_DB   ?= $(OUT)/stitched.odb
CTS_ODB     := $(OUT)/cts.odb
GRT_ODB     := $(OUT)/grt.odb
ROUTED_ODB  := $(OUT)/routed.odb
ECO_ODB     := $(OUT)/eco.odb
FINAL_DIR   := $(OUT)/final
FINAL_ODB   := $(FINAL_DIR)/$(DESIGN).odb
FINAL_GDS   := $(FINAL_DIR)/$(DESIGN).gds
VIEWS_DIR   := $(OUT)/views
PYTHON_EXE  ?= python3

# Hold margins in ps. The ECO buffers only load pins that fail hold, up to
# its own margin, and its threshold-voltage swaps aim at ECO_SETUP_MARGIN
# of setup slack. SETUP_REPAIR=0 leaves setup to the RTL and repairs hold
# and slew only, and ECO_SETUP_PASSES=0 does the same in the ECO. ECO=1, the
# default, puts the ECO between routing and the final stage.
HOLD_MARGIN      ?= 10
SETUP_REPAIR     ?= 1
ECO_SETUP_PASSES ?= 10
ECO_SETUP_MARGIN ?= 10
ECO_HOLD_MARGIN  ?= 5
ECO              ?= 1

export HOLD_MARGIN SETUP_REPAIR ECO_SETUP_PASSES ECO_SETUP_MARGIN ECO_HOLD_MARGIN

FINAL_IN_DB := $(if $(filter 1,$(ECO)),$(ECO_ODB),$(ROUTED_ODB))

# ============================================================================
# Clock tree
# ============================================================================

$(STAMPS)/cts.hash: $(CTS_IN_DB) FORCE
	$(call content_hash,$(CTS_IN_DB) flow/cts.tcl flow/clock_balance.tcl $(FLOW_COMMON),$(OPENROAD_VERSION) $(HOLD_MARGIN) $(SETUP_REPAIR))

$(CTS_ODB): $(STAMPS)/cts.hash
	$(call openroad_stage,cts,flow/cts.tcl,IN_DB=$(CTS_IN_DB) OUT_DB=$@)

# ============================================================================
# Routing
# ============================================================================

$(STAMPS)/grt.hash: $(CTS_ODB) FORCE
	$(call content_hash,$(CTS_ODB) flow/grt.tcl flow/clock_balance.tcl $(FLOW_COMMON),$(OPENROAD_VERSION) $(HOLD_MARGIN) $(SETUP_REPAIR))

$(GRT_ODB): $(STAMPS)/grt.hash
	$(call openroad_stage,grt,flow/grt.tcl,IN_DB=$(CTS_ODB) OUT_DB=$@)

$(STAMPS)/route.hash: $(GRT_ODB) FORCE
	$(call content_hash,$(GRT_ODB) flow/route.tcl flow/ir_straps.tcl $(FLOW_COMMON),$(OPENROAD_VERSION))

$(ROUTED_ODB): $(STAMPS)/route.hash
	$(call openroad_stage,route,flow/route.tcl,IN_DB=$(GRT_ODB) OUT_DB=$@)

$(STAMPS)/eco.hash: $(ROUTED_ODB) FORCE
	$(call content_hash,$(ROUTED_ODB) $(REPORTS)/route_drc.rpt flow/eco.tcl flow/eco_common.tcl flow/eco_route.tcl $(FLOW_COMMON),$(OPENROAD_VERSION) $(ECO_HOLD_MARGIN) $(ECO_SETUP_PASSES) $(ECO_SETUP_MARGIN))

# Extraction, then swaps and hold buffers, then routing in a fresh session
# for each attempt, three at most. An attempt that the router stops on
# DRT-1231 exits with code 3; the pins that its log names go to
# ECO_PIN_FILE, and the next attempt takes up their nets' wires first.
ECO_PLACED_ODB := $(OUT)/eco_placed.odb
ECO_PIN_FILE   := $(REPORTS)/eco_unaccessed.txt

$(ECO_ODB): $(STAMPS)/eco.hash
	$(call openroad_stage,eco_extract,flow/eco.tcl,IN_DB=$(ROUTED_ODB) ECO_STEP=extract)
	$(call openroad_stage,eco,flow/eco.tcl,IN_DB=$(ROUTED_ODB) OUT_DB=$(ECO_PLACED_ODB) ECO_STEP=repair)
	@rm -f $(ECO_PIN_FILE) $@
	@for attempt in 1 2 3; do \
	  log=$(LOGS)/eco_route_$$attempt.log; rc=0; \
	  IN_DB=$(ECO_PLACED_ODB) OUT_DB=$@ ROUTED_DB=$(ROUTED_ODB) ECO_PIN_FILE=$(ECO_PIN_FILE) \
	    /usr/bin/time -f "eco_route $$attempt: %e s, %M kB" -o $(LOGS)/eco_route_$$attempt.time \
	    $(OPENROAD) flow/eco_route.tcl > $$log 2>&1 || rc=$$?; \
	  cat $(LOGS)/eco_route_$$attempt.time; \
	  if [ $$rc -eq 0 ]; then exit 0; fi; \
	  if [ $$rc -ne 3 ] || [ $$attempt -eq 3 ]; then tail -n 40 $$log; exit 1; fi; \
	  pins=$$(sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' $$log); \
	  if [ -z "$$pins" ]; then echo "eco: DRT-1231 without a pin named in $$log"; exit 1; fi; \
	  echo "$$pins" >> $(ECO_PIN_FILE); \
	  echo "eco: route attempt $$attempt stopped on DRT-1231 at" $$pins; \
	done; exit 1

# ============================================================================
# Final database
# ============================================================================

# Fill, the final database and DEF, the netlist, one SPEF a corner and the SDC
$(STAMPS)/final.hash: $(FINAL_IN_DB) FORCE
	$(call content_hash,$(FINAL_IN_DB) flow/final.tcl $(FLOW_COMMON),$(OPENROAD_VERSION))

$(FINAL_ODB): $(STAMPS)/final.hash
	@mkdir -p $(FINAL_DIR)
	$(call openroad_stage,final,flow/final.tcl,IN_DB=$(FINAL_IN_DB) OUT_DB=$@ FINAL_DIR=$(FINAL_DIR))

# The DEF and the kit's cell layouts merged by KLayout
$(STAMPS)/gds.hash: $(FINAL_ODB) FORCE
	$(call content_hash,$(FINAL_DIR)/$(DESIGN).def flow/gds.py $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds),$(shell klayout -v))

$(FINAL_GDS): $(STAMPS)/gds.hash
	@mkdir -p $(LOGS)
	/usr/bin/time -f 'gds: %e s, %M kB' $(PYTHON_EXE) flow/gds.py $(FINAL_DIR)/$(DESIGN).def $@ > $(LOGS)/gds.log 2>&1 \
	  || { tail -n 40 $(LOGS)/gds.log; exit 1; }
	@tail -n 3 $(LOGS)/gds.log

# ============================================================================
# Views
# ============================================================================

# GDS, LEF abstract and netlists, then the timing views of each corner and
# mode. Each corner has its own session, because with both loaded the fast
# model takes the slow clock to output.
VIEWS_INPUTS := $(FINAL_ODB) $(FINAL_GDS) flow/views.tcl flow/hanover_lq.bumps.csv constraints/shift.sdc

$(STAMPS)/views.hash: $(FINAL_ODB) $(FINAL_GDS) FORCE
	$(call content_hash,$(VIEWS_INPUTS) $(FLOW_COMMON),$(OPENROAD_VERSION))

$(VIEWS_DIR)/views.done: $(STAMPS)/views.hash
	@mkdir -p $(VIEWS_DIR)
	$(call openroad_stage,views,flow/views.tcl,IN_DB=$(FINAL_ODB) FINAL_DIR=$(FINAL_DIR) VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER= VIEW_MODE=)
	$(call openroad_stage,views_ss,flow/views.tcl,IN_DB=$(FINAL_ODB) FINAL_DIR=$(FINAL_DIR) VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=ss VIEW_MODE=func)
	$(call openroad_stage,views_tt,flow/views.tcl,IN_DB=$(FINAL_ODB) FINAL_DIR=$(FINAL_DIR) VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=tt VIEW_MODE=func)
	$(call openroad_stage,views_ff,flow/views.tcl,IN_DB=$(FINAL_ODB) FINAL_DIR=$(FINAL_DIR) VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=ff VIEW_MODE=func)
	$(call openroad_stage,views_shift_ss,flow/views.tcl,IN_DB=$(FINAL_ODB) FINAL_DIR=$(FINAL_DIR) VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=ss VIEW_MODE=shift)
	$(call openroad_stage,views_shift_tt,flow/views.tcl,IN_DB=$(FINAL_ODB) FINAL_DIR=$(FINAL_DIR) VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=tt VIEW_MODE=shift)
	$(call openroad_stage,views_shift_ff,flow/views.tcl,IN_DB=$(FINAL_ODB) FINAL_DIR=$(FINAL_DIR) VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=ff VIEW_MODE=shift)
	touch $@

cts: $(CTS_ODB)
grt: $(GRT_ODB)
route: $(ROUTED_ODB)
eco: $(ECO_ODB)
final: $(FINAL_ODB)
gds: $(FINAL_GDS)
views: $(VIEWS_DIR)/views.done

.PHONY: grt eco gds

# ============================================================================
# Timing model check
# ============================================================================

# Each corner's model against flat timing of the final netlist, then the
# same check on a model with one arc 20 ps off, which must fail on it
CHECK_MODEL_LOG := $(LOGS)/check_model

check-model: $(VIEWS_DIR)/views.done
	@mkdir -p $(CHECK_MODEL_LOG)
	for corner in ss tt ff; do \
	  CHECK_CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) timeout 1800 sta -no_init -no_splash -exit scripts/check_model.tcl \
	    > $(CHECK_MODEL_LOG)/$$corner.log 2>&1 || { tail -n 24 $(CHECK_MODEL_LOG)/$$corner.log; exit 1; }; \
	  tail -n 1 $(CHECK_MODEL_LOG)/$$corner.log; \
	done
	python3 tests/cases/bad_model.py $(VIEWS_DIR)/hanover_lq_ss.lib $(CHECK_MODEL_LOG)/bad.lib
	if CHECK_CORNER=ss CHECK_MODEL=$(CHECK_MODEL_LOG)/bad.lib VIEWS_DIR=$(VIEWS_DIR) timeout 1800 \
	    sta -no_init -no_splash -exit scripts/check_model.tcl > $(CHECK_MODEL_LOG)/bad.log 2>&1; then \
	  echo "check-model: passed a model with a wrong arc"; exit 1; \
	fi
	grep 'FAIL 1 of 18 figures' $(CHECK_MODEL_LOG)/bad.log

.PHONY: check-model
