FLOW_HOME ?= /opt/orfs/flow
# Python with KLayout's module, for the layout scripts
PYTHON_EXE ?= python3
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
BUILD := build
LEVELS := fmt_port squilla_fmt squilla_fmt_1k
# the tops, which place the partition
TOPS = $(filter-out fmt_port,$(LEVELS))
STAGES := synth floorplan globalplace place cts route final abstract

.PHONY: all
all: final abstract

.SECONDEXPANSION:
.DELETE_ON_ERROR:
.PHONY: FORCE
FORCE:

# levels
# The partition is hardened once and placed four times, so the top's synthesis
# takes it as a black box and the top's floorplan reads its views.
design_fmt_port := designs/fmt_port.json
design_squilla_fmt := design.json
blackboxes_squilla_fmt := fmt_port

# The 1K derivative is the same top read with its configuration's define. It
# places the same partition and reads the top's constraints.
design_squilla_fmt_1k := designs/squilla_fmt_1k.json
blackboxes_squilla_fmt_1k := fmt_port
constraints_squilla_fmt_1k := squilla_fmt

json = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1])).get(sys.argv[2], ""); print(" ".join(value) if isinstance(value, list) else value)' $(design_$1) $2)

stdcell_lib := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
PLATFORM_DONT_USE := $(shell printf 'include $(PLATFORM_DIR)/config.mk\n$$(info $$(DONT_USE_CELLS))\nprint:;@:\n' | \
  MAKEFLAGS= $(MAKE) -s --no-print-directory -f - PLATFORM_DIR=$(PLATFORM_DIR) print)

define level-variables
top_$1 := $$(call json,$1,top)
rtl_$1 := $$(call json,$1,files)
defines_$1 := $$(call json,$1,defines)
constraints_$1 ?= $1
macro_libs_$1 := $$(wildcard $$(foreach macro,$$(call json,$1,macros),$(PLATFORM_DIR)/lib/$$(macro)_slow_1p08V_125C.lib))
endef
$(foreach level,$(LEVELS),$(eval $(call level-variables,$(level))))

# speed grade
# Release 2.0 builds each level at the 125 MHz grade: the flow reads the
# grade's file ahead of the level's functional constraints, from a copy of
# both in the level's build folder, and the 115 MHz grade is signed off on
# the same layouts. SPEED_GRADE=115 builds at the 115 MHz grade, at which
# the layouts of release 1.2 and earlier were built.
SPEED_GRADE ?= 125
$(if $(filter-out 115 125,$(SPEED_GRADE)),$(error SPEED_GRADE is 115 or 125, not $(SPEED_GRADE)))
grade_sdc := constraints/grade_$(SPEED_GRADE).sdc
$(foreach level,$(LEVELS),$(eval sdc_$(level) := $(BUILD)/$(level)/grade.sdc))

define grade-rule
$(BUILD)/$1/grade.sdc: $(grade_sdc) constraints/$(constraints_$1).sdc
	@mkdir -p $$(@D)
	cat $$^ > $$@
endef
$(foreach level,$(LEVELS),$(eval $(call grade-rule,$(level))))

# spare groups of each level's plan, as the specification gives them
SPARE_GROUPS_fmt_port := 34
SPARE_GROUPS_squilla_fmt := 47
SPARE_GROUPS_squilla_fmt_1k := 75

# The last database of the CI flow at each level: the partition is placed
# globally, the top is synthesized only.
ci_database_fmt_port := $(BUILD)/fmt_port/3_3_place_gp.odb
ci_database_squilla_fmt := $(BUILD)/squilla_fmt/synth.v
ci_database_squilla_fmt_1k := $(BUILD)/squilla_fmt_1k/synth.v

# layouts that the checks read
# FINAL_LEVEL moves the final folder of a single level.
$(foreach level,$(LEVELS),$(eval FINAL_$(level) ?= $(BUILD)/$(level)))
final_views = $(addprefix $(FINAL_$1)/$(top_$1),.lef _slow.lib _typ.lib _fast.lib)

include tools/flow.mk
include tools/sim.mk
include tools/measure.mk
include tools/analysis.mk

# content stamps
# A stage's stamp holds the sums of its inputs and is rewritten only when they
# change, so a stage is redone when the content of its inputs changes, not when
# their dates do.
define stamp
	@mkdir -p $(@D)
	@sha256sum $1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# the stock flow, with the level's settings and its databases in build/LEVEL
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/$1/config.mk) \
  WORK_HOME=$(abspath $(BUILD)/$1) \
  RESULTS_DIR=$(abspath $(BUILD)/$1) \
  LOG_DIR=$(abspath $(BUILD)/$1/logs) \
  REPORTS_DIR=$(abspath $(BUILD)/$1/reports) \
  OBJECTS_DIR=$(abspath $(BUILD)/$1/objects) \
  SYNTH_NETLIST_FILES=$(abspath $(BUILD)/$1/synth.v) \
  NUM_CORES=$(PNR_THREADS) $(PNR_ARGS) SDC_FILE=$(abspath $(sdc_$1)) \
  $(if $(blackboxes_$1),PORT_RESULTS=$(abspath $(BUILD)/fmt_port)) $2

# settings that name a stage's own scripts
hooks = $(foreach step,$1,PRE_$(step)_TCL POST_$(step)_TCL)
hooks_floorplan := FOOTPRINT_TCL IO_CONSTRAINTS MACRO_PLACEMENT MACRO_PLACEMENT_TCL PDN_TCL TAPCELL_TCL MAKE_TRACKS \
  $(call hooks,SYNTH FLOORPLAN MACRO_PLACE TAPCELL PDN)
hooks_globalplace := $(call hooks,GLOBAL_PLACE_SKIP_IO IO_PLACEMENT GLOBAL_PLACE)
hooks_place := $(call hooks,RESIZE DETAIL_PLACE)
hooks_cts := $(call hooks,CTS)
hooks_route := FASTROUTE_TCL $(call hooks,GLOBAL_ROUTE DETAIL_ROUTE FILLCELL)
hooks_final := $(call hooks,DENSITY_FILL FINAL_REPORT)
hooks_all := $(foreach stage,floorplan globalplace place cts route final,$(hooks_$(stage)))

# project files that a level's settings name for these stages, read from the
# flow once a run as NAME=FILE,FILE words
comma := ,
settings = $(or $(settings_$1),$(eval settings_$1 := $(shell $(call orfs,$1,$(addprefix print-,$(hooks_all))) 2>/dev/null | \
  sed -n 's/^\([A-Z_]*\): */\1=/p' | tr ' ' ',' | tr '\n' ' '))$(settings_$1))
named_files = $(filter-out /%,$(patsubst $(CURDIR)/%,%,$(abspath $(subst $(comma), ,\
  $(foreach name,$2,$(patsubst $(name)=%,%,$(filter $(name)=%,$(call settings,$1))))))))

