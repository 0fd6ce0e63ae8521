FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
BUILD := build
LEVELS := fmt_port squilla_fmt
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

json = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1]))[sys.argv[2]]; print(" ".join(value) if isinstance(value, list) else value)' $(design_$1) $2)

stdcell_lib := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
PLATFORM_DONT_USE := $(shell printf 'include $(PLATFORM_DIR)/config.mk\n$$(info $$(DONT_USE_CELLS))\nprint:;@:\n' | \
  MAKEFLAGS= $(MAKE) -s --no-print-directory -f - PLATFORM_DIR=$(PLATFORM_DIR) print)

define level-variables
top_$1 := $$(call json,$1,top)
rtl_$1 := $$(call json,$1,files)
macro_libs_$1 := $$(wildcard $$(foreach macro,$$(call json,$1,macros),$(PLATFORM_DIR)/lib/$$(macro)_slow_1p08V_125C.lib))
endef
$(foreach level,$(LEVELS),$(eval $(call level-variables,$(level))))

# The last database of the CI flow at each level: the partition is placed
# globally, the top is synthesized only.
ci_database_fmt_port := $(BUILD)/fmt_port/3_3_place_gp.odb
ci_database_squilla_fmt := $(BUILD)/squilla_fmt/synth.v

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
  NUM_CORES=$(PNR_THREADS) $(PNR_ARGS) $2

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

