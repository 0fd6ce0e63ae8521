# synthesis
SYNTHESIS := gatesyn
SYNTHESIS_THREADS := 4

# $(call synthesize,level)
define synthesize
	@mkdir -p $(BUILD)/$1
	rm -rf $(BUILD)/$1/stages
	SYNTH_TOP=$(top_$1) \
	SYNTH_FILES="$(rtl_$1)" \
	SYNTH_BLACKBOXES="$(blackboxes_$1)" \
	SYNTH_DEFINES="$(defines_$1)" \
	SYNTH_SDC=$(or $(sdc_$1),constraints/$1.sdc) \
	SYNTH_LIBS="$(stdcell_lib) $(macro_libs_$1)" \
	SYNTH_OUT=$(BUILD)/$1 \
	SYNTH_THREADS=$(SYNTHESIS_THREADS) \
	DONT_USE_CELLS="$(PLATFORM_DONT_USE)" \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	$(SYNTHESIS) tools/synth.tcl > $(BUILD)/$1/synth.log 2>&1 || { tail -20 $(BUILD)/$1/synth.log; exit 1; }
	cp $(or $(sdc_$1),constraints/$1.sdc) $(BUILD)/$1/synth.sdc
	@grep -h "\[FLOW-040\]" $(BUILD)/$1/synth.log
endef

# place and route
# the stock flow runs on the router, whose .odb files no other tool reads, so
# sign-off and the floorplan check get DEF
PNR_EXE := /usr/local/bin/laypnr
# The tree builder spends skew on data paths unless a limit bounds it. 0.3 ns
# is half the specification's skew within a domain. A clock pin that a
# level's hook gives a latency before the tree (the top's vector memories)
# is built that much off the tree's latency, and the latency is then removed.
# From release 2.1 the leaves aim at 140 ps at the registers instead of the
# libraries' 84 ps and drive clusters of up to 32 sinks over 100 um, which
# takes out tree cells and wire. Register clock pins draw the same energy at
# either slew, and the sign-off limit at the typical corner is 150 ps.
PNR_CTS_ARGS := -sink_clustering_enable -repair_clock_nets -max_skew 0.3 -latency_as_skew -max_slew 0.14 -sink_clustering_size 32 -sink_clustering_max_diameter 100
PNR_ARGS = OPENROAD_EXE=$(PNR_EXE) CTS_ARGS='$(PNR_CTS_ARGS)' POST_DETAIL_ROUTE_TCL=$(abspath tools/routed_repair.tcl)
# the layouts of the recorded runs were made with 8 threads
PNR_THREADS := 8

# $(call write-def,database,def)
define write-def
	DEF_DATABASE=$1 DEF_FILE=$2 $(PNR_EXE) -exit -no_init -threads $(PNR_THREADS) tools/write_def.tcl > $2.log 2>&1 || { tail -20 $2.log; exit 1; }
endef

# equivalence
# a netlist from a database leaves out the scan outputs, which the RTL ties off
# and the chains drive. the checker refuses paths through links and inputs in
# its working folder, so it runs in the real build folder with its inputs in in/.
EQUIV := eqcheck

equiv_dir = $(realpath $(BUILD))/$1/equiv
equiv_stitched = $(filter %.odb,$(ci_database_$1))

.PHONY: equivalence-% eqcheck-%
equivalence-%: eqcheck-% ;

eqcheck-%: $$(ci_database_$$*)
	rm -rf $(call equiv_dir,$*)
	mkdir -p $(call equiv_dir,$*)/in
	$(SYNTHESIS) ref --hierarchical --top $(top_$*) \
	  $(foreach lib,$(stdcell_lib) $(macro_libs_$*),--lib $(lib)) \
	  $(foreach module,$(blackboxes_$*),--blackbox $(module)) \
	  $(foreach define,$(defines_$*),-D $(define)) \
	  $(if $(call equiv_stitched,$*),--remove-port scan_out) \
	  --findings $(call equiv_dir,$*)/in/ref.found \
	  -o $(call equiv_dir,$*)/in/ref.v $(rtl_$*) > $(call equiv_dir,$*)/ref.log 2>&1 \
	  || { tail -20 $(call equiv_dir,$*)/ref.log; exit 1; }
	cp -r $(BUILD)/$*/stages $(call equiv_dir,$*)/in/stages
	$(if $(call equiv_stitched,$*),EQUIV_DATABASE=$< EQUIV_NETLIST=$(call equiv_dir,$*)/in/net.v \
	  $(PNR_EXE) -exit -no_init -threads $(PNR_THREADS) tools/eqcheck/netlist.tcl > $(call equiv_dir,$*)/netlist.log 2>&1,\
	  cp $< $(call equiv_dir,$*)/in/net.v)
	sed -e 's|@PLATFORM_DIR@|$(PLATFORM_DIR)|g' tools/eqcheck/$*.yaml > $(call equiv_dir,$*)/job.yaml
	cd $(call equiv_dir,$*) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; tail -1 run.log; exit $$status