# The derivative's hooks source the scripts of squilla_fmt that serve both.
flow_shared_squilla_fmt_1k := flow/squilla_fmt/config.mk flow/squilla_fmt/*.tcl

# The scripts that no setting names, such as procedures that hooks source,
# count for every stage, since a stage whose input database comes out the
# same would not be redone otherwise. The settings, the level's and the
# tools', count for every stage too, since most of them steer one stage
# alone. A top reads its constraints again after the tree, where its scan
# budgets take the tree's arrivals, so its constraints count for that stage
# too. The partition, whose layout the release keeps, is left as it is.
stage_files = flow/$1/config.mk tools/flow.mk $(if $(filter floorplan,$2),$(sdc_$1) constraints/$(constraints_$1)_shift.sdc) \
  $(if $(and $(filter cts,$2),$(blackboxes_$1)),$(sdc_$1)) \
  $(filter-out flow/$1/config.mk $(call named_files,$1,$(hooks_all)),$(wildcard flow/$1/* flow/common/* $(flow_shared_$1))) \
  $(call named_files,$1,$(hooks_$2))

# $(call pnr-stage,level,stage,previous,product,flow targets,other inputs)
# The constraints that the flow carries with a database, and the shared hook
# scripts that the level's hooks source, count as inputs too.
define pnr-stage
$(BUILD)/$1/$2.stamp: FORCE $3 $6
	$$(call stamp,$3 $$(wildcard $(patsubst %.odb,%.sdc,$3) $(BUILD)/$1/2_floorplan.sdc flow/common/*.tcl) $6 $$(call stage_files,$1,$2))
$4: $(BUILD)/$1/$2.stamp
	$$(call orfs,$1,$5)
.PHONY: $2-$1
$2-$1: $4
endef

define level-rules
$(BUILD)/$1/synth.stamp: FORCE $(sdc_$1)
	$$(call stamp,$(design_$1) $(rtl_$1) $(sdc_$1) tools/synth.tcl)
$(BUILD)/$1/synth.v: $(BUILD)/$1/synth.stamp
	$$(call synthesize,$1)
.PHONY: synth-$1
synth-$1: $(BUILD)/$1/synth.v

$(call pnr-stage,$1,floorplan,$(BUILD)/$1/synth.v,$(BUILD)/$1/2_floorplan.odb,do-yosys do-1_synth do-floorplan,$(views_needed_$1))
$(call pnr-stage,$1,globalplace,$(BUILD)/$1/2_floorplan.odb,$(BUILD)/$1/3_3_place_gp.odb,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
$(call pnr-stage,$1,place,$(BUILD)/$1/3_3_place_gp.odb,$(BUILD)/$1/3_place.odb,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
$(call pnr-stage,$1,cts,$(BUILD)/$1/3_place.odb,$(BUILD)/$1/4_cts.odb,do-cts)
$(call pnr-stage,$1,route,$(BUILD)/$1/4_cts.odb,$(BUILD)/$1/5_route.odb,do-route)
$(call pnr-stage,$1,final,$(BUILD)/$1/5_route.odb,$(BUILD)/$1/6_final.gds,do-finish do-gds,$(layouts_needed_$1))

$(BUILD)/$1/%.def: $(BUILD)/$1/%.odb
	$$(call write-def,$$<,$$@)

# the final database comes with the GDS
$(BUILD)/$1/6_final.odb: $(BUILD)/$1/6_final.gds ;
endef

# Timing views come from the final layout, one corner a session with that
# corner's parasitics, and from the functional constraints without drivers
# and case analysis: the driving cell would count into every arc, and the top
# times both modes on these views.
# $(call abstract-rules,level,constraints)
define abstract-rules
$(BUILD)/$1/abstract.stamp: FORCE $(BUILD)/$1/6_final.gds
	$$(call stamp,$(BUILD)/$1/6_final.gds $2)
$(views_$1) &: $(BUILD)/$1/abstract.stamp
	rm -rf $(BUILD)/$1/views
	mkdir -p $(BUILD)/$1/views
	ln -s ../6_final.odb $(BUILD)/$1/views/
	grep -v -e '^set_driving_cell' -e '^set_case_analysis' $2 > $(BUILD)/$1/views/6_final.sdc
	$$(foreach corner,slow typ fast,test -s $(BUILD)/$1/6_final_$$(corner).spef && \
	  ln -sf ../6_final_$$(corner).spef $(BUILD)/$1/views/6_final.spef && \
	  $$(call orfs,$1,RESULTS_DIR=$(abspath $(BUILD)/$1/views) CORNERS=$$(corner) do-generate_abstract) &&) true
	cp $(BUILD)/$1/views/$(top_$1)_*.lib $(BUILD)/$1/views/$(top_$1).lef $(BUILD)/$1/
.PHONY: abstract-$1
abstract-$1: $(views_$1)
endef

views = $(addprefix $(BUILD)/$1/$(top_$1),.lef _slow.lib _typ.lib _fast.lib)
$(foreach level,$(LEVELS),$(eval views_$(level) := $(call views,$(level))))
views_needed_squilla_fmt := $(views_fmt_port)
layouts_needed_squilla_fmt := $(BUILD)/fmt_port/6_final.gds
views_needed_squilla_fmt_1k := $(views_fmt_port)
layouts_needed_squilla_fmt_1k := $(BUILD)/fmt_port/6_final.gds
$(foreach level,$(LEVELS),$(eval $(call level-rules,$(level))))
$(foreach level,$(LEVELS),$(eval $(call abstract-rules,$(level),constraints/$(constraints_$(level)).sdc)))

$(foreach stage,$(STAGES),$(eval .PHONY: $(stage))$(eval $(stage): $(addprefix $(stage)-,$(LEVELS))))

# worst path of each class
# The worst setup path of each class at the slow corner, and removal and
# hold at the fast one, on the placed layout and after the tree, with the
# flow's own estimates. trial-125 builds both levels with the 125 MHz
# constraints in a folder of their own, the top on that partition's views,
# and reads them at placement, after the tree and routed.
# final-classes-115 and final-classes-125 read the final layouts, with the
# flow's extraction, at each grade.
PATH_CLASS_STAGES ?= 3_place 4_cts
TRIAL_125 := $(BUILD)/g125
CLASS_SDC_fmt_port ?=
CLASS_SDC_squilla_fmt ?=
CLASS_SDC_squilla_fmt_1k ?=
CLASS_TAG ?=

.PHONY: path-classes-% trial-125 final-classes-115 final-classes-125
path-classes-%: $(BUILD)/%/4_cts.odb
	$(foreach stage,$(PATH_CLASS_STAGES),$(call orfs,$*,RUN_SCRIPT=$(abspath scripts/path_classes.tcl) \
	  RUN_LOG_NAME_STEM=classes_$(stage)$(CLASS_TAG) CLASS_STAGE=$(stage) \
	  $(if $(CLASS_SDC_$*),CLASS_SDC="$(abspath $(CLASS_SDC_$*))") run) > $(BUILD)/$*/classes_$(stage)$(CLASS_TAG).txt 2>&1 \
	  || { tail -20 $(BUILD)/$*/classes_$(stage)$(CLASS_TAG).txt; exit 1; };) true
	@$(foreach stage,$(PATH_CLASS_STAGES),echo "$* $(stage)$(CLASS_TAG)"; grep '^CLASS' $(BUILD)/$*/classes_$(stage)$(CLASS_TAG).txt;)

final-classes-115 final-classes-125: final-classes-%: $(foreach level,$(LEVELS),$(BUILD)/$(level)/6_final.gds)
	$(MAKE) --no-print-directory PATH_CLASS_STAGES=6_final CLASS_TAG=_$* \
	  $(foreach level,$(LEVELS),CLASS_SDC_$(level)="constraints/grade_$*.sdc constraints/$(constraints_$(level)).sdc") \
	  $(addprefix path-classes-,$(LEVELS))

trial-125:
	$(MAKE) --no-print-directory SPEED_GRADE=125 BUILD=$(TRIAL_125) PATH_CLASS_STAGES="3_place 4_cts 6_final" \
	  final abstract-fmt_port $(addprefix path-classes-,$(LEVELS))

