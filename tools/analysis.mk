# flat timing and idle power of the final layouts

# ANALYSIS_TOP selects the top, squilla_fmt or the derivative squilla_fmt_1k,
# each with the same partition and an output folder of its own
ANALYSIS_TOP ?= squilla_fmt
$(if $(filter-out $(TOPS),$(ANALYSIS_TOP)),$(error ANALYSIS_TOP is one of $(TOPS), not $(ANALYSIS_TOP)))
ANALYSIS_OUT ?= $(BUILD)/analysis$(if $(filter-out squilla_fmt,$(ANALYSIS_TOP)),-$(ANALYSIS_TOP))
ANALYSIS_THREADS ?= 4
ANALYSIS_PNR = $(PNR_EXE) -exit -no_init -threads $(ANALYSIS_THREADS)

# The netlists and parasitics are those that sign-off reads, written from
# each final layout with its antenna diodes by the extraction rules of the
# Makefile, and each can be overridden on its own.
ANALYSIS_NETLIST_fmt_port ?= $(call extracted,fmt_port)/netlist.v
$(foreach top,$(TOPS),$(eval ANALYSIS_NETLIST_$(top) ?= $$(call extracted,$(top))/netlist.v))
analysis_top_netlist = $(ANALYSIS_NETLIST_$(ANALYSIS_TOP))
corner_spef = $(or $(SPEF_$1_$2),$(call extracted_spef,$1,$2))
analysis_inputs = $(ANALYSIS_NETLIST_fmt_port) $(analysis_top_netlist) \
  $(foreach level,fmt_port $(ANALYSIS_TOP),$(foreach corner,slow typ fast,$(call corner_spef,$(level),$(corner))))

# corners
cell_corner_slow := slow_1p08V_125C
cell_corner_typ := typ_1p20V_25C
cell_corner_fast := fast_1p32V_m40C
sram_corner_slow := slow_1p08V_125C
sram_corner_typ := typ_1p20V_25C
sram_corner_fast := fast_1p32V_m55C
analysis_macros = $(filter-out $(LEVELS),$(sort $(call json,fmt_port,macros) $(call json,$(ANALYSIS_TOP),macros)))
cell_liberty = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(cell_corner_$1).lib
macro_liberty = $(foreach macro,$(analysis_macros),$(PLATFORM_DIR)/lib/$(macro)_$(sram_corner_$1).lib)

# $(call flat-inputs,corner,sdc,partition spef)
flat-inputs = TOP=$(ANALYSIS_TOP) TOP_NETLIST=$(analysis_top_netlist) PORT_NETLIST=$(ANALYSIS_NETLIST_fmt_port) \
  TOP_SPEF=$(call corner_spef,$(ANALYSIS_TOP),$1) PORT_SPEF=$(or $3,$(call corner_spef,fmt_port,$1)) \
  CELL_LIBERTY="$(call cell_liberty,$1)" MACRO_LIBERTY="$(call macro_liberty,$1)" SDC="$2"

# the router's own messages, left out of what a session shows
pnr_messages := -e '^\[' -e '^read ' -e '^wrote ' -e '^generated-by' -e '^Annotated '

# speed grade
# Flat timing and idle power depend on the period, so they run on the one
# layout at the grade that ANALYSIS_GRADE selects. The grade's design
# description gives the bench's period, and the grade's file is read ahead
# of the functional constraints. Shift mode runs at 25 MHz at both grades,
# so its flat timing runs at 115 MHz alone.
ANALYSIS_GRADE ?= 115
$(if $(filter-out 115 125,$(ANALYSIS_GRADE)),$(error ANALYSIS_GRADE is 115 or 125, not $(ANALYSIS_GRADE)))
analysis_design_115 := $(design_$(ANALYSIS_TOP))
analysis_design_125 := designs/$(ANALYSIS_TOP)-125.json
analysis_design := $(analysis_design_$(ANALYSIS_GRADE))
analysis_period := $(shell python3 -c 'import json, sys; print("%.3f" % json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' \
  $(analysis_design))
