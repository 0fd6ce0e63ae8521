# clock tree and outline measurements on the final layouts
MEASURE_OUT ?= $(BUILD)/measure

# MEASURE_FROM_LEVEL moves a level's inputs to another folder, and the top's
# partition views come from the partition's folder.
$(foreach level,$(LEVELS),$(eval MEASURE_FROM_$(level) ?= $(or $(FINAL_$(level)),$(BUILD)/$(level))))
$(foreach level,$(LEVELS),$(eval FINAL_DB_$(level) ?= $$(MEASURE_FROM_$(level))/6_final.odb))
$(foreach level,$(LEVELS),$(eval FINAL_SDC_$(level) ?= $$(MEASURE_FROM_$(level))/6_final.sdc))

# parasitics of each corner as sign-off extracts them, by the Makefile's rules
measure_spef = $(MEASURE_FROM_$1)/extracted/$2.spef
measure_parasitics = $(foreach level,$1 $(blackboxes_$1),$(call measure_spef,$(level),slow) $(call measure_spef,$(level),fast))

measure_slow_libs = $(stdcell_lib) $(macro_libs_$1) \
  $(foreach partition,$(blackboxes_$1),$(MEASURE_FROM_$(partition))/$(partition)_slow.lib)
measure_fast_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(patsubst %_slow_1p08V_125C.lib,%_fast_1p32V_m55C.lib,$(macro_libs_$1)) \
  $(foreach partition,$(blackboxes_$1),$(MEASURE_FROM_$(partition))/$(partition)_fast.lib)

# a run that hangs ends as a failure
measure_run = timeout 30m $(PNR_EXE) -exit -no_init -threads $(PNR_THREADS)

# the report without the router's notes on what it read
measure_show = grep -v -e '^read ' -e '^\[INFO' -e '^generated-by' $1

# $(call measure-clock,level,sdc,log,environment)
measure-clock = CLOCK_SLOW_LIBS="$(call measure_slow_libs,$1)" CLOCK_FAST_LIBS="$(call measure_fast_libs,$1)" \
  CLOCK_DB=$(FINAL_DB_$1) CLOCK_SDC=$2 CLOCK_SLOW_SPEF=$(call measure_spef,$1,slow) CLOCK_FAST_SPEF=$(call measure_spef,$1,fast) $4 \
  $(measure_run) scripts/clock_report.tcl > $3 2>&1

# $(call measure-outline,level,database,log)
measure-outline = OUTLINE_DB=$2 PARTITION=$(blackboxes_$1) $(measure_run) scripts/check_outline.tcl > $3 2>&1

# $(call partition-latency,level,folder)
# The top adds each partition's own clock latency, which a run of the partition's
# layout writes. Its misses are reported by the partition's own target.
partition-latency = rm -f $2/partition_latency.txt; \
  $(call measure-clock,$(blackboxes_$1),$(FINAL_SDC_$(blackboxes_$1)),$2/partition_clock.log,CLOCK_LATENCY_OUT=$2/partition_latency.txt); \
  if [ $$? -gt 1 ] || [ ! -s $2/partition_latency.txt ]; then \
    $(call measure_show,$2/partition_clock.log); echo "FAIL  no clock latency from $(FINAL_DB_$(blackboxes_$1))"; exit 2; \
  fi
partition-environment = PARTITION=$(blackboxes_$1) PARTITION_LATENCY=$2/partition_latency.txt

.PHONY: clock-reports outlines
clock-reports: $(addprefix clock-report-,$(LEVELS))
outlines: $(addprefix outline-,$(LEVELS))

clock-report-%: FORCE $$(call measure_parasitics,$$*)
	@mkdir -p $(MEASURE_OUT)/$*
	@$(if $(blackboxes_$*),$(call partition-latency,$*,$(MEASURE_OUT)/$*))
	@$(call measure-clock,$*,$(FINAL_SDC_$*),$(MEASURE_OUT)/$*/clock_report.log,\
	  $(if $(blackboxes_$*),$(call partition-environment,$*,$(MEASURE_OUT)/$*))); \
	  status=$$?; $(call measure_show,$(MEASURE_OUT)/$*/clock_report.log); exit $$status