# partition budgets
# Each top holds its share of the partition's budgets in its own constraints.
# The check reads the top's arrivals at the partition pins from the whole
# paths at each grade, the budgets from the table that the constraints read,
# checked against the partition's own constraints, and fails on any arrival
# beyond its budget. TOP selects one top, every top unless given.
TOP ?=
PARTITION_BUDGET_TOPS = $(TOPS)
BUDGET_GRADES := 115 125
budget_sdc = $(abspath constraints/grade_$2.sdc constraints/squilla_fmt.sdc $3)

# $(call partition-budget-run,level,grade,log,extra constraints) leaves the exit status in $$status
partition-budget-run = $(call orfs,$1,RUN_SCRIPT=$(abspath scripts/partition_budgets.tcl) \
  RUN_LOG_NAME_STEM=$(basename $(notdir $3)) BUDGET_SDC="$(call budget_sdc,$1,$2,$4)" BUDGET_LEVEL=$1 BUDGET_GRADE=$2 \
  PARTITION_SDC=$(abspath constraints/fmt_port.sdc) run) > $3 2>&1; status=$$?; \
  grep -e '^BUDGET' -e '^PASS' -e '^FAIL' $3; \
  if [ $$status -eq 0 ] && ! grep -q '^PASS  partition budgets' $3; then echo "FAIL  $3 holds no verdict"; status=1; fi

.PHONY: partition-budgets partition-budgets-case
partition-budgets: $(addprefix partition-budgets-,$(or $(TOP),$(PARTITION_BUDGET_TOPS)))

partition-budgets-%: $(BUILD)/%/6_final.gds
	@failed=0; \
	$(foreach grade,$(BUDGET_GRADES),$(call partition-budget-run,$*,$(grade),$(BUILD)/$*/partition_budgets_$(grade).txt); \
	  [ $$status -eq 0 ] || failed=1;) \
	exit $$failed

# The case delays port_clk1 by 1 ns at its block pin, which moves every
# chain input of partition 1 on that root 1 ns later.
partition-budgets-case: $(BUILD)/squilla_fmt/6_final.gds
	@$(call partition-budget-run,squilla_fmt,125,$(BUILD)/squilla_fmt/partition_budgets_case.txt,\
	  tests/cases/partition_budget_late_port_clock.sdc) >/dev/null; \
	if [ $$status -ne 0 ] && grep -q '^BUDGET u_port1 scan inputs .* FAIL$$' $(BUILD)/squilla_fmt/partition_budgets_case.txt \
	    && grep -q '^FAIL  partition budgets of squilla_fmt at 125 MHz: [0-9]* arrivals beyond' \
	      $(BUILD)/squilla_fmt/partition_budgets_case.txt; then \
	  echo "PASS  partition budgets with port_clk1 late at the block pin fail as they must"; \
	else \
	  echo "FAIL  partition budgets with port_clk1 late at the block pin were not caught (exit $$status)"; exit 1; \
	fi

# parasitics as sign-off extracts them
# Flat timing, the clock reports and idle power read each final layout
# extracted with the kit's rules and cut resistances. Each corner's file has
# the capacitance of sign-off's corners: 1.12 times nominal for maximum RC at
# the slow corner and 0.88 times for minimum RC at the fast one.
EXTRACT_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
EXTRACT_CUT_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
extract_corners := slow typ fast
extract_scale_slow := 1.12
extract_scale_typ := 1
extract_scale_fast := 0.88
extract_scales := $(foreach corner,$(extract_corners),$(corner) $(extract_scale_$(corner)))
extract_lefs = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(filter-out $(LEVELS),$(call json,$1,macros)),$(PLATFORM_DIR)/lef/$(macro).lef) \
  $(foreach partition,$(blackboxes_$1),$(FINAL_$(partition))/$(partition).lef)
final_folder = $(or $(FINAL_$1),$(BUILD)/$1)
extracted = $(call final_folder,$1)/extracted
extracted_spef = $(call extracted,$1)/$2.spef

define extract-rules
$(call extracted,$1)/stamp: FORCE $(call final_folder,$1)/6_final.def
	@mkdir -p $$(@D)
	@{ sha256sum $(call final_folder,$1)/6_final.def $(call extract_lefs,$1) $(EXTRACT_RULES) $(EXTRACT_CUT_LEF) \
	  scripts/extract_parasitics.tcl && echo "$(extract_scales)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
$(call extracted,$1)/netlist.v $(foreach corner,$(extract_corners),$(call extracted_spef,$1,$(corner))) &: $(call extracted,$1)/stamp
	EXTRACT_DEF=$(call final_folder,$1)/6_final.def EXTRACT_LEFS="$(call extract_lefs,$1)" EXTRACT_TOP=$(top_$1) \
	  EXTRACT_RULES=$(EXTRACT_RULES) EXTRACT_CUT_LEF=$(EXTRACT_CUT_LEF) EXTRACT_SCALES="$(extract_scales)" \
	  EXTRACT_OUT=$(call extracted,$1) timeout 30m openroad -no_init -no_splash -exit -threads $(ANALYSIS_THREADS) \
	  scripts/extract_parasitics.tcl > $(call extracted,$1)/extract.log 2>&1 || { tail -20 $(call extracted,$1)/extract.log; exit 1; }
.PHONY: extract-$1
extract-$1: $(call extracted,$1)/netlist.v
endef
$(foreach level,$(LEVELS),$(eval $(call extract-rules,$(level))))

# layout pictures of the final layouts, for runs/ and the README, with each
# spare group outlined
picture_lefs_fmt_port := $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
picture_lefs_squilla_fmt := $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(BUILD)/fmt_port/fmt_port.lef
picture_lefs_squilla_fmt_1k := $(picture_lefs_squilla_fmt)
picture_resolution_fmt_port := 2.0
picture_resolution_squilla_fmt := 3.5
picture_resolution_squilla_fmt_1k := 3.5

$(BUILD)/%/6_final.png: $(BUILD)/%/6_final.def
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) LAYOUT_DEF=$< LAYOUT_LEFS="$(picture_lefs_$*)" LAYOUT_PNG=$@ \
	  LAYOUT_RESOLUTION=$(picture_resolution_$*) openroad -no_init -exit scripts/layout_picture.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }
	python3 scripts/mark_groups.py $@ $< $(picture_resolution_$*) 'spare_(\d+)_.*' >> $@.log

.PHONY: pictures
pictures: $(foreach level,$(LEVELS),$(BUILD)/$(level)/6_final.png)

# hand-off views
# The views of both levels go to build/handoff/LEVEL with a manifest, and
# handoff-check reads each one back with the tools that chip integration
# uses. The partition's LEF and Liberty are those that the top was built
# and signed off with, so they are copied and not written again.
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff-work
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
# Each grade's constraints are the grade's file read ahead of the level's:
# the functional ones differ in periods and uncertainty, and the shift ones,
# at 25 MHz on every root, are the same at both grades.
HANDOFF_GRADES := 115 125
# levels whose views are handed off
HANDOFF_LEVELS = $(LEVELS)
handoff_period_115 := 8.695
handoff_period_125 := 8.000
HANDOFF_RULES ?= $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Sign-off reads one extraction at every corner and scales its capacitance
# by the SPEF's unit, 12% up at the slow corner and 12% down at the fast one.
handoff_c_unit_slow := 1.12
handoff_c_unit_typ := 1
handoff_c_unit_fast := 0.88

handoff_cell_corner_slow := slow_1p08V_125C
handoff_cell_corner_typ := typ_1p20V_25C
handoff_cell_corner_fast := fast_1p32V_m40C
handoff_sram_corner_slow := slow_1p08V_125C
handoff_sram_corner_typ := typ_1p20V_25C
handoff_sram_corner_fast := fast_1p32V_m55C