grade_constraints_125 := constraints/grade_125.sdc
grade_folder := $(if $(filter 125,$(ANALYSIS_GRADE)),-125)

# modes
# the partitions' own crossings follow each mode's constraints
sdc_func := $(grade_constraints_$(ANALYSIS_GRADE)) constraints/squilla_fmt.sdc constraints/squilla_fmt_flat.sdc
sdc_shift := constraints/squilla_fmt_shift.sdc constraints/squilla_fmt_flat.sdc
checks_func := setup hold recovery removal
# Shift mode has no removal check, because the tester holds rst_n still
# while it shifts and the shift constraints drop the hold side of rst_n.
checks_shift := setup hold recovery
# core period of each mode, which a session holds the constraints to
period_func = $(analysis_period)
period_shift := 40.000

flat_dir = $(ANALYSIS_OUT)/flat$(grade_folder)
FLAT_RUNS := func-slow func-fast $(if $(grade_folder),,shift-slow shift-fast)

# $(call flat-session,mode,corner,output stem,sdc,partition spef,period) leaves the exit status in $$status
flat-session = mkdir -p $(dir $3); \
  MODE=$1 CORNER=$2 CHECKS="$(checks_$1)" PATHS=$3.paths PERIOD=$(or $6,$(period_$1)) \
  $(call flat-inputs,$2,$(or $4,$(sdc_$1)),$5) \
  timeout 20m $(ANALYSIS_PNR) scripts/flat_timing.tcl > $3.log 2>&1; status=$$?; \
  grep -v $(pnr_messages) $3.log; \
  if [ $$status -eq 0 ] && ! grep -q '^PASS  flat timing' $3.log; then \
    echo "FAIL  flat timing $1 $2: the log holds no verdict"; status=1; \
  fi

run_mode = $(word 1,$(subst -, ,$1))
run_corner = $(word 2,$(subst -, ,$1))

.PHONY: flat-timing $(addprefix flat-timing-,$(FLAT_RUNS))
flat-timing: $$(analysis_inputs)
	@failed=0; \
	$(foreach run,$(FLAT_RUNS),$(call flat-session,$(call run_mode,$(run)),$(call run_corner,$(run)),$(flat_dir)/$(run)); \
	  [ $$status -eq 0 ] || failed=1;) \
	grep -h -e '^PASS  flat timing' -e '^FAIL  flat timing' $(foreach run,$(FLAT_RUNS),$(flat_dir)/$(run).log); \
	exit $$failed

$(addprefix flat-timing-,$(FLAT_RUNS)): flat-timing-%: $$(analysis_inputs)
	@$(call flat-session,$(call run_mode,$*),$(call run_corner,$*),$(flat_dir)/$*); exit $$status

# idle power
# The bench's idle and workload runs are simulated on the final netlists,
# once to pass the bench and read its measured window, and once more to dump
# every net of the design over that window.
SIMULATOR ?= poppy
PDK_ROOT ?= /opt/pdk
# the specification's idle limit, standard cells against full load
IDLE_LIMIT := 0.15

