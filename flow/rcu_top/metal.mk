# METAL-ONLY FIX OF THE TOP
# Release 1.4's alarm term, made from spare cells on release 1.3's routed top. The stage starts
# only from a top that equals release 1.3's tape-out by checksum.
.PHONY: metal-base metal-fix metal-gds metal-picture

METAL_START := $(TOP_DIR)/8_eco
METAL_FLOW := flow/common.tcl flow/corner_spef.tcl flow/rcu_top/setup.tcl constraints/rcu_top.sdc \
	flow/rcu_top/metal_fix.tcl flow/rcu_top/metal_route.tcl flow/rcu_top/metal_splice.py \
	flow/rcu_top/metal_check.tcl $(KIT)/kit.tcl $(GEMV_VIEWS_DIR)/rcu_gemv.lef \
	$(GEMV_VIEWS_DIR)/rcu_gemv_slow.lib $(GEMV_VIEWS_DIR)/rcu_gemv_fast.lib

# BASE
$(METAL_DIR)/stamps/base.sum: $(METAL_START).def $(METAL_START).v $(TOP_DIR)/rcu_top.gds FORCE
	@$(call record_inputs,$(METAL_START).def $(METAL_START).v $(TOP_DIR)/rcu_top.gds runs/rcu_top_1_3.sha256 scripts/release_sums.sh,)
$(METAL_DIR)/base/passed: $(METAL_DIR)/stamps/base.sum
	rm -f $@
	mkdir -p $(@D)
	bash scripts/release_sums.sh rcu_top --check runs/rcu_top_1_3.sha256 $(BUILD)
	touch $@
metal-base: $(METAL_DIR)/base/passed

# FIX
# Edit and pick the spare cells, route the changed nets in a scratch layout that holds every other
# net, splice the new wires into the start's DEF, then check and save the spliced layout.
METAL_INPUTS := METAL_DIR=$(METAL_DIR) METAL_START=$(METAL_START).odb FLOW_KIT=$(KIT)
$(METAL_DIR)/stamps/fix.sum: $(METAL_START).odb $(METAL_DIR)/base/passed FORCE
	@$(call record_inputs,$(METAL_START).odb $(METAL_START).def $(METAL_FLOW),)
$(METAL_DIR)/9_metal.odb: $(METAL_DIR)/stamps/fix.sum
	mkdir -p $(METAL_DIR)/logs
	rm -f $(METAL_DIR)/9_metal.*
	$(METAL_INPUTS) $(call run_script,flow/rcu_top/metal_fix.tcl,$(METAL_DIR)/logs/metal_fix.log)
	$(METAL_INPUTS) $(call run_script,flow/rcu_top/metal_route.tcl,$(METAL_DIR)/logs/metal_route.log)
	python3 flow/rcu_top/metal_splice.py $(METAL_START).def $(METAL_DIR)/9_metal_edit.def \
	$(METAL_DIR)/9_metal_routed.def $(METAL_DIR)/reports/fix_list.txt $(METAL_DIR)/9_metal.def \
	> $(METAL_DIR)/logs/metal_splice.log 2>&1 || { tail -5 $(METAL_DIR)/logs/metal_splice.log; exit 1; }
	$(METAL_INPUTS) $(call run_script,flow/rcu_top/metal_check.tcl,$(METAL_DIR)/logs/metal_check.log)
	grep '^metal' $(METAL_DIR)/logs/metal_fix.log $(METAL_DIR)/logs/metal_route.log \
	$(METAL_DIR)/logs/metal_splice.log $(METAL_DIR)/logs/metal_check.log | sed 's/^[^:]*://' | tail -45
$(METAL_DIR)/9_metal.def $(METAL_DIR)/9_metal.v $(METAL_DIR)/reports/fix_list.txt: $(METAL_DIR)/9_metal.odb ;
metal-fix: $(METAL_DIR)/9_metal.odb

# GDS AND PARASITICS
# As for release 1.3's top, from the fixed DEF.
$(METAL_DIR)/stamps/gds.sum: $(METAL_DIR)/9_metal.def FORCE
	@$(call record_inputs,$(METAL_DIR)/9_metal.def flow/stages/gds.py flow/rcu_top/gds_cells.py $(KIT)/kit.mk \
	$(GEMV_BUILD)/rcu_gemv.gds $(GEMV_VIEWS_DIR)/rcu_gemv.lef,)
$(METAL_DIR)/rcu_top.gds: $(METAL_DIR)/stamps/gds.sum
	mkdir -p $(METAL_DIR)/logs
	$(PIN) klayout -zz -n sg13g2 -r flow/stages/gds.py -rd def=$(METAL_DIR)/9_metal.def -rd lyt=$(KIT_LYT) \
	-rd lefs='$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_MACRO_LEF) $(GEMV_VIEWS_DIR)/rcu_gemv.lef' \
	-rd gds='$(KIT_CELL_GDS) $(KIT_MACRO_GDS) $(GEMV_BUILD)/rcu_gemv.gds' \
	-rd out=$(METAL_DIR)/rcu_top_merge.gds > $(METAL_DIR)/logs/gds.log 2>&1 || { tail -20 $(METAL_DIR)/logs/gds.log; exit 1; }
	$(PIN) python3 flow/rcu_top/gds_cells.py $(METAL_DIR)/rcu_top_merge.gds >> $(METAL_DIR)/logs/gds.log 2>&1 \
	|| { tail -5 $(METAL_DIR)/logs/gds.log; exit 1; }
	mv $(METAL_DIR)/rcu_top_merge.gds $@
metal-gds: $(METAL_DIR)/rcu_top.gds

$(METAL_DIR)/stamps/spef.sum: $(METAL_DIR)/9_metal.odb FORCE
	@$(call record_inputs,$(METAL_DIR)/9_metal.odb flow/rcu_top/spef.tcl $(KIT)/kit.tcl,)
$(METAL_DIR)/rcu_top.spef: $(METAL_DIR)/stamps/spef.sum
	mkdir -p $(METAL_DIR)/logs
	FLOW_KIT=$(KIT) SPEF_DB=$(METAL_DIR)/9_metal.odb SPEF_OUT=$@ \
	$(call run_script,flow/rcu_top/spef.tcl,$(METAL_DIR)/logs/spef.log)

# PICTURE
# A close-up of the two clusters and the registers of the term, with the fix's wires drawn alone.
metal-picture: $(METAL_DIR)/9_metal.odb
	mkdir -p $(METAL_DIR)/logs
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(METAL_DIR)/9_metal.def LAYOUT_PNG=doc/rcu_top_metal_fix.png \
	LAYOUT_LEFS='$(GEMV_VIEWS_DIR)/rcu_gemv.lef' FIX_LIST=$(METAL_DIR)/reports/fix_list.txt FLOW_KIT=$(KIT) \
	$(PIN) openroad -no_init -no_splash -threads $(THREADS) -exit flow/rcu_top/metal_picture.tcl \
	> $(METAL_DIR)/logs/picture.log 2>&1 || { tail -20 $(METAL_DIR)/logs/picture.log; exit 1; }
	grep '^picture:' $(METAL_DIR)/logs/picture.log