# Timing views are written from the functional constraints without drivers
# and case analysis: the driving cell would count into every arc, and the
# user times both modes on the same views. A top's views time its whole
# paths through the partitions, as its hand-off constraints do (below).
handoff-view-constraints = grep -v -e '^set_driving_cell' -e '^set_case_analysis' constraints/$(constraints_$1).sdc | \
  $(handoff_inline)

handoff_files = $(addprefix $(HANDOFF)/$1/$1,.gds .lef .v _physical.v _pins.rst _spares.csv \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),_$(mode)_$(grade).sdc)))

# pin groups of the outline tables
handoff_pin_groups_fmt_port := core_clk port_clk rst_n test_mode scan_en 'link_*' 'cfg_*' 'scan_in*' 'scan_out*' \
  'ser_data*' 'ser_mask*'
handoff_pin_groups_squilla_fmt := core_clk 'port_clk*' rst_n test_mode scan_en 's_axi_*' 'vec_*' cfg_clk_phase \
  'scan_in*' 'scan_out*' 'ser0_*' 'ser1_*' 'ser2_*' 'ser3_*'
handoff_pin_groups_squilla_fmt_1k := $(handoff_pin_groups_squilla_fmt)

# The top's constraints bound its share of each partition budget at pins
# inside the block, for its own repairs, and cut the paths at the partitions'
# inputs there. A user times the block's whole paths through the partitions'
# views, as flat timing does, so each hand-off file holds the switch that
# leaves those bounds out (::whole_paths) in place of the line that reads the
# budget table, and a note that says so. The bounds also name pins that a
# timer other than the flow's takes as neither start nor end points: the
# views' unread inputs, and partition outputs, from which only the flow's
# timer starts a bound (-probe).
handoff_sourced := constraints/fmt_port_budgets.tcl constraints/handoff_whole_paths.tcl
handoff_inline = sed -e '/^source constraints\/fmt_port_budgets.tcl/{r constraints/handoff_whole_paths.tcl' -e 'd;}'

define handoff-level
$(HANDOFF)/$1/$1.gds: $(FINAL_$1)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(foreach grade,$(HANDOFF_GRADES),$(HANDOFF)/$1/$1_func_$(grade).sdc): $(HANDOFF)/$1/$1_func_%.sdc: \
  constraints/grade_%.sdc constraints/$(constraints_$1).sdc $(handoff_sourced)
	@mkdir -p $$(@D)
	cat constraints/grade_$$*.sdc constraints/$(constraints_$1).sdc | $(handoff_inline) > $$@

$(foreach grade,$(HANDOFF_GRADES),$(HANDOFF)/$1/$1_shift_$(grade).sdc): constraints/$(constraints_$1)_shift.sdc $(handoff_sourced)
	@mkdir -p $$(@D)
	$(handoff_inline) $$< > $$@

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$1/$1_$(corner).spef): $(HANDOFF)/$1/$1_%.spef: $(HANDOFF_WORK)/$1/extracted.spef
	@mkdir -p $$(@D)
	@grep -q '^\*C_UNIT 1 PF$$$$' $$< || { echo "FAIL  $$< gives no capacitance unit of 1 PF"; exit 1; }
	sed '0,/^\*C_UNIT 1 PF$$$$/s//*C_UNIT $$(handoff_c_unit_$$*) PF/' $$< > $$@

$(HANDOFF)/$1/$1_pins.rst: $(HANDOFF)/$1/$1.lef scripts/lef_pins.py
	python3 scripts/lef_pins.py $$< $(handoff_pin_groups_$1) > $$@

.PHONY: handoff-$1
handoff-$1: $(call handoff_files,$1)
endef
$(foreach level,$(LEVELS),$(eval $(call handoff-level,$(level))))

$(addprefix $(HANDOFF)/fmt_port/,$(notdir $(views_fmt_port))): $(HANDOFF)/fmt_port/%: $(FINAL_fmt_port)/%
	@mkdir -p $(@D)
	cp $< $@

include tools/handoff.mk

$(HANDOFF)/manifest.csv: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level))) scripts/handoff_manifest.py
	@mkdir -p $(HANDOFF_WORK)
	python3 scripts/handoff_manifest.py $(HANDOFF) $(HANDOFF_LEVELS) > $(HANDOFF_WORK)/manifest.csv
	mv $(HANDOFF_WORK)/manifest.csv $@

.PHONY: handoff
handoff: $(HANDOFF)/manifest.csv

# read-back of the views
# Each view is read once by the tool that will use it: LEF and Liberty by
# the timer with a netlist that places the block (the top's own netlist for
# the partition, two copies on a chip netlist for the top), each SDC against
# the level's netlist, each SPEF by the timer with the netlist that holds the
# physical cells, whose antenna diodes it names, and the GDS by KLayout.
HANDOFF_CHECK_OUT := $(BUILD)/handoff-check
handoff_timer = timeout 20m openroad -exit -no_init scripts/handoff_check.tcl
PLATFORM_GDS_ALLOW_EMPTY = $(shell printf 'include $(PLATFORM_DIR)/config.mk\n$$(info $$(GDS_ALLOW_EMPTY))\nprint:;@:\n' | \
  MAKEFLAGS= $(MAKE) -s --no-print-directory -f - PLATFORM_DIR=$(PLATFORM_DIR) print)

handoff_macros = $(filter-out $(LEVELS),$(call json,$1,macros))
handoff_partitions = $(filter $(LEVELS),$(call json,$1,macros))
handoff_kit_lefs = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(handoff_macros),$(PLATFORM_DIR)/lef/$(macro).lef)
handoff_kit_liberty = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(handoff_cell_corner_$2).lib \
  $(foreach macro,$(handoff_macros),$(PLATFORM_DIR)/lib/$(macro)_$(handoff_sram_corner_$2).lib)
handoff_cell_lefs = $(handoff_kit_lefs) $(foreach partition,$(handoff_partitions),$(HANDOFF)/$(partition)/$(partition).lef)
handoff_cell_liberty = $(handoff_kit_liberty) \
  $(foreach partition,$(handoff_partitions),$(HANDOFF)/$(partition)/$(partition)_$2.lib)

# The partition is read in the top's netlist under the top's constraints,
# and the top in a chip netlist of two copies, clocked at its clock pins.
handoff_user_fmt_port = USER_NETLIST=$(HANDOFF)/squilla_fmt/squilla_fmt.v USER_TOP=squilla_fmt \
  USER_SDC=$(HANDOFF)/squilla_fmt/squilla_fmt_func_$3.sdc CELL_LEFS="$(call handoff_kit_lefs,squilla_fmt)" \
  CELL_LIBERTY="$(call handoff_kit_liberty,squilla_fmt,$2)"
define handoff-user-top
handoff_user_$1 = USER_NETLIST=$(HANDOFF_CHECK_OUT)/$1/$1_chip.v USER_TOP=$1_chip \
  CELL_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef" \
  CELL_LIBERTY="$(PLATFORM_DIR)/lib/sg13g2_stdcell_$$(handoff_cell_corner_$$2).lib"
endef
$(foreach top,$(TOPS),$(eval $(call handoff-user-top,$(top))))

# $(call handoff-views,level,corner,liberty,lef,log,grade)
# The views are read at each grade: the partition under the top's
# functional constraints of the grade, the top clocked at the grade's period.
handoff-views = CHECK=views BLOCK=$1 CORNER=$2 BLOCK_LIBERTY=$3 BLOCK_LEF=$4 PORTS=$(HANDOFF_CHECK_OUT)/$1/$1.ports \
  PERIOD=$(handoff_period_$6) $(call handoff_user_$1,,$2,$6) $(handoff_timer) > $5 2>&1
