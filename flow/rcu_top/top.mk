# TOP LEVEL
.PHONY: top-views top-synth top-floorplan top-scan top-pdn top-place top-check gemv-check \
	top-early top-early-netlist top-picture clean-top

TOP_DIR := $(BUILD)/rcu_top
TOP_VIEWS := $(TOP_DIR)/views
GEMV_VIEW_STAGE ?= 5_place

# The top reads the partition's hand-off views. GEMV_VIEWS_DIR=$(TOP_VIEWS) takes the early views
# below instead, for a top that runs before the partition is routed.
GEMV_VIEWS_DIR ?= $(BUILD)/rcu_gemv/views
export RCU_GEMV_VIEWS := $(GEMV_VIEWS_DIR)

# The top's RTL list is the sign-off design file at the root.
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	$(if $(filter rcu_top,$(1)),design.json,designs/$(1).json))

# EARLY PARTITION VIEWS
# Abstract and timing views of the partition, written from its placed database. Clocks are ideal
# in them, so the top's timing on partition pins is an estimate.
$(TOP_VIEWS)/rcu_gemv.lef $(TOP_VIEWS)/rcu_gemv_slow.lib $(TOP_VIEWS)/rcu_gemv_fast.lib \
$(TOP_VIEWS)/rcu_gemv_typ.lib &: $(BUILD)/rcu_gemv/$(GEMV_VIEW_STAGE).odb flow/rcu_top/views.tcl \
	constraints/rcu_gemv.sdc
	mkdir -p $(TOP_DIR)/logs
	for corner in slow fast typ; do \
	VIEW_CORNER=$$corner VIEW_DIR=$(TOP_VIEWS) VIEW_DB=$(BUILD)/rcu_gemv/$(GEMV_VIEW_STAGE).odb FLOW_KIT=$(KIT) \
	$(call run_script,flow/rcu_top/views.tcl,$(TOP_DIR)/logs/views_$$corner.log); \
	done
top-views: $(TOP_VIEWS)/rcu_gemv.lef

# LEVEL
rcu_top_BLACKBOXES := rcu_gemv
rcu_top_EXTRA_LIBS := $(GEMV_VIEWS_DIR)/rcu_gemv_slow.lib
rcu_top_EXTRA_LEFS := $(GEMV_VIEWS_DIR)/rcu_gemv.lef
$(eval $(call level_rules,rcu_top))
$(TOP_DIR)/stamps/synth.sum: | $(GEMV_VIEWS_DIR)/rcu_gemv_slow.lib
$(TOP_DIR)/stamps/floorplan.sum: | $(GEMV_VIEWS_DIR)/rcu_gemv.lef

top-synth: $(TOP_DIR)/1_synth.v
top-floorplan: $(TOP_DIR)/2_floorplan.odb
top-scan: $(TOP_DIR)/3_scan.odb
top-pdn: $(TOP_DIR)/4_pdn.odb
top-place: $(TOP_DIR)/5_place.odb

# FLOORPLAN AND SCAN TARGETS
top-check: $(TOP_DIR)/5_place.odb
	python3 scripts/check_floorplan.py rcu_top --def $(TOP_DIR)/5_place.def \
	--lef $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_MACRO_LEF) $(GEMV_VIEWS_DIR)/rcu_gemv.lef \
	--settings flow/rcu_top/setup.tcl

gemv-check: $(BUILD)/rcu_gemv/5_place.odb
	python3 scripts/check_floorplan.py rcu_gemv --def $(BUILD)/rcu_gemv/5_place.def --start $(BUILD)/rcu_gemv/4_pdn.def \
	--lef $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_MACRO_LEF) --settings flow/rcu_gemv/setup.tcl

top-early: $(TOP_DIR)/5_place.odb
	signoff run signoff/rcu_top.toml --early $(TOP_DIR)/5_place.def -D gemv_views=$(GEMV_VIEWS_DIR)

top-early-netlist: $(TOP_DIR)/1_synth.v
	signoff run signoff/rcu_top.toml --early $(TOP_DIR)/1_synth.v -D gemv_views=$(GEMV_VIEWS_DIR)

top-picture: $(TOP_DIR)/5_place.odb
	mkdir -p $(TOP_DIR)/logs
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(TOP_DIR)/5_place.def LAYOUT_PNG=$(TOP_DIR)/rcu_top_placed.png \
	LAYOUT_LEFS='$(GEMV_VIEWS_DIR)/rcu_gemv.lef' FLOW_KIT=$(KIT) \
	$(PIN) openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl \
	> $(TOP_DIR)/logs/picture.log 2>&1 || { tail -20 $(TOP_DIR)/logs/picture.log; exit 1; }

clean-top:
	rm -rf $(TOP_DIR)
