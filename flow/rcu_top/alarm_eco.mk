# ALARM ECO ON THE ROUTED TOP
.PHONY: eco-alarm eco-gds eco-spef eco-flat eco-check-final eco-clocks eco-picture

$(ECO_DIR)/stamps/alarm.sum: $(TOP_DIR)/8_eco.odb FORCE
	@$(call record_inputs,$(TOP_DIR)/8_eco.odb flow/rcu_top/alarm_eco.tcl flow/corner_spef.tcl $(rcu_top_FLOW),)
$(ECO_DIR)/9_alarm.odb: $(ECO_DIR)/stamps/alarm.sum
	mkdir -p $(ECO_DIR)/logs
	FLOW_KIT=$(KIT) ECO_DIR=$(ECO_DIR) ECO_START_DB=$(TOP_DIR)/8_eco.odb \
	$(call run_script,flow/rcu_top/alarm_eco.tcl,$(ECO_DIR)/logs/alarm_eco.log)
	grep '^eco: ' $(ECO_DIR)/logs/alarm_eco.log
$(ECO_DIR)/9_alarm.def $(ECO_DIR)/9_alarm.v: $(ECO_DIR)/9_alarm.odb ;
eco-alarm: $(ECO_DIR)/9_alarm.odb

# GDS
$(ECO_DIR)/stamps/gds.sum: $(ECO_DIR)/9_alarm.def FORCE
	@$(call record_inputs,$(ECO_DIR)/9_alarm.def flow/stages/gds.py flow/rcu_top/gds_cells.py $(KIT)/kit.mk \
	$(GEMV_BUILD)/rcu_gemv.gds $(GEMV_VIEWS_DIR)/rcu_gemv.lef,)
$(ECO_DIR)/rcu_top.gds: $(ECO_DIR)/stamps/gds.sum
	mkdir -p $(ECO_DIR)/logs
	$(PIN) klayout -zz -n sg13g2 -r flow/stages/gds.py -rd def=$(ECO_DIR)/9_alarm.def -rd lyt=$(KIT_LYT) \
	-rd lefs='$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_MACRO_LEF) $(GEMV_VIEWS_DIR)/rcu_gemv.lef' \
	-rd gds='$(KIT_CELL_GDS) $(KIT_MACRO_GDS) $(GEMV_BUILD)/rcu_gemv.gds' \
	-rd out=$(ECO_DIR)/rcu_top_merge.gds > $(ECO_DIR)/logs/gds.log 2>&1 || { tail -20 $(ECO_DIR)/logs/gds.log; exit 1; }
	$(PIN) python3 flow/rcu_top/gds_cells.py $(ECO_DIR)/rcu_top_merge.gds >> $(ECO_DIR)/logs/gds.log 2>&1 \
	|| { tail -5 $(ECO_DIR)/logs/gds.log; exit 1; }
	mv $(ECO_DIR)/rcu_top_merge.gds $@
eco-gds: $(ECO_DIR)/rcu_top.gds

# PARASITICS
$(ECO_DIR)/stamps/spef.sum: $(ECO_DIR)/9_alarm.odb FORCE
	@$(call record_inputs,$(ECO_DIR)/9_alarm.odb flow/rcu_top/spef.tcl $(KIT)/kit.tcl,)
$(ECO_DIR)/rcu_top.spef: $(ECO_DIR)/stamps/spef.sum
	mkdir -p $(ECO_DIR)/logs
	FLOW_KIT=$(KIT) SPEF_DB=$(ECO_DIR)/9_alarm.odb SPEF_OUT=$@ \
	$(call run_script,flow/rcu_top/spef.tcl,$(ECO_DIR)/logs/spef.log)
eco-spef: $(ECO_DIR)/rcu_top.spef

# FLAT TIMING
# The same sessions as the top's, on the patched netlist and its own parasitics.
ECO_FLAT_INPUTS := FLOW_KIT=$(KIT) FLAT_OUT=$(ECO_DIR)/flat FLAT_TOP_NETLIST=$(ECO_DIR)/9_alarm.v \
	FLAT_TOP_SPEF=$(ECO_DIR)/rcu_top.spef FLAT_GEMV_NETLIST=$(GEMV_VIEWS_DIR)/rcu_gemv.v \
	FLAT_GEMV_SPEF=$(GEMV_VIEWS_DIR)/rcu_gemv.spef
eco-flat: $(ECO_DIR)/rcu_top.spef $(ECO_DIR)/9_alarm.odb
	mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/flat
	failed=0; \
	for mode in func shift; do for corner in slow fast; do \
	( FLAT_MODE=$$mode FLAT_CORNER=$$corner $(ECO_FLAT_INPUTS) \
	$(call run_script,scripts/flat_timing.tcl,$(ECO_DIR)/logs/flat_$${mode}_$${corner}.log) ) || failed=1; \
	grep '^flat ' $(ECO_DIR)/logs/flat_$${mode}_$${corner}.log; \
	done; done; \
	exit $$failed

# FLOORPLAN, SCAN AND CLOCK TREES
eco-check-final: $(ECO_DIR)/9_alarm.odb
	python3 scripts/check_floorplan.py rcu_top --def $(ECO_DIR)/9_alarm.def \
	--lef $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_MACRO_LEF) $(GEMV_VIEWS_DIR)/rcu_gemv.lef \
	--settings flow/rcu_top/setup.tcl

eco-clocks: $(ECO_DIR)/rcu_top.spef
	mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	FLOW_KIT=$(KIT) CLOCK_TOP_NETLIST=$(ECO_DIR)/9_alarm.v CLOCK_TOP_SPEF=$(ECO_DIR)/rcu_top.spef \
	CLOCK_GEMV_LIB=$(GEMV_VIEWS_DIR)/rcu_gemv_slow.lib CLOCK_OUT=$(ECO_DIR)/reports/clock_report.txt \
	$(PIN) sta -no_init -no_splash -threads 1 -exit scripts/clock_report.tcl > $(ECO_DIR)/logs/clock_report.log 2>&1 \
	|| { tail -5 $(ECO_DIR)/logs/clock_report.log; exit 1; }
	cat $(ECO_DIR)/reports/clock_report.txt

# PICTURES
# The whole routed top for the README, and a close-up of the new cells and their nets.
eco-picture: $(ECO_DIR)/9_alarm.odb
	mkdir -p $(ECO_DIR)/logs
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(ECO_DIR)/9_alarm.def LAYOUT_PNG=doc/rcu_top_final.png LAYOUT_RESOLUTION=3.5 \
	LAYOUT_LEFS='$(GEMV_VIEWS_DIR)/rcu_gemv.lef' FLOW_KIT=$(KIT) \
	$(PIN) openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl \
	> $(ECO_DIR)/logs/picture_routed.log 2>&1 || { tail -20 $(ECO_DIR)/logs/picture_routed.log; exit 1; }
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(ECO_DIR)/9_alarm.def LAYOUT_PNG=doc/rcu_top_eco_closeup.png \
	LAYOUT_LEFS='$(GEMV_VIEWS_DIR)/rcu_gemv.lef' FLOW_KIT=$(KIT) \
	$(PIN) openroad -no_init -no_splash -threads $(THREADS) -exit flow/rcu_top/alarm_eco_picture.tcl \
	> $(ECO_DIR)/logs/picture_closeup.log 2>&1 || { tail -20 $(ECO_DIR)/logs/picture_closeup.log; exit 1; }