# $(call handoff-constraints,level,sdc,log)
handoff-constraints = CHECK=constraints NETLIST=$(HANDOFF)/$1/$1.v TOP=$1 SDC=$2 \
  CELL_LEFS="$(call handoff_cell_lefs,$1)" CELL_LIBERTY="$(call handoff_cell_liberty,$1,slow)" $(handoff_timer) > $3 2>&1
# $(call handoff-parasitics,level,corner,spef,log)
handoff-parasitics = CHECK=parasitics NETLIST=$(HANDOFF)/$1/$1_physical.v TOP=$1 CORNER=$2 SPEF=$3 \
  C_UNIT=$(handoff_c_unit_$2) CELL_LEFS="$(call handoff_cell_lefs,$1)" CELL_LIBERTY="$(call handoff_cell_liberty,$1,$2)" \
  $(handoff_timer) > $4 2>&1
# $(call handoff-gds,level,gds,lef,log)
handoff-gds = $(PYTHON_EXE) scripts/handoff_gds.py $2 $3 '$(PLATFORM_GDS_ALLOW_EMPTY)' \
  $(call handoff_macros,$1) $(call handoff_partitions,$1) > $4 2>&1

# $(call handoff-spares,level,list,log)
handoff-spares = python3 scripts/handoff_spares.py $2 $(HANDOFF)/$1/$1.v $(FINAL_$1)/6_final.def > $3 2>&1

# $(call handoff-ports,level) lists the netlist's ports, and writes the chip netlist of the
# level that holds the partitions
handoff-ports = mkdir -p $(HANDOFF_CHECK_OUT)/$1 && python3 scripts/verilog_ports.py $(HANDOFF)/$1/$1.v $1 \
  $(HANDOFF_CHECK_OUT)/$1/$1.ports $(if $(call handoff_partitions,$1),$(HANDOFF_CHECK_OUT)/$1/$1_chip.v 2)

# $(call handoff-show,log) prints a session's verdicts and leaves its exit status in $$status
handoff-show = status=$$?; grep -E '^(PASS|FAIL)' $1; \
  if [ $$status -eq 0 ] && ! grep -q '^PASS' $1; then echo "FAIL  $1 holds no verdict"; status=1; fi; \
  [ $$status -eq 0 ] || failed=1

define handoff-check-level
.PHONY: handoff-check-$1
handoff-check-$1: handoff $(FINAL_$1)/6_final.def
	@$$(call handoff-ports,$1)
	@failed=0; \
	$(foreach grade,$(HANDOFF_GRADES),$(foreach corner,$(HANDOFF_CORNERS),echo "views $1 $(corner) at $(grade) MHz"; \
	  $$(call handoff-views,$1,$(corner),$(HANDOFF)/$1/$1_$(corner).lib,$(HANDOFF)/$1/$1.lef,\
	    $(HANDOFF_CHECK_OUT)/$1/views_$(corner)_$(grade).log,$(grade)); \
	  $$(call handoff-show,$(HANDOFF_CHECK_OUT)/$1/views_$(corner)_$(grade).log);)) \
	$(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),echo "constraints $1 $(mode) at $(grade) MHz"; \
	  $$(call handoff-constraints,$1,$(HANDOFF)/$1/$1_$(mode)_$(grade).sdc,$(HANDOFF_CHECK_OUT)/$1/constraints_$(mode)_$(grade).log); \
	  $$(call handoff-show,$(HANDOFF_CHECK_OUT)/$1/constraints_$(mode)_$(grade).log);)) \
	$(foreach corner,$(HANDOFF_CORNERS),echo "parasitics $1 $(corner)"; \
	  $$(call handoff-parasitics,$1,$(corner),$(HANDOFF)/$1/$1_$(corner).spef,$(HANDOFF_CHECK_OUT)/$1/parasitics_$(corner).log); \
	  $$(call handoff-show,$(HANDOFF_CHECK_OUT)/$1/parasitics_$(corner).log);) \
	echo "GDS $1"; \
	$$(call handoff-gds,$1,$(HANDOFF)/$1/$1.gds,$(HANDOFF)/$1/$1.lef,$(HANDOFF_CHECK_OUT)/$1/gds.log); \
	$$(call handoff-show,$(HANDOFF_CHECK_OUT)/$1/gds.log); \
	echo "spares $1"; \
	$$(call handoff-spares,$1,$(HANDOFF)/$1/$1_spares.csv,$(HANDOFF_CHECK_OUT)/$1/spares.log); \
	$$(call handoff-show,$(HANDOFF_CHECK_OUT)/$1/spares.log); \
	exit $$$$failed
endef
$(foreach level,$(LEVELS),$(eval $(call handoff-check-level,$(level))))

.PHONY: handoff-check
handoff-check: $(addprefix handoff-check-,$(HANDOFF_LEVELS))

# failing cases
# Each case hands one check a bad view and passes only when the check ends
# with exit code 1 and names the fault.
handoff_case_dir = $(HANDOFF_CHECK_OUT)/cases
HANDOFF_CASES := handoff-case-liberty-pin handoff-case-sdc-port handoff-case-spef-nets handoff-case-spef-corner \
  handoff-case-lef-size handoff-case-spares-retyped handoff-case-spares-missing

# $(call handoff-expect,log,pattern,case)
handoff-expect = status=$$?; if [ $$status -eq 1 ] && grep -q -e $2 $1; then \
    grep -e '^FAIL' $1; echo "PASS  $3: the read-back fails as it must"; \
  else \
    grep -E '^(PASS|FAIL)' $1; echo "FAIL  $3: the read-back ended with $$status, not with 1 and $2"; exit 1; \
  fi

.PHONY: handoff-cases $(HANDOFF_CASES)
handoff-cases: $(HANDOFF_CASES)

handoff-case-liberty-pin: handoff
	@mkdir -p $(handoff_case_dir)
	@$(call handoff-ports,fmt_port)
	@awk -v pin=link_up -f tests/cases/liberty_rename_pin.awk $(HANDOFF)/fmt_port/fmt_port_slow.lib \
	  > $(handoff_case_dir)/fmt_port_slow.lib
	@$(call handoff-views,fmt_port,slow,$(handoff_case_dir)/fmt_port_slow.lib,$(HANDOFF)/fmt_port/fmt_port.lef,\
	  $(handoff_case_dir)/liberty_pin.log,125); \
	  $(call handoff-expect,$(handoff_case_dir)/liberty_pin.log,'^FAIL  every port of the netlist is in the Liberty',Liberty pin renamed)

handoff-case-sdc-port: handoff
	@mkdir -p $(handoff_case_dir)
	@cat $(HANDOFF)/squilla_fmt/squilla_fmt_func_125.sdc tests/cases/handoff_missing_port.sdc > $(handoff_case_dir)/missing_port.sdc
	@$(call handoff-constraints,squilla_fmt,$(handoff_case_dir)/missing_port.sdc,$(handoff_case_dir)/sdc_port.log); \
	  $(call handoff-expect,$(handoff_case_dir)/sdc_port.log,'^FAIL  missing_port.sdc matches every object',SDC naming a missing port)

handoff-case-spef-nets: handoff
	@mkdir -p $(handoff_case_dir)
	@awk -f tests/cases/spef_drop_clock_nets.awk $(HANDOFF)/fmt_port/fmt_port_typ.spef > $(handoff_case_dir)/no_clock_nets.spef
	@$(call handoff-parasitics,fmt_port,typ,$(handoff_case_dir)/no_clock_nets.spef,$(handoff_case_dir)/spef_nets.log); \
	  $(call handoff-expect,$(handoff_case_dir)/spef_nets.log,'^FAIL  every driven net is annotated',SPEF without the clock nets)