outline-%: FORCE
	@mkdir -p $(MEASURE_OUT)/$*
	@$(call measure-outline,$*,$(FINAL_DB_$*),$(MEASURE_OUT)/$*/outline.log); \
	  status=$$?; $(call measure_show,$(MEASURE_OUT)/$*/outline.log); exit $$status

# failing cases
# Each target passes only when its check ends with the expected exit code (1 for
# a miss, 2 for an input that cannot be read) and the expected FAIL line.
MEASURE_CASES := clock-report-case-late-sink clock-report-case-late-partition clock-report-case-late-port-pin \
  clock-report-case-tight-slew \
  clock-report-case-no-parasitics clock-report-case-garbled-latency outline-case-moved-partition outline-case-wide-die \
  outline-case-packed-window outline-case-no-layout
measure_case_dir = $(MEASURE_OUT)/cases

# $(call measure-expect,log,exit code,pattern,case)
measure-expect = if [ $$status -eq $2 ] && grep -q -e $3 $1; then \
    grep -e '^FAIL' $1; echo "PASS  $4: the check fails as it must"; \
  else \
    $(call measure_show,$1); echo "FAIL  $4: the check ended with $$status, not with $2 and $3"; exit 1; \
  fi

.PHONY: measure-cases $(MEASURE_CASES)
measure-cases: $(MEASURE_CASES)

clock-report-case-late-sink: $$(call measure_parasitics,fmt_port)
	@mkdir -p $(measure_case_dir)
	@cat $(FINAL_SDC_fmt_port) tests/cases/clock_late_sink.sdc > $(measure_case_dir)/late_sink.sdc
	@$(call measure-clock,fmt_port,$(measure_case_dir)/late_sink.sdc,$(measure_case_dir)/late_sink.log); \
	  status=$$?; $(call measure-expect,$(measure_case_dir)/late_sink.log,1,'^FAIL  core_clk skew at slow',late core_clk sink)

clock-report-case-late-partition: $$(call measure_parasitics,squilla_fmt)
	@mkdir -p $(measure_case_dir)/late_partition
	@$(call partition-latency,squilla_fmt,$(measure_case_dir)/late_partition)
	@cat $(FINAL_SDC_squilla_fmt) tests/cases/clock_late_partition.sdc > $(measure_case_dir)/late_partition.sdc
	@$(call measure-clock,squilla_fmt,$(measure_case_dir)/late_partition.sdc,$(measure_case_dir)/late_partition.log,\
	  $(call partition-environment,squilla_fmt,$(measure_case_dir)/late_partition)); \
	  status=$$?; $(call measure-expect,$(measure_case_dir)/late_partition.log,1,'^FAIL  core_clk skew across top and partitions at slow',late partition clock)

clock-report-case-late-port-pin: $$(call measure_parasitics,squilla_fmt)
	@mkdir -p $(measure_case_dir)/late_port_pin
	@$(call partition-latency,squilla_fmt,$(measure_case_dir)/late_port_pin)
	@cat $(FINAL_SDC_squilla_fmt) tests/cases/clock_late_port_pin.sdc > $(measure_case_dir)/late_port_pin.sdc
	@$(call measure-clock,squilla_fmt,$(measure_case_dir)/late_port_pin.sdc,$(measure_case_dir)/late_port_pin.log,\
	  $(call partition-environment,squilla_fmt,$(measure_case_dir)/late_port_pin)); \
	  status=$$?; $(call measure-expect,$(measure_case_dir)/late_port_pin.log,1,'^FAIL  port_clk1 insertion at slow .* to partition sinks',late port clock pin)

