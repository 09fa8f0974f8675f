# ============================================================================
# measure.mk  Figures of the specification that sign-off does not measure
# ============================================================================

# The final database and netlist are measured unless others are named on
# the command line (MEASURE_ODB, MEASURE_NETLIST, MEASURE_SPEF).
MEASURE_DIR     := $(OUT)/measure
MEASURE_ODB     ?= $(OUT)/final/$(DESIGN).odb
MEASURE_NETLIST ?= $(OUT)/final/$(DESIGN).v
MEASURE_SPEF    ?= $(wildcard $(OUT)/final/$(DESIGN).ss.spef)
IR_RESULTS      ?= $(SIGNOFF_OUT)/$(DESIGN)/ir
IR_PICTURE      ?= runs/$(DESIGN)_ir.png
IR_SUPPLY       ?=

.PHONY: measure measure-cells measure-clocks measure-power measure-ir

# Every figure, each script going on after another one fails
measure:
	@failed=0; \
	for figure in cells clocks power ir; do \
	  $(MAKE) --no-print-directory measure-$$figure || failed=$$((failed + 1)); \
	done; \
	echo "measure: $$failed of 4 scripts failed"; \
	[ $$failed -eq 0 ]

# SLVT share and utilization
measure-cells:
	@mkdir -p $(MEASURE_DIR)
	python3 scripts/measure_cells.py $(MEASURE_ODB) 2>&1 | tee $(MEASURE_DIR)/cells.log

# Port and SRAM clock skew, insertion delay and gated share
measure-clocks:
	@mkdir -p $(MEASURE_DIR)
	IN_DB=$(MEASURE_ODB) $(if $(MEASURE_SPEF),SPEF=$(MEASURE_SPEF)) \
	  openroad -exit -no_init -threads $(THREADS) scripts/measure_clocks.tcl 2>&1 \
	  | grep -v -E 'STA-(1111|1140|1212)' | tee $(MEASURE_DIR)/clocks.log

# Idle against sustained standard-cell power at SS, with TT for information
measure-power: $(KIT)/kit.done
	@mkdir -p $(MEASURE_DIR)
	MACRO_LIB=$(MACRO_POWER_LIB) THREADS=$(THREADS) scripts/measure_power.sh $(MEASURE_DIR)/power $(MEASURE_NETLIST) \
	  $(MEASURE_ODB) $(MEASURE_SPEF) 2>&1 | tee $(MEASURE_DIR)/power.log

# Picture of the drop map written by the sign-off IR check
measure-ir:
	@mkdir -p $(MEASURE_DIR)
	python3 scripts/measure_ir.py $(IR_RESULTS) $(IR_PICTURE) $(IR_SUPPLY) 2>&1 | tee $(MEASURE_DIR)/ir.log