handoff-case-spef-corner: handoff
	@mkdir -p $(handoff_case_dir)
	@$(call handoff-parasitics,fmt_port,slow,$(HANDOFF)/fmt_port/fmt_port_fast.spef,$(handoff_case_dir)/spef_corner.log); \
	  $(call handoff-expect,$(handoff_case_dir)/spef_corner.log,'^FAIL  fmt_port_fast.spef capacitance unit',fast SPEF read at the slow corner)

handoff-case-lef-size: handoff
	@mkdir -p $(handoff_case_dir)
	@awk -v grow=0.48 -f tests/cases/lef_grow.awk $(HANDOFF)/fmt_port/fmt_port.lef > $(handoff_case_dir)/fmt_port.lef
	@$(call handoff-gds,fmt_port,$(HANDOFF)/fmt_port/fmt_port.gds,$(handoff_case_dir)/fmt_port.lef,$(handoff_case_dir)/lef_size.log); \
	  $(call handoff-expect,$(handoff_case_dir)/lef_size.log,'^FAIL  extent',LEF wider than the GDS)

handoff-case-spares-retyped: handoff $(FINAL_fmt_port)/6_final.def
	@mkdir -p $(handoff_case_dir)
	@awk -f tests/cases/spare_list_retype.awk $(HANDOFF)/fmt_port/fmt_port_spares.csv > $(handoff_case_dir)/retyped_spares.csv
	@$(call handoff-spares,fmt_port,$(handoff_case_dir)/retyped_spares.csv,$(handoff_case_dir)/spares_retyped.log); \
	  $(call handoff-expect,$(handoff_case_dir)/spares_retyped.log,\
	  '^FAIL  listed spares not in the netlist with their type: 1 .spare_[0-9]*_nand2_1_[0-9]* is sg13g2_nand2_1 in the netlist',spare listed with another type)

handoff-case-spares-missing: handoff $(FINAL_fmt_port)/6_final.def
	@mkdir -p $(handoff_case_dir)
	@awk -f tests/cases/spare_list_drop.awk $(HANDOFF)/fmt_port/fmt_port_spares.csv > $(handoff_case_dir)/missing_spares.csv
	@$(call handoff-spares,fmt_port,$(handoff_case_dir)/missing_spares.csv,$(handoff_case_dir)/spares_missing.log); \
	  $(call handoff-expect,$(handoff_case_dir)/spares_missing.log,\
	  '^FAIL  spares of the layout not in the list: 1 (spare_[0-9]*_tiehi_[0-9]*)',spare left out of the list)

# antennas of the merged layouts
# The kit's antenna deck takes a net as protected when a diffusion joins it
# on any layer, so a gate whose driver joins its net only above Metal2 passes
# with all the area below. The stricter deck is made from the kit's at run
# time: it counts the area of each layer that the net has before a diffusion
# joins it on that layer or below, against the limit without a diode.
ANTENNA_OUT := $(BUILD)/antenna
ANTENNA_DECKS := $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_THREADS := 4
ANTENNA_TIMEOUT := 3h
ANTENNA_LAYOUT_fmt_port ?= $(FINAL_fmt_port)/6_final.gds
ANTENNA_LAYOUT_squilla_fmt ?= $(FINAL_squilla_fmt)/6_final.gds
ANTENNA_LAYOUT_squilla_fmt_1k ?= $(FINAL_squilla_fmt_1k)/6_final.gds

$(ANTENNA_OUT)/strict.drc: $(ANTENNA_DECKS)/antenna.drc
	@mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@.new
	@for line in "put('has_diode', 0)" '{ "d" => diode, var =>' "area(d) > 0.16 ? 0 : area(#{var})" "script_dir = '/"; do \
	  test "$$(grep -cF "$$line" $@.new)" -eq 1 || { echo "FAIL  the kit's antenna deck has changed: $$line"; exit 1; }; \
	done
	mv $@.new $@

# $(call antenna-deck,layout,top cell,report stem)
antenna-deck = /usr/bin/time -f '%e s %M kB' -o $3.time timeout $(ANTENNA_TIMEOUT) klayout -b -r $(ANTENNA_OUT)/strict.drc \
  -rd input=$(abspath $1) -rd topcell=$2 -rd report=$(abspath $3).run.lyrdb -rd threads=$(ANTENNA_THREADS) > $3.out 2>&1

$(ANTENNA_OUT)/%.lyrdb: $$(ANTENNA_LAYOUT_$$*) $(ANTENNA_OUT)/strict.drc
	rm -f $@ $(ANTENNA_OUT)/$*.run.lyrdb
	$(call antenna-deck,$<,$(top_$*),$(ANTENNA_OUT)/$*) \
	  || { status=$$?; tail -5 $(ANTENNA_OUT)/$*.out; echo "FAIL  the antenna deck on $* ended with $$status"; exit 1; }
	mv $(ANTENNA_OUT)/$*.run.lyrdb $@

# Both levels run side by side, one deck each, and every violation fails.
.PHONY: antenna-strict
antenna-strict:
	@$(MAKE) --no-print-directory -k -j2 $(foreach level,$(LEVELS),$(ANTENNA_OUT)/$(level).lyrdb)
	@failed=0; \
	$(foreach level,$(LEVELS),$(PYTHON_EXE) scripts/antenna_report.py $(ANTENNA_OUT)/$(level).lyrdb $(ANTENNA_OUT)/$(level).out \
	  $(ANTENNA_LAYOUT_$(level)) $(top_$(level)) || failed=1;) \
	exit $$failed

# The long-wire case has three gates: one without any diffusion, one whose
# diffusion joins only on Metal3, which the kit's deck passes, and one with a
# diffusion on Metal1. Exactly the first two must be listed. The cut case
# reads that run's report cut in half.
antenna_case_dir = $(ANTENNA_OUT)/cases
antenna_case = $(PYTHON_EXE) scripts/antenna_report.py $(antenna_case_dir)/$1.run.lyrdb $(antenna_case_dir)/long_wire.out \
  $(antenna_case_dir)/long_wire.gds antenna_cases > $(antenna_case_dir)/$1.log; status=$$?; cat $(antenna_case_dir)/$1.log

.PHONY: antenna-strict-cases antenna-strict-case-wire antenna-strict-case-cut
antenna-strict-cases: antenna-strict-case-wire antenna-strict-case-cut

antenna-strict-case-wire: $(ANTENNA_OUT)/strict.drc
	@mkdir -p $(antenna_case_dir)
	@$(PYTHON_EXE) tests/cases/antenna_long_wire.py $(antenna_case_dir)/long_wire.gds
	@rm -f $(antenna_case_dir)/long_wire.run.lyrdb
	@$(call antenna-deck,$(antenna_case_dir)/long_wire.gds,antenna_cases,$(antenna_case_dir)/long_wire) \
	  || { echo "FAIL  the antenna deck on the long-wire case ended with $$?"; exit 1; }
	@$(call antenna_case,long_wire); \
	  if [ $$status -eq 1 ] && grep -q '^Ant.b_Metal1, .* at (10.000, 10.000) in unnamed (bare)$$' $(antenna_case_dir)/long_wire.log \
	    && grep -q '^Ant.b_Metal2, .* at (10.000, 30.000) in unnamed (late)$$' $(antenna_case_dir)/long_wire.log \
	    && grep -q '^FAIL  strict antennas of antenna_cases: 2 gate inputs ' $(antenna_case_dir)/long_wire.log; then \
	    echo "PASS  strict antennas fail as they must on wires without a diode below Metal3"; \
	  else \
	    echo "FAIL  strict antennas did not list exactly the two unprotected gates (exit $$status)"; exit 1; \
	  fi

