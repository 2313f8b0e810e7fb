# SYNTHESIS
# $(call synthesize,TOP,FILES,LIBS,LEFS,SDC,NETLIST,STAGES,REPORTS,LOG[,BLACKBOXES[,TIE_HIGH TIE_LOW]])
synthesize = mkdir -p $(dir $(6)) $(7) $(8) $(dir $(9)) && \
	SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_LIBS='$(3)' SYNTH_LEFS='$(4)' SYNTH_SDC='$(5)' \
	SYNTH_NETLIST='$(6)' SYNTH_STAGES='$(7)' SYNTH_REPORTS='$(8)' SYNTH_BLACKBOXES='$(10)' \
	SYNTH_TIES='$(if $(11),$(11),sg13g2_tiehi L_HI sg13g2_tielo L_LO)' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_THREADS=$(THREADS) \
	$(PIN) gatesyn tools/synth.tcl > $(9) 2>&1 || { tail -30 $(9); exit 1; }

SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp \
	sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__lpflow_*

# PLACE AND ROUTE
# $(call run_stage,BLOCK,STAGE); the stage scripts take OpenROAD's commands, and the hooks hold the
# place-and-route tool's own.
run_stage = mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports && \
	FLOW_BLOCK=$(1) FLOW_BUILD=$(BUILD)/$(1) FLOW_KIT=$(KIT) FLOW_HOOKS=tools/hooks.tcl \
	FLOW_THREADS=$(THREADS) \
	$(PIN) laypnr -exit -no_init -no_splash -threads $(THREADS) flow/stages/$(2).tcl \
	> $(BUILD)/$(1)/logs/$(2).log 2>&1 || { tail -40 $(BUILD)/$(1)/logs/$(2).log; exit 1; }

# $(call run_view,BLOCK,CORNER): the hand-off views of one corner, in a session of their own
run_view = mkdir -p $(BUILD)/$(1)/logs && \
	FLOW_BLOCK=$(1) FLOW_BUILD=$(BUILD)/$(1) FLOW_KIT=$(KIT) VIEW_CORNER=$(2) \
	$(PIN) laypnr -exit -no_init -no_splash -threads $(THREADS) flow/stages/views.tcl \
	> $(BUILD)/$(1)/logs/views_$(2).log 2>&1 || { tail -40 $(BUILD)/$(1)/logs/views_$(2).log; exit 1; }

# $(call run_script,SCRIPT,LOG): any other script of the place-and-route tool, run from the root
run_script = $(PIN) laypnr -exit -no_init -no_splash -threads $(THREADS) $(1) > $(2) 2>&1 \
	|| { tail -20 $(2); exit 1; }

# $(ROUTER): the same command line, for test scripts that run several of the tool's scripts
ROUTER = $(PIN) laypnr -exit -no_init -no_splash -threads $(THREADS)
# $(call router,THREADS): the same with a thread count of its own, for a run whose result must not
# follow THREADS
router = $(PIN) laypnr -exit -no_init -no_splash -threads $(1)

# EQUIVALENCE
# $(call check_equivalence,TOP,FILES,LIBS,NETLIST,STAGES,FOLDER,LOG[,BLACKBOXES,CLOCKS])
check_equivalence = mkdir -p $(6) $(dir $(7)) && \
	$(PIN) python3 tools/equiv.py --top '$(1)' --files '$(2)' --libs '$(3)' --netlist $(4) \
	--stages $(5) --folder $(6) --threads $(THREADS) $(if $(8),--blackboxes '$(8)') $(if $(9),--clocks '$(9)') \
	> $(7) 2>&1 || { tail -30 $(7); exit 1; }

# $(call equivalence_refuted,LOG): the proof ran to a verdict and found a difference, which tells a
# bad case's expected failure from a crash.
equivalence_refuted = grep -q 'Verdict: NOT-EQUIVALENT' $(1) && grep -m 3 -i 'difference\|NOT-EQUIVALENT' $(1)

# VERSIONS
tool_versions:
	@gatesyn --version
	@laypnr --version
	@eqcheck --version
	@poppy --version