# equivalence with a release
# The 512-word top's netlist is proved against the RTL of release 2.1, read
# from the repository's history, so that the sources that it shares with the
# derivative cannot have changed its function. EQUIV_RELEASE_PATCH changes
# the release's copy, for the case that must fail.
EQUIV_RELEASE ?= 447bd05
EQUIV_RELEASE_PATCH ?=
release_equiv_dir = $(realpath $(BUILD))/squilla_fmt/equiv-release

.PHONY: equivalence-release equivalence-release-case
equivalence-release: $(BUILD)/squilla_fmt/synth.v
	rm -rf $(release_equiv_dir)
	mkdir -p $(release_equiv_dir)/in $(release_equiv_dir)/release/rtl
	for file in $(rtl_squilla_fmt); do git show $(EQUIV_RELEASE):$$file > $(release_equiv_dir)/release/$$file || exit 1; done
	$(if $(EQUIV_RELEASE_PATCH),patch -s -d $(release_equiv_dir)/release -p1 < $(EQUIV_RELEASE_PATCH))
	$(SYNTHESIS) ref --hierarchical --top squilla_fmt \
	  $(foreach lib,$(stdcell_lib) $(macro_libs_squilla_fmt),--lib $(lib)) \
	  $(foreach module,$(blackboxes_squilla_fmt),--blackbox $(module)) \
	  --findings $(release_equiv_dir)/in/ref.found \
	  -o $(release_equiv_dir)/in/ref.v $(addprefix $(release_equiv_dir)/release/,$(rtl_squilla_fmt)) \
	  > $(release_equiv_dir)/ref.log 2>&1 || { tail -20 $(release_equiv_dir)/ref.log; exit 1; }
	cp -r $(BUILD)/squilla_fmt/stages $(release_equiv_dir)/in/stages
	cp $< $(release_equiv_dir)/in/net.v
	sed -e 's|@PLATFORM_DIR@|$(PLATFORM_DIR)|g' tools/eqcheck/squilla_fmt.yaml > $(release_equiv_dir)/job.yaml
	cd $(release_equiv_dir) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; tail -1 run.log; \
	  echo "release $(EQUIV_RELEASE)$(if $(EQUIV_RELEASE_PATCH), with $(EQUIV_RELEASE_PATCH)), netlist $$(sha256sum < $(abspath $<) | cut -c1-12), exit $$status"; exit $$status

# CONFIG of the release's copy read as 0xA44 must not prove equal
equivalence-release-case: $(BUILD)/squilla_fmt/synth.v
	@if $(MAKE) --no-print-directory equivalence-release EQUIV_RELEASE_PATCH=tests/cases/equiv_release_config.patch \
	  > $(BUILD)/squilla_fmt/equiv-release-case.log 2>&1; then \
	  echo "FAIL  equivalence with the release passed on a changed CONFIG"; exit 1; \
	else \
	  grep -h "Verdict" $(realpath $(BUILD))/squilla_fmt/equiv-release/run.log | cut -c1-160; \
	  echo "PASS  equivalence with the release fails on a changed CONFIG"; \
	fi

# tools that the flow calls, for CI to check before it starts
.PHONY: check-tools
check-tools:
	@for tool in $(SYNTHESIS) $(PNR_EXE) $(EQUIV); do \
	  command -v $$tool > /dev/null || { echo "FAIL tool $$tool is not installed"; exit 1; }; \
	done