antenna-strict-case-cut: antenna-strict-case-wire
	@head -c $$(( $$(wc -c < $(antenna_case_dir)/long_wire.run.lyrdb) / 2 )) $(antenna_case_dir)/long_wire.run.lyrdb \
	  > $(antenna_case_dir)/cut.run.lyrdb
	@$(call antenna_case,cut); \
	  $(call expect-miss,1,$(antenna_case_dir)/cut.log,'cannot be read',strict antennas from a report cut short)

# own layout rules
# The sign-off command runs the project's own KLayout rules (signoff/rules)
# on each layout beside the kit's deck. The case draws four pairs of
# TopMetal2 lines, of which exactly the pair 2.0 um apart, 6.0 um wide and
# side by side for 100 um must be listed by the TopMetal2 rule; the cut case
# reads that run's report cut in half.
own_rule_case_dir = $(BUILD)/own-rules/cases
# $(call own-rule,rule,layout,top cell,report stem)
own-rule = rm -f $4.lyrdb; timeout 10m klayout -b -r signoff/rules/$1.drc -rd input=$(abspath $2) -rd top_cell=$3 \
  -rd report=$(abspath $4).lyrdb > $4.out 2>&1 || { status=$$?; tail -5 $4.out; echo "FAIL  the rule $1 ended with $$status"; exit 1; }
own-rule-report = $(PYTHON_EXE) scripts/rule_report.py $1.lyrdb $2 > $1.report; status=$$?; cat $1.report

.PHONY: own-rule-cases own-rule-case-topmetal2 own-rule-case-cut
own-rule-cases: own-rule-case-topmetal2 own-rule-case-cut

own-rule-case-topmetal2:
	@mkdir -p $(own_rule_case_dir)
	@$(PYTHON_EXE) tests/cases/topmetal2_lines.py $(own_rule_case_dir)/lines.gds
	@$(call own-rule,topmetal2,$(own_rule_case_dir)/lines.gds,topmetal2_cases,$(own_rule_case_dir)/lines)
	@$(call own-rule-report,$(own_rule_case_dir)/lines,topmetal2_cases); \
	  if [ $$status -eq 1 ] && grep -q '^TM2.bR: 1 marker' $(own_rule_case_dir)/lines.report \
	    && grep -q '^  at (50.00, 7.00)$$' $(own_rule_case_dir)/lines.report \
	    && grep -q '^FAIL  own rules of topmetal2_cases: 1 markers$$' $(own_rule_case_dir)/lines.report; then \
	    echo "PASS  the TopMetal2 rule fails as it must on lines 6.0 um wide and 2.0 um apart over 100 um, and on them alone"; \
	  else \
	    echo "FAIL  the TopMetal2 rule did not list exactly the close pair of lines (exit $$status)"; exit 1; \
	  fi

own-rule-case-cut: own-rule-case-topmetal2
	@head -c $$(( $$(wc -c < $(own_rule_case_dir)/lines.lyrdb) / 2 )) $(own_rule_case_dir)/lines.lyrdb > $(own_rule_case_dir)/cut.lyrdb
	@$(call own-rule-report,$(own_rule_case_dir)/cut,topmetal2_cases); \
	  $(call expect-miss,1,$(own_rule_case_dir)/cut.report,'cannot be read',own rules from a report cut short)

# restart record
# runs/restart.rst names the commit of the RTL and bench that it was made
# from, so it is written only from a checkout whose RTL and bench are
# committed.
.PHONY: restart-record
# The record of each grade comes from a run at its period: runs/restart.rst
# at 115 MHz, and runs/restart_125.rst with ANALYSIS_GRADE=125.
RESTART_RECORD = runs/restart$(subst -,_,$(grade_folder)).rst
restart-record: restart-trace
	@test -z "$$(git status --porcelain -- rtl tb model design.json designs)" \
	  || { echo "FAIL  the RTL or the bench differs from commit $$(git rev-parse --short HEAD)"; exit 1; }
	python3 scripts/restart_events.py $(RESTART_LOG) $$(git rev-parse --short HEAD) $(analysis_period) > $(BUILD)/restart.rst
	mv $(BUILD)/restart.rst $(RESTART_RECORD)

# CI
# Each step runs on its own, so that one failure still lets the others
# report. The configurations that ship are those of both speed grades, and
# the early check holds each one's constraints on the same placed partition
# and synthesized top. The flow through global placement, its floorplan
# check and its equivalence check run on the partition at the grade that
# SPEED_GRADE selects. The bench, mutant and coverage runs of six
# configurations would take about half an hour, so each top runs them at one
# grade, squilla_fmt at 115 MHz and the derivative at 125 MHz, where its
# layout is built. Both grades of each top run at make signoff.
CI_OUT := $(BUILD)/ci
CI_STEPS := design-fmt_port design-squilla_fmt design-fmt_port-125 design-squilla_fmt_1k-125 macros-fmt_port \
  globalplace-fmt_port equivalence-fmt_port early-fmt_port early-squilla_fmt early-fmt_port-125 early-squilla_fmt-125 \
  early-squilla_fmt_1k early-squilla_fmt_1k-125 floorplan-check-fmt_port floorplan-cases own-rule-cases

.PHONY: ci
ci:
	$(call timed-steps,$(CI_STEPS),$(CI_OUT))

design-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out $(CI_OUT)/$*

# macro placement and supply connections, on the floorplan, since global
# placement still lets cells overlap and leaves new buffers off the grid
macros-%: $(BUILD)/%/2_floorplan.def
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES) --only macros,grid -D layout=2_floorplan --out $(CI_OUT)/$*-macros

early_input_fmt_port := $(BUILD)/fmt_port/3_3_place_gp.def
early_input_squilla_fmt := $(BUILD)/squilla_fmt/synth.v
early_input_fmt_port-125 := $(early_input_fmt_port)
early_input_squilla_fmt-125 := $(early_input_squilla_fmt)
early_input_squilla_fmt_1k := $(BUILD)/squilla_fmt_1k/synth.v
early_input_squilla_fmt_1k-125 := $(early_input_squilla_fmt_1k)

early-%: $$(early_input_$$*)
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES) --early $< --out $(CI_OUT)/$*-early

floorplan-check-%: $(BUILD)/%/3_3_place_gp.def
	$(call orfs,$*,RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) LAYOUT=$(abspath $<) run)

# the floorplan check must fail on the placed partition with a table turned,
# a table mirrored and a serializer pin out of lane order
.PHONY: floorplan-cases
floorplan-cases: $(BUILD)/fmt_port/3_3_place_gp.def
	FLOW_HOME=$(FLOW_HOME) tests/cases/check_floorplan_moved.sh $(abspath $<)

# and on the placed derivative with an upper bank turned and one moved off
# its lower bank's bit positions. Both run at make signoff, since CI places
# only the partition.
.PHONY: floorplan-bank-cases
floorplan-bank-cases: $(BUILD)/squilla_fmt_1k/3_3_place_gp.def
	FLOW_HOME=$(FLOW_HOME) tests/cases/check_floorplan_banks.sh $(abspath $<)

# layout digests
# runs/layouts.sha256 holds the SHA-256 of each level's final DEF, written
# from the signed-off layouts by layout-digests-record. A rebuild must give
# the same layouts. The case shows the check failing on a DEF with one cell
# moved.
LAYOUT_DIGESTS := runs/layouts.sha256
final_defs := $(foreach level,$(LEVELS),$(BUILD)/$(level)/6_final.def)