clock-report-case-tight-slew: $$(call measure_parasitics,fmt_port)
	@mkdir -p $(measure_case_dir)
	@cat $(FINAL_SDC_fmt_port) tests/cases/clock_tight_slew.sdc > $(measure_case_dir)/tight_slew.sdc
	@$(call measure-clock,fmt_port,$(measure_case_dir)/tight_slew.sdc,$(measure_case_dir)/tight_slew.log); \
	  status=$$?; $(call measure-expect,$(measure_case_dir)/tight_slew.log,1,'^FAIL  core_clk clock slew at slow',tight clock slew limit)

clock-report-case-garbled-latency: $$(call measure_parasitics,squilla_fmt)
	@mkdir -p $(measure_case_dir)
	@$(call measure-clock,squilla_fmt,$(FINAL_SDC_squilla_fmt),$(measure_case_dir)/garbled_latency.log,\
	  PARTITION=$(blackboxes_squilla_fmt) PARTITION_LATENCY=tests/cases/partition_latency_garbled.txt); \
	  status=$$?; $(call measure-expect,$(measure_case_dir)/garbled_latency.log,2,'^FAIL  cannot measure: cannot read the line',garbled partition latency)

clock-report-case-no-parasitics: $$(call measure_parasitics,fmt_port)
	@mkdir -p $(measure_case_dir)
	@$(call measure-clock,fmt_port,$(FINAL_SDC_fmt_port),$(measure_case_dir)/no_parasitics.log,CLOCK_SLOW_SPEF=$(measure_case_dir)/missing.spef); \
	  status=$$?; $(call measure-expect,$(measure_case_dir)/no_parasitics.log,2,'^FAIL  cannot measure: cannot read',missing parasitics)

outline-case-moved-partition:
	@mkdir -p $(measure_case_dir)
	@CASE_INPUT=$(FINAL_DB_squilla_fmt) CASE_OUTPUT=$(measure_case_dir)/moved_partition.odb PARTITION=$(blackboxes_squilla_fmt) \
	  $(measure_run) tests/cases/outline_moved_partition.tcl > $(measure_case_dir)/moved_partition_make.log 2>&1 \
	  || { tail -5 $(measure_case_dir)/moved_partition_make.log; exit 1; }
	@$(call measure-outline,squilla_fmt,$(measure_case_dir)/moved_partition.odb,$(measure_case_dir)/moved_partition.log); \
	  status=$$?; $(call measure-expect,$(measure_case_dir)/moved_partition.log,1,'^FAIL  channel between',moved partition)

outline-case-wide-die:
	@mkdir -p $(measure_case_dir)
	@CASE_INPUT=$(FINAL_DB_squilla_fmt) CASE_OUTPUT=$(measure_case_dir)/wide_die.odb \
	  $(measure_run) tests/cases/outline_wide_die.tcl > $(measure_case_dir)/wide_die_make.log 2>&1 \
	  || { tail -5 $(measure_case_dir)/wide_die_make.log; exit 1; }
	@$(call measure-outline,squilla_fmt,$(measure_case_dir)/wide_die.odb,$(measure_case_dir)/wide_die.log); \
	  status=$$?; $(call measure-expect,$(measure_case_dir)/wide_die.log,1,'^FAIL  die aspect ratio',wide die)

outline-case-packed-window:
	@mkdir -p $(measure_case_dir)
	@CASE_INPUT=$(FINAL_DB_fmt_port) CASE_OUTPUT=$(measure_case_dir)/packed_window.odb \
	  $(measure_run) tests/cases/outline_packed_window.tcl > $(measure_case_dir)/packed_window_make.log 2>&1 \
	  || { tail -5 $(measure_case_dir)/packed_window_make.log; exit 1; }
	@$(call measure-outline,fmt_port,$(measure_case_dir)/packed_window.odb,$(measure_case_dir)/packed_window.log); \
	  status=$$?; $(call measure-expect,$(measure_case_dir)/packed_window.log,1,'^FAIL  largest window density',packed window)

outline-case-no-layout:
	@mkdir -p $(measure_case_dir)
	@$(call measure-outline,squilla_fmt,$(measure_case_dir)/missing.odb,$(measure_case_dir)/no_layout.log); \
	  status=$$?; $(call measure-expect,$(measure_case_dir)/no_layout.log,2,'^FAIL  cannot check: cannot read',missing layout)

