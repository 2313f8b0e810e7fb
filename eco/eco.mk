# PATCHED COPY
# The release's RTL, bench, model and tests stay as they are. The change's patches are applied to a
# copy, whose cases are then written again by the copy's own generator from the copy's model.
.PHONY: eco-src eco-synth eco-equiv eco-equiv-bad eco-bench eco-ref-synth eco-traces eco-four-state

ECO_CHANGE := eco/bad_command_alarm
ECO_PATCHES := $(sort $(wildcard $(ECO_CHANGE)/*.patch))
ECO_TREE := $(sort $(shell find rtl tb model tests -type f -not -path '*/__pycache__/*' -not -path '*/.pytest_cache/*')) \
	scripts/gen_tables.py design.json
ECO_PYTHON := PYTHONDONTWRITEBYTECODE=1 python3

$(ECO_DIR)/stamps/src.sum: FORCE
	@$(call record_inputs,$(ECO_TREE) $(ECO_PATCHES) eco/eco.mk eco/root_design.py,)

# The copy holds two design files. designs/rcu_top.json names the files inside the copy, for the
# copy's own test scripts, which run from the copy and read that file first. design.json names them
# from the project root, where sign-off and the bench run. The copy is written beside the old one and
# then swapped in, so that a run that reads the old one never sees it half written.
ECO_NEW := $(ECO_DIR)/src.new
$(ECO_SRC)/design.json: $(ECO_DIR)/stamps/src.sum
	rm -rf $(ECO_NEW)
	mkdir -p $(ECO_NEW)/scripts $(ECO_NEW)/designs $(ECO_DIR)/logs
	cp -r rtl tb model tests design.json $(ECO_NEW)/
	cp scripts/gen_tables.py $(ECO_NEW)/scripts/
	for patch in $(ECO_PATCHES); do \
	patch -d $(ECO_NEW) -p1 --forward --no-backup-if-mismatch < $$patch > $(ECO_DIR)/logs/patch.log 2>&1 \
	|| { echo "$$patch does not apply"; cat $(ECO_DIR)/logs/patch.log; exit 1; }; \
	done
	cd $(ECO_NEW) && $(ECO_PYTHON) tests/gen_cases.py > ../logs/gen_cases.log 2>&1 || { tail -20 ../logs/gen_cases.log; exit 1; }
	cd $(ECO_NEW) && $(ECO_PYTHON) -m pytest -q -p no:cacheprovider model > ../logs/model_tests.log 2>&1 \
	|| { tail -20 ../logs/model_tests.log; exit 1; }
	tail -1 $(ECO_DIR)/logs/model_tests.log
	mv $(ECO_NEW)/design.json $(ECO_NEW)/designs/rcu_top.json
	python3 eco/root_design.py $(ECO_NEW)/designs/rcu_top.json --copy $(ECO_SRC) --out $(ECO_NEW)/design.json
	rm -rf $(ECO_SRC)
	mv $(ECO_NEW) $(ECO_SRC)
eco-src: $(ECO_SRC)/design.json

# Read when a rule runs, after the copy is written.
ECO_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	$(ECO_SRC)/design.json)
ECO_COPY = $(sort $(shell find $(ECO_SRC) -type f))

# SYNTHESIS
# Release 1.1's settings for the top: the same constraints, libraries, abstracts, black box and
# cells left out.
$(ECO_DIR)/stamps/synth.sum: $(ECO_SRC)/design.json FORCE
	@$(call record_inputs,$(ECO_FILES) constraints/rcu_top.sdc tools/synth.tcl tools/tools.mk $(KIT)/kit.mk \
	$(rcu_top_EXTRA_LIBS) $(rcu_top_EXTRA_LEFS),$(SYNTH_DONT_USE) $(rcu_top_BLACKBOXES))
$(ECO_DIR)/stamps/synth.sum: | $(GEMV_VIEWS_DIR)/rcu_gemv_slow.lib
$(ECO_DIR)/1_synth.v: $(ECO_DIR)/stamps/synth.sum
	$(call synthesize,rcu_top,$(ECO_FILES),$(KIT_SLOW_LIBS) $(rcu_top_EXTRA_LIBS),$(KIT_TECH_LEF) $(KIT_CELL_LEF) \
	$(KIT_MACRO_LEF) $(rcu_top_EXTRA_LEFS),constraints/rcu_top.sdc,$@,$(ECO_DIR)/1_synth,$(ECO_DIR)/reports,$(ECO_DIR)/logs/synth.log,$(rcu_top_BLACKBOXES))
eco-synth: $(ECO_DIR)/1_synth.v

# EQUIVALENCE
# The ECO's netlist against the patched RTL, with the partitions compared at their pins and scan held
# off. Both clocks are named, since the FIFOs and the resets cross between them. ECO_NETLIST names
# another netlist, such as release 1.1's routed top, which must fail.
ECO_NETLIST ?= $(ECO_DIR)/9_alarm.v
$(ECO_DIR)/stamps/equiv_final.sum: $(ECO_NETLIST) $(ECO_DIR)/1_synth.v FORCE
	@$(call record_inputs,$(ECO_NETLIST) $(ECO_DIR)/1_synth.v $(ECO_FILES) tools/equiv.py,)
$(ECO_DIR)/equiv_final/passed: $(ECO_DIR)/stamps/equiv_final.sum
	rm -f $@
	mkdir -p $(ECO_DIR)/equiv_final $(ECO_DIR)/logs
	$(PIN) python3 tools/equiv.py --top rcu_top --files '$(ECO_FILES)' --libs '$(KIT_SLOW_LIBS)' \
	--netlist $(ECO_NETLIST) --stages $(ECO_DIR)/1_synth --folder $(ECO_DIR)/equiv_final --threads $(THREADS) \
	--blackboxes '$(rcu_top_BLACKBOXES)' --clocks 'core_clk fab_clk' > $(ECO_DIR)/logs/equiv_final.log 2>&1 \
	|| { tail -30 $(ECO_DIR)/logs/equiv_final.log; exit 1; }
	touch $@
eco-equiv: $(ECO_DIR)/equiv_final/passed

# Release 1.1's routed top must fail against the patched RTL, at the alarm output.
eco-equiv-bad: $(ECO_DIR)/1_synth.v $(TOP_DIR)/8_eco.v
	rm -rf $(ECO_DIR)/equiv_bad
	mkdir -p $(ECO_DIR)/equiv_bad $(ECO_DIR)/logs
	if $(PIN) python3 tools/equiv.py --top rcu_top --files '$(ECO_FILES)' --libs '$(KIT_SLOW_LIBS)' \
	--netlist $(TOP_DIR)/8_eco.v --stages $(ECO_DIR)/1_synth --folder $(ECO_DIR)/equiv_bad --threads $(THREADS) \
	--blackboxes '$(rcu_top_BLACKBOXES)' --clocks 'core_clk fab_clk' > $(ECO_DIR)/logs/equiv_bad.log 2>&1; then \
	echo "eco-equiv-bad: release 1.1's top passed against the patched RTL"; exit 1; fi
	grep -q 'NOT-EQUIVALENT' $(ECO_DIR)/logs/equiv_bad.log || { tail -20 $(ECO_DIR)/logs/equiv_bad.log; \
	echo "eco-equiv-bad: the check failed without a verdict"; exit 1; }
	grep -m 3 -i 'difference\|NOT-EQUIVALENT' $(ECO_DIR)/logs/equiv_bad.log

# BENCH
$(ECO_DIR)/stamps/bench.sum: $(ECO_SRC)/design.json FORCE
	@$(call record_inputs,$(ECO_COPY),)
$(ECO_DIR)/bench/passed: $(ECO_DIR)/stamps/bench.sum
	rm -f $@
	mkdir -p $(ECO_DIR)/logs
	$(PIN) bash $(ECO_SRC)/tests/run_bench.sh --jobs $(THREADS) --build $(abspath $(ECO_DIR))/bench \
	> $(ECO_DIR)/logs/bench.log 2>&1 || { cat $(ECO_DIR)/logs/bench.log; exit 1; }
	cat $(ECO_DIR)/logs/bench.log
	touch $@
eco-bench: $(ECO_DIR)/bench/passed

# REFERENCE SYNTHESIS
# The patched top in both kits, as the release's reference synthesis builds it, with the partition
# as a black box.
# $(call eco_ref_rules,KIT,LIBS,LEFS,TIES)
define eco_ref_rules
$(ECO_DIR)/ref/$(1)/stamps/synth.sum: $(ECO_SRC)/design.json FORCE
	@$$(call record_inputs,$$(call ref_kit_files,$(1),$$(ECO_FILES)) constraints/rcu_top.sdc tools/synth.tcl tools/tools.mk $(KIT)/kit.mk,$$(SYNTH_DONT_USE))
$(ECO_DIR)/ref/$(1)/synth.v: $(ECO_DIR)/ref/$(1)/stamps/synth.sum
	$$(call synthesize,rcu_top,$$(call ref_kit_files,$(1),$$(ECO_FILES)),$(2),$(3),constraints/rcu_top.sdc,$$@,$(ECO_DIR)/ref/$(1)/stages,$(ECO_DIR)/ref/$(1)/reports,$(ECO_DIR)/ref/$(1)/synth.log,rcu_gemv,$(4))
endef

$(eval $(call eco_ref_rules,ihp,$$(KIT_SLOW_LIBS),$$(KIT_TECH_LEF) $$(KIT_CELL_LEF) $$(KIT_MACRO_LEF),))
$(eval $(call eco_ref_rules,sky130,$$(SKY130_SLOW_LIBS),$$(SKY130_TECH_LEF) $$(SKY130_CELL_LEF) $$(SKY130_MACRO_LEF),sky130_fd_sc_hd__conb_1 HI sky130_fd_sc_hd__conb_1 LO))
eco-ref-synth: $(ECO_DIR)/ref/ihp/synth.v $(ECO_DIR)/ref/sky130/synth.v

# TRACES OF BOTH KITS
# The comparison script reads design.json at its own root, which in the copy names the files from
# the project root. It therefore runs from a folder of links into the copy that holds the copy's
# own design file under that name.
ECO_KITS := $(ECO_DIR)/kits
$(ECO_KITS)/design.json: $(ECO_SRC)/design.json
	rm -rf $(ECO_KITS)
	mkdir -p $(ECO_KITS)
	for folder in rtl tb tests; do ln -s ../src/$$folder $(ECO_KITS)/$$folder; done
	cp $(ECO_SRC)/designs/rcu_top.json $@

$(ECO_DIR)/stamps/traces.sum: $(ECO_SRC)/design.json FORCE
	@$(call record_inputs,$(ECO_COPY),)
$(ECO_DIR)/traces/passed: $(ECO_DIR)/stamps/traces.sum $(ECO_KITS)/design.json
	rm -f $@
	mkdir -p $(ECO_DIR)/logs
	$(PIN) bash $(ECO_KITS)/tests/compare_traces.sh --jobs $(THREADS) --out $(abspath $(ECO_DIR))/traces \
	> $(ECO_DIR)/logs/traces.log 2>&1 || { tail -40 $(ECO_DIR)/logs/traces.log; exit 1; }
	tail -1 $(ECO_DIR)/logs/traces.log
	touch $@
eco-traces: $(ECO_DIR)/traces/passed

# FOUR-STATE RESET
# The copy's probe case from an unknown start and eight random starts, run from the same folder of
# links, since the check reads the design file at its root.
eco-four-state: $(ECO_KITS)/design.json
	$(PIN) bash $(ECO_KITS)/tests/four_state_reset.sh --simulator $(abspath tools/four_state_sim.sh) \
	--out $(abspath $(ECO_DIR))/four_state
