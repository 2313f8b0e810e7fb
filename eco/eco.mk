# PATCHED COPY
# Release 1.3's RTL, bench, model and tests stay as they are. The change's patches are applied to a
# copy, whose cases are then written again by the copy's own generator from the copy's model.
.PHONY: metal-src metal-model-tests metal-synth metal-equiv metal-equiv-bad metal-bench metal-ref-synth metal-traces \
	metal-four-state

METAL_CHANGE := eco/not_configured_alarm
METAL_PATCHES := $(sort $(wildcard $(METAL_CHANGE)/*.patch))
METAL_TREE := $(sort $(shell find rtl tb model tests -type f -not -path '*/__pycache__/*' -not -path '*/.pytest_cache/*')) \
	scripts/gen_tables.py design.json
METAL_PYTHON := PYTHONDONTWRITEBYTECODE=1 python3

$(METAL_DIR)/stamps/src.sum: FORCE
	@$(call record_inputs,$(METAL_TREE) $(METAL_PATCHES) eco/eco.mk eco/root_design.py,)

# The copy holds two design files. designs/rcu_top.json names the files inside the copy, for the
# copy's own test scripts, which run from the copy and read that file first. design.json names them
# from the project root, where sign-off and the bench run. The copy is written beside the old one and
# then swapped in, so that a run that reads the old one never sees it half written.
METAL_NEW := $(METAL_DIR)/src.new
$(METAL_SRC)/design.json: $(METAL_DIR)/stamps/src.sum
	rm -rf $(METAL_NEW)
	mkdir -p $(METAL_NEW)/scripts $(METAL_NEW)/designs $(METAL_DIR)/logs
	cp -r rtl tb model tests design.json $(METAL_NEW)/
	cp scripts/gen_tables.py $(METAL_NEW)/scripts/
	for patch in $(METAL_PATCHES); do \
	patch -d $(METAL_NEW) -p1 --forward --no-backup-if-mismatch < $$patch > $(METAL_DIR)/logs/patch.log 2>&1 \
	|| { echo "$$patch does not apply"; cat $(METAL_DIR)/logs/patch.log; exit 1; }; \
	done
	cd $(METAL_NEW) && $(METAL_PYTHON) tests/gen_cases.py > ../logs/gen_cases.log 2>&1 || { tail -20 ../logs/gen_cases.log; exit 1; }
	mv $(METAL_NEW)/design.json $(METAL_NEW)/designs/rcu_top.json
	python3 eco/root_design.py $(METAL_NEW)/designs/rcu_top.json --copy $(METAL_SRC) --out $(METAL_NEW)/design.json
	rm -rf $(METAL_SRC)
	mv $(METAL_NEW) $(METAL_SRC)
metal-src: $(METAL_SRC)/design.json

# The copy's model tests need pytest, which CI installs and make signoff does without.
metal-model-tests: $(METAL_SRC)/design.json
	cd $(METAL_SRC) && $(METAL_PYTHON) -m pytest -q -p no:cacheprovider model

# Read when a rule runs, after the copy is written.
METAL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	$(METAL_SRC)/design.json)
METAL_COPY = $(sort $(shell find $(METAL_SRC) -type f))

# SYNTHESIS
# Release 1.3's settings for the top: the same constraints, libraries, abstracts, black box and
# cells left out.
$(METAL_DIR)/stamps/synth.sum: $(METAL_SRC)/design.json FORCE
	@$(call record_inputs,$(METAL_FILES) constraints/rcu_top.sdc tools/synth.tcl tools/tools.mk $(KIT)/kit.mk,$(SYNTH_DONT_USE) \
	$(rcu_top_BLACKBOXES) $(rcu_top_EXTRA_LIBS))
$(METAL_DIR)/stamps/synth.sum: | $(GEMV_VIEWS_DIR)/rcu_gemv_slow.lib
$(METAL_DIR)/1_synth.v: $(METAL_DIR)/stamps/synth.sum
	$(call synthesize,rcu_top,$(METAL_FILES),$(KIT_SLOW_LIBS) $(rcu_top_EXTRA_LIBS),$(KIT_TECH_LEF) $(KIT_CELL_LEF) \
	$(KIT_MACRO_LEF) $(rcu_top_EXTRA_LEFS),constraints/rcu_top.sdc,$@,$(METAL_DIR)/1_synth,$(METAL_DIR)/reports,$(METAL_DIR)/logs/synth.log,$(rcu_top_BLACKBOXES))
metal-synth: $(METAL_DIR)/1_synth.v

# EQUIVALENCE
# The metal fix's netlist against the patched RTL, proved as the top's final netlist is: the
# partitions compared at their pins, scan held off and both clocks named. METAL_NETLIST names
# another netlist.
METAL_NETLIST ?= $(METAL_DIR)/9_metal.v
$(METAL_DIR)/stamps/equiv_final.sum: $(METAL_NETLIST) $(METAL_DIR)/1_synth.v FORCE
	@$(call record_inputs,$(METAL_NETLIST) $(METAL_DIR)/1_synth.v $(METAL_FILES) tools/equiv.py,)
$(METAL_DIR)/equiv_final/passed: $(METAL_DIR)/stamps/equiv_final.sum
	rm -f $@
	$(call check_equivalence,rcu_top,$(METAL_FILES),$(KIT_SLOW_LIBS),$(METAL_NETLIST),$(METAL_DIR)/1_synth,$(METAL_DIR)/equiv_final,$(METAL_DIR)/logs/equiv_final.log,$(rcu_top_BLACKBOXES),core_clk fab_clk)
	touch $@
metal-equiv: $(METAL_DIR)/equiv_final/passed

# Release 1.3's final top must fail against the patched RTL, and the proof must end in a verdict.
metal-equiv-bad: $(METAL_DIR)/1_synth.v $(TOP_DIR)/8_eco.v
	rm -rf $(METAL_DIR)/equiv_bad
	if ( $(call check_equivalence,rcu_top,$(METAL_FILES),$(KIT_SLOW_LIBS),$(TOP_DIR)/8_eco.v,$(METAL_DIR)/1_synth,$(METAL_DIR)/equiv_bad,$(METAL_DIR)/logs/equiv_bad.log,$(rcu_top_BLACKBOXES),core_clk fab_clk) ); then \
	echo "metal-equiv-bad: release 1.3's top passed against the patched RTL"; exit 1; fi
	$(call equivalence_refuted,$(METAL_DIR)/logs/equiv_bad.log) || { tail -20 $(METAL_DIR)/logs/equiv_bad.log; \
	echo "metal-equiv-bad: the proof failed without a verdict"; exit 1; }

# BENCH
$(METAL_DIR)/stamps/bench.sum: $(METAL_SRC)/design.json FORCE
	@$(call record_inputs,$(METAL_COPY),)
$(METAL_DIR)/bench/passed: $(METAL_DIR)/stamps/bench.sum
	rm -f $@
	mkdir -p $(METAL_DIR)/logs
	$(PIN) bash $(METAL_SRC)/tests/run_bench.sh --jobs $(THREADS) --build $(abspath $(METAL_DIR))/bench \
	> $(METAL_DIR)/logs/bench.log 2>&1 || { cat $(METAL_DIR)/logs/bench.log; exit 1; }
	cat $(METAL_DIR)/logs/bench.log
	touch $@
metal-bench: $(METAL_DIR)/bench/passed

# REFERENCE SYNTHESIS
# The patched top in both kits, as the release's reference synthesis builds it, with the partition
# as a black box.
# $(call metal_ref_rules,KIT,LIBS,LEFS,TIES)
define metal_ref_rules
$(METAL_DIR)/ref/$(1)/stamps/synth.sum: $(METAL_SRC)/design.json FORCE
	@$$(call record_inputs,$$(call ref_kit_files,$(1),$$(METAL_FILES)) constraints/rcu_top.sdc tools/synth.tcl tools/tools.mk $(KIT)/kit.mk,$$(SYNTH_DONT_USE))
$(METAL_DIR)/ref/$(1)/synth.v: $(METAL_DIR)/ref/$(1)/stamps/synth.sum
	$$(call synthesize,rcu_top,$$(call ref_kit_files,$(1),$$(METAL_FILES)),$(2),$(3),constraints/rcu_top.sdc,$$@,$(METAL_DIR)/ref/$(1)/stages,$(METAL_DIR)/ref/$(1)/reports,$(METAL_DIR)/ref/$(1)/synth.log,rcu_gemv,$(4))
endef

$(eval $(call metal_ref_rules,ihp,$$(KIT_SLOW_LIBS),$$(KIT_TECH_LEF) $$(KIT_CELL_LEF) $$(KIT_MACRO_LEF),))
$(eval $(call metal_ref_rules,sky130,$$(SKY130_SLOW_LIBS),$$(SKY130_TECH_LEF) $$(SKY130_CELL_LEF) $$(SKY130_MACRO_LEF),sky130_fd_sc_hd__conb_1 HI sky130_fd_sc_hd__conb_1 LO))
metal-ref-synth: $(METAL_DIR)/ref/ihp/synth.v $(METAL_DIR)/ref/sky130/synth.v

# TRACES OF BOTH KITS
# The comparison script reads design.json at its own root, which in the copy names the files from
# the project root. It therefore runs from a folder of links into the copy that holds the copy's
# own design file under that name.
METAL_KITS := $(METAL_DIR)/kits
$(METAL_KITS)/design.json: $(METAL_SRC)/design.json
	rm -rf $(METAL_KITS)
	mkdir -p $(METAL_KITS)
	for folder in rtl tb tests; do ln -s ../src/$$folder $(METAL_KITS)/$$folder; done
	cp $(METAL_SRC)/designs/rcu_top.json $@

$(METAL_DIR)/stamps/traces.sum: $(METAL_SRC)/design.json FORCE
	@$(call record_inputs,$(METAL_COPY),)
$(METAL_DIR)/traces/passed: $(METAL_DIR)/stamps/traces.sum $(METAL_KITS)/design.json
	rm -f $@
	mkdir -p $(METAL_DIR)/logs
	$(PIN) bash $(METAL_KITS)/tests/compare_traces.sh --jobs $(THREADS) --out $(abspath $(METAL_DIR))/traces \
	> $(METAL_DIR)/logs/traces.log 2>&1 || { tail -40 $(METAL_DIR)/logs/traces.log; exit 1; }
	tail -1 $(METAL_DIR)/logs/traces.log
	touch $@
metal-traces: $(METAL_DIR)/traces/passed

# FOUR-STATE RESET
# The copy's probe case from an unknown start and eight random starts, run from the same folder of
# links, since the check reads the design file at its root.
metal-four-state: $(METAL_KITS)/design.json
	$(PIN) bash $(METAL_KITS)/tests/four_state_reset.sh --simulator $(abspath tools/four_state_sim.sh) \
	--out $(abspath $(METAL_DIR))/four_state