# spare cells
# $(call measure-spares,level,database,log)
measure-spares = SPARES_DB=$2 SPARES_GROUPS=$(SPARE_GROUPS_$1) \
  $(measure_run) scripts/check_spares.tcl > $3 2>&1

.PHONY: spares
spares: $(addprefix spare-,$(LEVELS))

spare-%: FORCE
	@mkdir -p $(MEASURE_OUT)/$*
	@$(call measure-spares,$*,$(FINAL_DB_$*),$(MEASURE_OUT)/$*/spares.log); \
	  status=$$?; $(call measure_show,$(MEASURE_OUT)/$*/spares.log); exit $$status

# Each case writes a bad copy of the partition's final database with a
# script of tests/cases and passes only when the check fails on it as stated.
SPARE_CASES := spare-case-missing-group spare-case-joined-output spare-case-tie-loads spare-case-flop-clock \
  spare-case-no-layout

# $(call spare-copy,case)
spare-copy = CASE_INPUT=$(FINAL_DB_fmt_port) CASE_OUTPUT=$(measure_case_dir)/spare_$1.odb \
  $(measure_run) tests/cases/spare_$1.tcl > $(measure_case_dir)/spare_$1_make.log 2>&1 \
  || { tail -5 $(measure_case_dir)/spare_$1_make.log; exit 1; }

.PHONY: spare-cases $(SPARE_CASES)
spare-cases: $(SPARE_CASES)

spare-case-missing-group:
	@mkdir -p $(measure_case_dir)
	@$(call spare-copy,missing_group)
	@$(call measure-spares,fmt_port,$(measure_case_dir)/spare_missing_group.odb,$(measure_case_dir)/spare_missing_group.log); \
	  status=$$?; $(call measure-expect,$(measure_case_dir)/spare_missing_group.log,1,\
	  '^FAIL  $(shell expr $(SPARE_GROUPS_fmt_port) - 1) spare groups ($(SPARE_GROUPS_fmt_port) planned)',group removed)

spare-case-joined-output:
	@mkdir -p $(measure_case_dir)
	@$(call spare-copy,joined_output)
	@$(call measure-spares,fmt_port,$(measure_case_dir)/spare_joined_output.odb,$(measure_case_dir)/spare_joined_output.log); \
	  status=$$?; $(call measure-expect,$(measure_case_dir)/spare_joined_output.log,1,\
	  '^FAIL  spare outputs on a net: 1 .spare_0_nand2_1_0/Y drives',spare output on a logic net)

spare-case-tie-loads:
	@mkdir -p $(measure_case_dir)
	@$(call spare-copy,tie_loads)
	@$(call measure-spares,fmt_port,$(measure_case_dir)/spare_tie_loads.odb,$(measure_case_dir)/spare_tie_loads.log); \
	  status=$$?; $(call measure-expect,$(measure_case_dir)/spare_tie_loads.log,1,\
	  '^FAIL  spare ties over 8 loads or on other terminals: 1 (spare_0_tielo_0/L_LO drives 9 loads)',tie cell with nine loads)

spare-case-flop-clock:
	@mkdir -p $(measure_case_dir)
	@$(call spare-copy,flop_clock)
	@$(call measure-spares,fmt_port,$(measure_case_dir)/spare_flop_clock.odb,$(measure_case_dir)/spare_flop_clock.log); \
	  status=$$?; $(call measure-expect,$(measure_case_dir)/spare_flop_clock.log,1,\
	  '^FAIL  spare inputs not on the right tie of their group: 1 .spare_0_sdfrbpq_1_0/CLK is on',spare flop on a clock net)

spare-case-no-layout:
	@mkdir -p $(measure_case_dir)
	@$(call measure-spares,fmt_port,$(measure_case_dir)/missing.odb,$(measure_case_dir)/spare_no_layout.log); \
	  status=$$?; $(call measure-expect,$(measure_case_dir)/spare_no_layout.log,2,'^FAIL  cannot check: cannot read',missing layout)