power_dir = $(ANALYSIS_OUT)/power$(grade_folder)
kit_models = $(PDK_ROOT)/ihp-sg13g2/libs.ref
# the top's bench and package
bench_top = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' $(analysis_design))
bench_defines = $(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
  print(" ".join("-D" + name for name in design.get("defines", []) + design["bench"].get("defines", [])))' $(analysis_design))
bench_files = $(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
  print(" ".join([name for name in design["files"] if name.endswith("_pkg.sv")] + design["bench"]["files"]))' \
  $(analysis_design))

# The flops come from tb/cells, whose delays keep every update behind the
# clock tree as in the timed layout. The kit's models, read as libraries,
# give the other cells.
cell_models = $(wildcard tb/cells/*.v) \
  -v $(kit_models)/sg13g2_stdcell/verilog/sg13g2_stdcell.v -v $(kit_models)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(kit_models)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach macro,$(analysis_macros),$(kit_models)/sg13g2_sram/verilog/$(macro).v)
sequential_cells = sed -En 's/^ *(sg13g2_(s?df|dl[hl])[a-z0-9_]*) .*/\1/p' $1 | sort -u

# $(call simulate,run) with the run's own file list and build folder
simulate = timeout 30m $(SIMULATOR) sim -f $(power_dir)/$1.f --top $(bench_top) --seed 1 -nospecify -DFUNCTIONAL $(bench_defines) \
  --threads $(ANALYSIS_THREADS) --build-threads $(ANALYSIS_THREADS) --cache $(power_dir)/$1.cache +test=$1 +period_ns=$(analysis_period)

.PHONY: activity-idle activity-workload
activity-idle activity-workload: activity-%: $$(analysis_inputs)
	@mkdir -p $(power_dir)
	@for netlist in $(ANALYSIS_NETLIST_fmt_port) $(analysis_top_netlist); do \
	  test -r $$netlist || { echo "FAIL  the $* run: $$netlist cannot be read"; exit 1; }; \
	done
	@for cell in $$($(call sequential_cells,$(ANALYSIS_NETLIST_fmt_port) $(analysis_top_netlist))); do \
	  test -r tb/cells/$$cell.v || { echo "FAIL  the $* run: $$cell has no model in tb/cells and would race the clock tree"; exit 1; }; \
	done
	@printf '%s\n' $(cell_models) $(ANALYSIS_NETLIST_fmt_port) $(analysis_top_netlist) $(bench_files) > $(power_dir)/$*.f
	$(call simulate,$*) > $(power_dir)/$*.bench.log 2>&1 || { tail -20 $(power_dir)/$*.bench.log; exit 1; }
	@grep -q '^BENCH PASS' $(power_dir)/$*.bench.log || { echo "FAIL  the $* run of the final netlists does not pass the bench"; exit 1; }
	@sed -n 's/^FIGURE $*_from_ns //p; s/^FIGURE $*_to_ns //p' $(power_dir)/$*.bench.log | tr '\n' ' ' > $(power_dir)/$*.window
	@test "$$(wc -w < $(power_dir)/$*.window)" -eq 2 || { echo "FAIL  the $* run gives no measured window"; exit 1; }
	$(call simulate,$*) tb/activity_window.sv +activity_vcd=$(power_dir)/$*.vcd \
	  +activity_from_ns=$$(cut -d' ' -f1 $(power_dir)/$*.window) +activity_to_ns=$$(cut -d' ' -f2 $(power_dir)/$*.window) \
	  > $(power_dir)/$*.dump.log 2>&1 || { tail -20 $(power_dir)/$*.dump.log; exit 1; }

# Power comes from the open timer, whose engine sign-off's power check runs.
# The router's own engine read about a fifth less on the same activity.
POWER_TIMER = sta -no_init -no_splash -exit -threads $(ANALYSIS_THREADS)

# $(call power-session,run,activity,window,extra settings) leaves the exit status in $$status
power-session = RUN=$1 ACTIVITY=$2 WINDOW="$$(cat $3)" SCOPE=$(bench_top)/dut RESULT=$(power_dir)/$1.power \
  PERIOD=$(analysis_period) $4 \
  $(call flat-inputs,typ,$(sdc_func)) timeout 30m $(POWER_TIMER) scripts/idle_power.tcl > $(power_dir)/$1.power.log 2>&1; \
  status=$$?; \
  grep -v $(pnr_messages) $(power_dir)/$1.power.log; \
  if [ $$status -eq 0 ] && ! grep -q '^PASS  idle power' $(power_dir)/$1.power.log; then \
    echo "FAIL  idle power, $1 run: the log holds no verdict"; status=1; \
  fi

.PHONY: idle-power
idle-power: activity-workload activity-idle
	@$(call power-session,workload,$(power_dir)/workload.vcd,$(power_dir)/workload.window); exit $$status
	@$(call power-session,idle,$(power_dir)/idle.vcd,$(power_dir)/idle.window,\
	  FULL_LOAD=$(power_dir)/workload.power LIMIT=$(IDLE_LIMIT)); exit $$status

# both measures at the 125 MHz grade, with their own output folders
.PHONY: flat-timing-125 idle-power-125 power-breakdown-125
flat-timing-125 idle-power-125 power-breakdown-125: %-125:
	@$(MAKE) --no-print-directory $* ANALYSIS_GRADE=125

# power breakdown
# The breakdown reads the dumps and windows that the idle-power measure
# leaves, with the same netlists, parasitics and constraints, and runs the
# bench only where a dump is missing or older than the netlists. Typical
# extraction is read at both corners, so the fast corner differs from the
# typical one in its Liberty alone.
POWER_CORNER ?= typ
$(if $(filter-out typ fast,$(POWER_CORNER)),$(error POWER_CORNER is typ or fast, not $(POWER_CORNER)))
breakdown_stem = $(power_dir)/breakdown$(if $(filter idle,$1),-idle)$(if $(filter fast,$(POWER_CORNER)),-fast)

$(power_dir)/workload.vcd $(power_dir)/idle.vcd: $(power_dir)/%.vcd: $$(ANALYSIS_NETLIST_fmt_port) $$(analysis_top_netlist)
	@$(MAKE) --no-print-directory activity-$*

# $(call breakdown-session,run,activity,window,output stem) leaves the exit status in $$status
breakdown-session = RUN=$1 ACTIVITY=$2 WINDOW="$$(cat $3)" SCOPE=$(bench_top)/dut RESULT=$4 CORNER=$(POWER_CORNER) \
  PERIOD=$(analysis_period) $(call flat-inputs,typ,$(sdc_func)) \
  CELL_LIBERTY="$(call cell_liberty,$(POWER_CORNER))" MACRO_LIBERTY="$(call macro_liberty,$(POWER_CORNER))" \
  timeout 60m $(POWER_TIMER) scripts/power_breakdown.tcl > $4.log 2>&1; status=$$?; \
  grep -v $(pnr_messages) $4.log; \
  if [ $$status -eq 0 ] && ! grep -q '^PASS  power breakdown' $4.log; then \
    echo "FAIL  power breakdown, $1 run: the log holds no verdict"; status=1; \
  fi

.PHONY: power-breakdown
power-breakdown: $$(analysis_inputs) $(power_dir)/workload.vcd $(power_dir)/idle.vcd
	@$(call breakdown-session,workload,$(power_dir)/workload.vcd,$(power_dir)/workload.window,$(call breakdown_stem,workload)); \
	  exit $$status
	@$(call breakdown-session,idle,$(power_dir)/idle.vcd,$(power_dir)/idle.window,$(call breakdown_stem,idle)); exit $$status

# checks seen to fail
# Each case gives a check a bad input and passes only when the check fails
# on it for the expected reason.
case_dir = $(ANALYSIS_OUT)/cases

# $(call expect-miss,exit status,log,line that names the miss,case)
expect-miss = if [ $$status -eq $1 ] && grep -q $3 $2; then \
    echo "PASS  $4 fails as it must"; \
  else \
    echo "FAIL  $4 was not caught (exit $$status)"; exit 1; \
  fi

ANALYSIS_CASES := flat-timing-case-hold flat-timing-case-chain flat-timing-case-spef flat-timing-case-grade \
  idle-power-case-dump idle-power-case-limit power-breakdown-case-dump
.PHONY: analysis-cases $(ANALYSIS_CASES)
analysis-cases: $(ANALYSIS_CASES)

flat-timing-case-hold: $$(analysis_inputs)
	@mkdir -p $(case_dir)
	@cat $(sdc_func) tests/cases/flat_timing_hold_margin.sdc > $(case_dir)/hold_margin.sdc
	@$(call flat-session,func,fast,$(case_dir)/hold_margin,$(case_dir)/hold_margin.sdc); \
	  $(call expect-miss,1,$(case_dir)/hold_margin.log,'^hold .*FAIL$$',flat timing with a hold margin past the layout)

flat-timing-case-chain: $$(analysis_inputs)
	@mkdir -p $(case_dir)
	@cat $(sdc_func) tests/cases/flat_timing_chain_root.sdc > $(case_dir)/chain_root.sdc
	@$(call flat-session,func,slow,$(case_dir)/chain_root,$(case_dir)/chain_root.sdc); \
	  $(call expect-miss,1,$(case_dir)/chain_root.log,'^chains .* across roots  FAIL$$',flat timing with a chain input against another root)

flat-timing-case-spef: $$(analysis_inputs)
	@mkdir -p $(case_dir)
	@awk -f tests/cases/spef_drop_clock_nets.awk $(call corner_spef,fmt_port,slow) > $(case_dir)/no_clock_nets.spef
	@$(call flat-session,func,slow,$(case_dir)/no_clock_nets,,$(case_dir)/no_clock_nets.spef); \
	  $(call expect-miss,2,$(case_dir)/no_clock_nets.log,'loaded nets have no parasitics',flat timing without the partition clock nets)

# the 115 MHz constraints in a run at the 125 MHz grade's period
flat-timing-case-grade: $$(analysis_inputs)
	@mkdir -p $(case_dir)
	@$(call flat-session,func,slow,$(case_dir)/grade,$(filter-out $(grade_constraints_125),$(sdc_func)),,8.000); \
	  $(call expect-miss,2,$(case_dir)/grade.log,'core_clk has a period of 8.695[0-9]* ns. not the grade.s 8.000 ns',flat \
	  timing at 125 MHz without the grade file)

idle-power-case-dump: activity-workload activity-idle
	@mkdir -p $(case_dir)
	@awk -f tests/cases/cut_dump.awk $(power_dir)/idle.vcd $(power_dir)/idle.vcd > $(case_dir)/idle_cut.vcd
	@$(call power-session,workload,$(power_dir)/workload.vcd,$(power_dir)/workload.window); exit $$status
	@$(call power-session,cut,$(case_dir)/idle_cut.vcd,$(power_dir)/idle.window,\
	  FULL_LOAD=$(power_dir)/workload.power LIMIT=$(IDLE_LIMIT)); \
	  $(call expect-miss,1,$(power_dir)/cut.power.log,'^dump from .*FAIL$$',idle power from a dump cut short)

idle-power-case-limit: activity-workload
	@$(call power-session,workload,$(power_dir)/workload.vcd,$(power_dir)/workload.window); exit $$status
	@$(call power-session,full,$(power_dir)/workload.vcd,$(power_dir)/workload.window,\
	  FULL_LOAD=$(power_dir)/workload.power LIMIT=$(IDLE_LIMIT)); \
	  $(call expect-miss,1,$(power_dir)/full.power.log,'^idle .* limit .*FAIL$$',idle power with the full-load activity)

power-breakdown-case-dump: $$(analysis_inputs) $(power_dir)/idle.vcd
	@mkdir -p $(case_dir)
	@awk -f tests/cases/cut_dump.awk $(power_dir)/idle.vcd $(power_dir)/idle.vcd > $(case_dir)/breakdown_cut.vcd
	@$(call breakdown-session,idle,$(case_dir)/breakdown_cut.vcd,$(power_dir)/idle.window,$(case_dir)/breakdown_cut); \
	  $(call expect-miss,1,$(case_dir)/breakdown_cut.log,'^dump from .*FAIL$$',power breakdown from a dump cut short)