# The scripts that no setting names, such as procedures that hooks source,
# count for the floorplan, from which everything is redone. The settings,
# the level's and the tools', count for every stage, since most of them
# steer one stage alone.
stage_files = flow/$1/config.mk tools/flow.mk $(if $(filter floorplan,$2),constraints/$1.sdc constraints/$1_shift.sdc \
  $(filter-out flow/$1/config.mk $(call named_files,$1,$(hooks_all)),$(wildcard flow/$1/* flow/common/*))) \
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
$(BUILD)/$1/synth.stamp: FORCE
	$$(call stamp,$(design_$1) $(rtl_$1) constraints/$1.sdc tools/synth.tcl)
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

# Timing views come from the final layout, one corner a session, and from the
# functional constraints without drivers and case analysis: the driving cell
# would count into every arc, and the top times both modes on these views.
$(BUILD)/$1/abstract.stamp: FORCE $(BUILD)/$1/6_final.gds
	$$(call stamp,$(BUILD)/$1/6_final.gds constraints/$1.sdc)
$(views_$1) &: $(BUILD)/$1/abstract.stamp
	rm -rf $(BUILD)/$1/views
	mkdir -p $(BUILD)/$1/views
	ln -s ../6_final.odb ../6_final.spef $(BUILD)/$1/views/
	grep -v -e '^set_driving_cell' -e '^set_case_analysis' constraints/$1.sdc > $(BUILD)/$1/views/6_final.sdc
	$$(foreach corner,slow typ fast,$$(call orfs,$1,RESULTS_DIR=$(abspath $(BUILD)/$1/views) CORNERS=$$(corner) do-generate_abstract) &&) true
	cp $(BUILD)/$1/views/$(top_$1)_*.lib $(BUILD)/$1/views/$(top_$1).lef $(BUILD)/$1/
.PHONY: abstract-$1
abstract-$1: $(views_$1)

$(BUILD)/$1/%.def: $(BUILD)/$1/%.odb
	$$(call write-def,$$<,$$@)

# the final database comes with the GDS
$(BUILD)/$1/6_final.odb: $(BUILD)/$1/6_final.gds ;
endef

views = $(addprefix $(BUILD)/$1/$(top_$1),.lef _slow.lib _typ.lib _fast.lib)
$(foreach level,$(LEVELS),$(eval views_$(level) := $(call views,$(level))))
views_needed_squilla_fmt := $(views_fmt_port)
layouts_needed_squilla_fmt := $(BUILD)/fmt_port/6_final.gds
$(foreach level,$(LEVELS),$(eval $(call level-rules,$(level))))

$(foreach stage,$(STAGES),$(eval .PHONY: $(stage))$(eval $(stage): $(addprefix $(stage)-,$(LEVELS))))

# layout pictures of the final layouts, for runs/ and the README
picture_lefs_fmt_port := $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
picture_lefs_squilla_fmt := $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(BUILD)/fmt_port/fmt_port.lef
picture_resolution_fmt_port := 2.0
picture_resolution_squilla_fmt := 3.5

$(BUILD)/%/6_final.png: $(BUILD)/%/6_final.def
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) LAYOUT_DEF=$< LAYOUT_LEFS="$(picture_lefs_$*)" LAYOUT_PNG=$@ \
	  LAYOUT_RESOLUTION=$(picture_resolution_$*) openroad -no_init -exit scripts/layout_picture.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }

.PHONY: pictures
pictures: $(foreach level,$(LEVELS),$(BUILD)/$(level)/6_final.png)

# CI
# Each step runs on its own, so that one failure still lets the others report.
CI_OUT := $(BUILD)/ci
CI_STEPS := design-fmt_port design-squilla_fmt macros-fmt_port globalplace-fmt_port equivalence-fmt_port \
  early-fmt_port early-squilla_fmt floorplan-check-fmt_port

.PHONY: ci
ci:
	@rm -rf $(CI_OUT)
	@mkdir -p $(CI_OUT)
	@for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then echo "PASS $$step" >> $(CI_OUT)/steps.txt; \
	  else echo "FAIL $$step" >> $(CI_OUT)/steps.txt; fi; \
	done
	@cat $(CI_OUT)/steps.txt
	@echo "$$(grep -c '^PASS' $(CI_OUT)/steps.txt) passed, $$(grep -c '^FAIL' $(CI_OUT)/steps.txt) failed"
	@! grep -q '^FAIL' $(CI_OUT)/steps.txt

design-%:
	signoff run signoff/$*.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/$*

# macro placement and supply connections, on the floorplan, since global
# placement still lets cells overlap and leaves new buffers off the grid
macros-%: $(BUILD)/%/2_floorplan.def
	signoff run signoff/$*.toml --only macros,grid -D layout=2_floorplan --out $(CI_OUT)/$*-macros

early_input_fmt_port := $(BUILD)/fmt_port/3_3_place_gp.def
early_input_squilla_fmt := $(BUILD)/squilla_fmt/synth.v

early-%: $$(early_input_$$*)
	signoff run signoff/$*.toml --early $< --out $(CI_OUT)/$*-early

floorplan-check-%: $(BUILD)/%/3_3_place_gp.def
	$(call orfs,$*,RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) LAYOUT=$(abspath $<) run)

# sign-off
# The sign-off command runs on both levels, the partition first, and then the
# project's own checks on the final layouts and netlists, each seen to fail on
# a bad input by the *-cases targets. Every step runs, and the target fails
# at the end if any step failed.
SIGNOFF_OUT := $(BUILD)/signoff-steps
SIGNOFF_STEPS := signoff-fmt_port signoff-squilla_fmt scan-shift reset-x clock-reports outlines \
  flat-timing idle-power sim-cases measure-cases analysis-cases

.PHONY: signoff
signoff: final abstract
	@rm -rf $(SIGNOFF_OUT)
	@mkdir -p $(SIGNOFF_OUT)
	@for step in $(SIGNOFF_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then echo "PASS $$step" >> $(SIGNOFF_OUT)/steps.txt; \
	  else echo "FAIL $$step" >> $(SIGNOFF_OUT)/steps.txt; fi; \
	done
	@cat $(SIGNOFF_OUT)/steps.txt
	@echo "$$(grep -c '^PASS' $(SIGNOFF_OUT)/steps.txt) passed, $$(grep -c '^FAIL' $(SIGNOFF_OUT)/steps.txt) failed"
	@! grep -q '^FAIL' $(SIGNOFF_OUT)/steps.txt

signoff-%: $(BUILD)/%/6_final.def
	signoff run signoff/$*.toml