# A digest leaves out the DEF's comment lines, where the router's writer may
# put a banner of its own version, so that it covers the layout alone.
.PHONY: layout-digests layout-digests-record layout-digests-case
layout-digests: $(final_defs)
	@test -s $(LAYOUT_DIGESTS) || { echo "FAIL  no digests in $(LAYOUT_DIGESTS)"; exit 1; }
	@missing=0; for def in $(patsubst $(BUILD)/%,build/%,$(final_defs)); do \
	  grep -q "  $$def\$$" $(LAYOUT_DIGESTS) || { echo "FAIL  $(LAYOUT_DIGESTS) holds no digest of $$def"; missing=1; }; \
	done; exit $$missing
	@differs=0; while read -r recorded name; do \
	  def=$$(echo "$$name" | sed 's|^build/|$(BUILD)/|'); \
	  if ! test -r $$def; then echo "$$name: cannot be read"; differs=1; continue; fi; \
	  actual=$$(grep -v '^#' $$def | sha256sum | cut -d' ' -f1); \
	  if [ "$$actual" = "$$recorded" ]; then echo "$$name: OK"; else echo "$$name: FAILED"; differs=1; fi; \
	done < $(LAYOUT_DIGESTS); \
	if [ $$differs -eq 0 ]; then echo "PASS  each final DEF equals its recorded digest"; \
	else echo "FAIL  a final DEF differs from its recorded digest"; exit 1; fi

layout-digests-record: $(final_defs)
	for def in $(final_defs); do echo "$$(grep -v '^#' $$def | sha256sum | cut -d' ' -f1)  $$def"; done \
	  | sed 's|  $(BUILD)/|  build/|' > $(LAYOUT_DIGESTS)

layout_digest_case_dir := $(BUILD)/digest-case
layout-digests-case: $(BUILD)/fmt_port/6_final.def
	@rm -rf $(layout_digest_case_dir)
	@mkdir -p $(layout_digest_case_dir)/build/fmt_port
	@sed '0,/+ PLACED ( \([0-9]*\)0 /s//+ PLACED ( \11 /' $< > $(layout_digest_case_dir)/build/fmt_port/6_final.def
	@! cmp -s $< $(layout_digest_case_dir)/build/fmt_port/6_final.def || { echo "FAIL  the case moved no cell"; exit 1; }
	@grep '  build/fmt_port/' $(LAYOUT_DIGESTS) > $(layout_digest_case_dir)/layouts.sha256
	@if $(MAKE) --no-print-directory layout-digests BUILD=$(layout_digest_case_dir)/build \
	    LAYOUT_DIGESTS=$(layout_digest_case_dir)/layouts.sha256 final_defs= > $(layout_digest_case_dir)/check.log 2>&1; then \
	  echo "FAIL  the digest check passed a DEF with a moved cell"; exit 1; \
	else \
	  grep -q '^FAIL  a final DEF differs' $(layout_digest_case_dir)/check.log \
	    && echo "PASS  the digest check fails on a DEF with a moved cell" \
	    || { cat $(layout_digest_case_dir)/check.log; echo "FAIL  the digest check failed for another reason"; exit 1; }; \
	fi

# sign-off
# make signoff builds the three levels and runs the sign-off command with all
# six configurations on the same layouts, each grade's partition ahead of the
# tops that read its report, and beside them the project's own checks on the
# final layouts, netlists and hand-off views, each seen to fail on a bad
# input by the *-cases targets. The checks whose figures depend on the period run at
# both grades: flat timing, idle power and its breakdown, the four-state
# reset runs and the hand-off read-back of each grade's constraints. The
# others run once, since both grades share the layouts, netlists and views
# they read: scan shift (25 MHz on every root at both grades), the clock
# reports (skew and insertion in ns), outlines, spares, strict antennas and
# the layout digests.
# The sign-off runs go one at a time in one lane, and the project's own
# checks, which read none of their reports, go one at a time in a second
# lane beside them, so that the machine's cores not taken by a sign-off run
# serve the checks. Every step runs, and the target fails at the end if any
# step failed.
SIGNOFF_OUT := $(BUILD)/signoff-steps
# SIGNOFF_CHECKS is expanded here, so the list of each top's checks must be
# set ahead of it
ANALYSIS_STEPS := flat-timing flat-timing-125 idle-power idle-power-125 power-breakdown power-breakdown-125
SIGNOFF_RUNS := signoff-fmt_port-125 signoff-fmt_port $(foreach top,$(TOPS),signoff-$(top)-125 signoff-$(top))
SIGNOFF_CHECKS := scan-shift reset-x reset-x-125 clock-reports outlines spares antenna-strict \
  $(foreach top,$(TOPS),$(addprefix $(top)-,$(ANALYSIS_STEPS))) \
  $(addprefix partition-budgets-,$(PARTITION_BUDGET_TOPS)) partition-budgets-case \
  handoff-check sim-cases measure-cases analysis-cases handoff-cases antenna-strict-cases own-rule-cases spare-cases underrun-cases bank-cases \
  floorplan-check-squilla_fmt_1k floorplan-bank-cases \
  layout-digests layout-digests-case equivalence-release equivalence-release-case
SIGNOFF_STEPS := $(SIGNOFF_RUNS) $(SIGNOFF_CHECKS)

# the checks that read one top, run for each
define analysis-top
.PHONY: $(addprefix $1-,$(ANALYSIS_STEPS))
$(addprefix $1-,$(ANALYSIS_STEPS)): $1-%:
	@$$(MAKE) --no-print-directory $$* ANALYSIS_TOP=$1
endef
$(foreach top,$(TOPS),$(eval $(call analysis-top,$(top))))

# $(call timed-steps,steps,folder) runs each step in its own make and lists
# it with its verdict and wall time in folder/steps.txt
define timed-steps
	@rm -rf $2
	@mkdir -p $2
	@for step in $1; do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then verdict=PASS; else verdict=FAIL; fi; \
	  echo "$$verdict $$step $$(( $$(date +%s) - start )) s" >> $2/steps.txt; \
	done
	@cat $2/steps.txt
	@echo "$$(grep -c '^PASS' $2/steps.txt) passed, $$(grep -c '^FAIL' $2/steps.txt) failed"
	@! grep -q '^FAIL' $2/steps.txt
endef

.PHONY: signoff signoff-runs signoff-checks
signoff: final abstract
	@rm -rf $(SIGNOFF_OUT)
	@mkdir -p $(SIGNOFF_OUT)
	@$(MAKE) --no-print-directory -k -j2 signoff-runs signoff-checks; true
	@cat $(SIGNOFF_OUT)/runs/steps.txt $(SIGNOFF_OUT)/checks/steps.txt > $(SIGNOFF_OUT)/steps.txt
	@cat $(SIGNOFF_OUT)/steps.txt
	@echo "$$(grep -c '^PASS' $(SIGNOFF_OUT)/steps.txt) passed, $$(grep -c '^FAIL' $(SIGNOFF_OUT)/steps.txt) failed of $(words $(SIGNOFF_STEPS)) steps"
	@test $$(grep -c '^PASS' $(SIGNOFF_OUT)/steps.txt) -eq $(words $(SIGNOFF_STEPS))

signoff-runs:
	$(call timed-steps,$(SIGNOFF_RUNS),$(SIGNOFF_OUT)/runs)

signoff-checks:
	$(call timed-steps,$(SIGNOFF_CHECKS),$(SIGNOFF_OUT)/checks)

# SIGNOFF_FLAGS=--record writes the figures of a run into runs/signoff.csv
SIGNOFF_FLAGS ?=
# cores of each sign-off run
SIGNOFF_CORES ?= 12
# a configuration NAME-125 signs off the layout of level NAME
signoff_layout = $(BUILD)/$(patsubst %-125,%,$1)/6_final.def
signoff-%: $$(call signoff_layout,$$*)
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
