# CHECKS OF THE METAL-ONLY FIX
.PHONY: metal-flat metal-check-final metal-check-bad metal-clocks metal-cuts metal-cells metal-drc-extra

METAL_FIX_LIST := $(METAL_DIR)/reports/fix_list.txt
METAL_SYNTH ?= $(METAL_DIR)/1_synth.v

# FLAT TIMING
# The sessions of top-flat, on the fixed netlist and its own parasitics.
METAL_FLAT_INPUTS := FLOW_KIT=$(KIT) FLAT_OUT=$(METAL_DIR)/flat FLAT_TOP_NETLIST=$(METAL_DIR)/9_metal.v \
	FLAT_TOP_SPEF=$(METAL_DIR)/rcu_top.spef FLAT_GEMV_NETLIST=$(GEMV_VIEWS_DIR)/rcu_gemv.v \
	FLAT_GEMV_SPEF=$(GEMV_VIEWS_DIR)/rcu_gemv.spef
metal-flat: $(METAL_DIR)/rcu_top.spef $(METAL_DIR)/9_metal.v
	mkdir -p $(METAL_DIR)/logs $(METAL_DIR)/flat
	failed=0; \
	for mode in func shift; do for corner in slow fast; do \
	( FLAT_MODE=$$mode FLAT_CORNER=$$corner $(METAL_FLAT_INPUTS) \
	$(call run_script,scripts/flat_timing.tcl,$(METAL_DIR)/logs/flat_$${mode}_$${corner}.log) ) || failed=1; \
	grep '^flat ' $(METAL_DIR)/logs/flat_$${mode}_$${corner}.log; \
	done; done; \
	exit $$failed

# FLOORPLAN AND SCAN TARGETS
# The spare cells of the fix list are held to the list instead of the unused cells' ties and open
# outputs. The bad case leaves the first spare gate off the list, which must then fail by name.
METAL_CHECK_LEFS := $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_MACRO_LEF) $(GEMV_VIEWS_DIR)/rcu_gemv.lef
metal-check-final: $(METAL_DIR)/9_metal.def $(METAL_FIX_LIST)
	python3 scripts/check_floorplan.py rcu_top --def $(METAL_DIR)/9_metal.def --lef $(METAL_CHECK_LEFS) \
	--settings flow/rcu_top/setup.tcl --fix-list $(METAL_FIX_LIST)

metal-check-bad: $(METAL_DIR)/9_metal.def $(METAL_FIX_LIST)
	GEMV_VIEWS_DIR=$(GEMV_VIEWS_DIR) bash tests/check_floorplan_bad.sh --fix-list $(METAL_DIR)/9_metal.def \
	$(METAL_FIX_LIST) $(METAL_DIR)/bad_floorplan

# CLOCK TREES
metal-clocks: $(METAL_DIR)/rcu_top.spef $(METAL_DIR)/9_metal.v
	mkdir -p $(METAL_DIR)/logs $(METAL_DIR)/reports
	FLOW_KIT=$(KIT) CLOCK_TOP_NETLIST=$(METAL_DIR)/9_metal.v CLOCK_TOP_SPEF=$(METAL_DIR)/rcu_top.spef \
	CLOCK_GEMV_LIB=$(GEMV_VIEWS_DIR)/rcu_gemv_slow.lib CLOCK_OUT=$(METAL_DIR)/reports/clock_report.txt \
	$(PIN) sta -no_init -no_splash -threads 1 -exit scripts/clock_report.tcl > $(METAL_DIR)/logs/clock_report.log 2>&1 \
	|| { tail -5 $(METAL_DIR)/logs/clock_report.log; exit 1; }
	cat $(METAL_DIR)/reports/clock_report.txt

# WIRES AGAINST TRACKS
# The fix moves no cell, so the cuts are counted on its own database, with the 70% limit of
# top-cuts. A final database also holds the clock tree's and the repair's buffers, whose nets make
# the count higher than on the placed database that top-cuts reads.
metal-cuts: $(METAL_DIR)/9_metal.odb
	mkdir -p $(METAL_DIR)/logs $(METAL_DIR)/reports
	CUTS_DB=$(METAL_DIR)/9_metal.odb CUTS_OUT=$(METAL_DIR)/reports/hub_cuts.txt \
	$(call run_script,scripts/hub_cuts.tcl,$(METAL_DIR)/logs/hub_cuts.log)
	grep '^hub_cuts:' $(METAL_DIR)/logs/hub_cuts.log

# SIZE REPORT
# Both levels, the top from the fixed layout beside the synthesis of the fixed RTL, with the spare
# cells of the fix list in a class of their own.
metal-cells: $(METAL_DIR)/9_metal.def $(METAL_SYNTH) $(METAL_FIX_LIST)
	python3 scripts/cell_report.py --top-layout $(METAL_DIR)/9_metal.def --top-netlist $(METAL_SYNTH) \
	--fix-list $(METAL_FIX_LIST) --out $(METAL_DIR)/reports/cells

# EXTRA DRC RULES
# As top-drc-extra, on the fixed top's GDS.
METAL_EXTRA_DRC_DIR := $(BUILD)/signoff/extra_drc_rcu_top_metal
metal-drc-extra: $(METAL_DIR)/rcu_top.gds
	mkdir -p $(BUILD)/signoff
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/rcu_top_metal.toml > $(BUILD)/signoff/rcu_top_metal_extra_drc.toml
	grep -q '^extra_rules = true$$' $(BUILD)/signoff/rcu_top_metal_extra_drc.toml
	$(PIN) signoff run $(BUILD)/signoff/rcu_top_metal_extra_drc.toml --only drc -j $(THREADS) -D gemv_run=$(GEMV_RUN) \
	--out $(METAL_EXTRA_DRC_DIR)
