# gate-level simulation of the final netlists
SIMULATOR := poppy
SIM_THREADS := 4
SIM_TIMEOUT := 600
# FUNCTIONAL selects the SRAM models' untimed branch. The timed branch reads
# its inputs through the specify block, which -nospecify leaves undriven.
SIM_OPTIONS = --seed 1 -nospecify +define+FUNCTIONAL --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
PNR_EXE ?= laypnr
PNR_THREADS ?= 4

BUILD ?= build
SIM_OUT ?= $(BUILD)/sim
SIM_LIBS ?= $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref

# final layouts, each overridable on its own
FINAL_fmt_port ?= $(BUILD)/fmt_port
NETLIST_fmt_port ?= $(FINAL_fmt_port)/6_final.v
DATABASE_fmt_port ?= $(FINAL_fmt_port)/6_final.odb
$(foreach top,$(TOPS),$(eval FINAL_$(top) ?= $(BUILD)/$(top)))
$(foreach top,$(TOPS),$(eval NETLIST_$(top) ?= $(FINAL_$(top))/6_final.v))
$(foreach top,$(TOPS),$(eval DATABASE_$(top) ?= $(FINAL_$(top))/6_final.odb))

# The flop models of tb/cells come first, and the kit's cells are read as a
# library, so that only the cells that the netlist uses and tb/cells lacks
# come from the kit.
sim_delayed = $(wildcard tb/cells/*.v)
sim_kit_cells = $(SIM_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
sim_cells = $(sim_delayed) -v $(sim_kit_cells) -v $(SIM_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v
sim_sram = $(SIM_LIBS)/sg13g2_sram/verilog
sim_macros_fmt_port = $(sim_sram)/RM_IHPSG13_1P_64x64_c2_bm_bist.v $(sim_sram)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
sim_netlists_fmt_port = $(NETLIST_fmt_port)
sim_blocks_fmt_port :=
sim_bench_fmt_port := fmt_port

# The tops share their scan and reset benches, and the derivative's define
# selects its module and memory depth.
define sim-top
sim_macros_$1 = $$(sim_macros_fmt_port) $$(sim_sram)/RM_IHPSG13_1P_512x64_c2_bm_bist.v
sim_netlists_$1 = $$(NETLIST_fmt_port) $$(NETLIST_$1)
sim_blocks_$1 = fmt_port=$$(abspath $$(SIM_OUT))/fmt_port/chains.txt
sim_bench_$1 := squilla_fmt
sim_defines_$1 := $$(shell python3 -c 'import json, sys; print(" ".join("+define+" + name for name in json.load(open(sys.argv[1])).get("defines", [])))' $$(design_$1))
endef
$(foreach top,$(TOPS),$(eval $(call sim-top,$(top))))
sim_tb_scan_shift = tb/scan_shift_tb.sv
sim_tb_reset_x :=

# core_clk of the grade that ANALYSIS_GRADE selects (analysis.mk), for the
# runs that take their clocks from +period_ns
sim_period = +period_ns=$(analysis_period)

# Every master of the netlists, the spare cells and their ties included,
# must be a module of the files that are read. Sequential cells without a
# delayed model in tb/cells would race the clock tree, so a netlist that
# holds one is refused too.
# $(call sim_unmodelled,netlists,model files,folder) lists each such master
# with its reason, and is true when it lists one.
sim_masters = sed -En 's/^ *([A-Za-z_][A-Za-z0-9_]*) +(\\[^ ]+ |[A-Za-z_][A-Za-z0-9_$$]*) *\(.*/\1/p' $1 | grep -vx module | sort -u
sim_modules = sed -En 's/^ *module +([A-Za-z_][A-Za-z0-9_]*).*/\1/p' $1 | sort -u
sim_unmodelled = { for file in $2; do test -r $$file || echo "$$file (cannot be read)"; done; \
  $(call sim_modules,$2) > $3/modules.txt; \
  $(call sim_masters,$1) > $3/masters.txt; \
  grep -vxFf $3/modules.txt $3/masters.txt | sed 's/$$/ (no model)/'; \
  grep -Ex 'sg13g2_(dfrbp|sdfbbp|sdfrbp|dlh|dll)[a-z0-9_]*' $3/masters.txt \
    | grep -vxF $(addprefix -e ,$(notdir $(basename $(sim_delayed)))) | sed 's/$$/ (no delayed model)/'; } | grep .

# $(call sim-run,level,test,netlists,folder,plusargs)
# one shell command, true only when the simulator exits 0 and prints the
# test's PASS line
define sim-run
mkdir -p $4 && \
for netlist in $3; do test -r $$netlist || { echo "FAIL $2 $1: $$netlist cannot be read"; exit 1; }; done && \
if $(call sim_unmodelled,$3,$(sim_delayed) $(sim_kit_cells) $(sim_macros_$1) $3,$4); then \
  echo "FAIL $2 $1: the netlist holds the masters above, which the simulation does not model"; exit 1; fi && \
printf '%s\n' rtl/squilla_pkg.sv $(sim_cells) $(sim_macros_$1) $3 $(sim_tb_$2) tb/$2_$(sim_bench_$1).sv > $4/$2.f && \
{ timeout $(SIM_TIMEOUT) $(SIMULATOR) sim -f $4/$2.f --top $2_$(sim_bench_$1) $(SIM_OPTIONS) $(sim_defines_$1) $5 > $4/$2.log 2>&1; status=$$?; \
  grep -E '^(chain |scan shift|reset x|first unknown|PASS|FAIL|ERROR|Error)' $4/$2.log; \
  test $$status -eq 124 && echo "FAIL $2 $1: the simulation ran past $(SIM_TIMEOUT) s"; \
  test $$status -eq 0 && grep -q '^PASS' $4/$2.log; }
endef

define sim-rules
.PHONY: scan-chains-$1 scan-shift-$1 reset-x-$1

scan-chains-$1: $(if $(filter $(TOPS),$1),scan-chains-fmt_port)
	@mkdir -p $(SIM_OUT)/$1
	@test -r $$(DATABASE_$1) || { echo "FAIL scan chains $1: $$(DATABASE_$1) cannot be read"; exit 1; }
	@CHAIN_DATABASE=$$(DATABASE_$1) CHAIN_REPORT=$(SIM_OUT)/$1/chains.txt CHAIN_MEMBERS=$(SIM_OUT)/$1/chain_members.txt \
	  CHAIN_BLOCKS="$$(sim_blocks_$1)" $$(PNR_EXE) -exit -no_init -threads $$(PNR_THREADS) scripts/scan_chains.tcl \
	  > $(SIM_OUT)/$1/chains.log 2>&1; status=$$$$?; \
	  grep -E '^(scan chains|PASS|FAIL)' $(SIM_OUT)/$1/chains.log; \
	  test $$$$status -eq 0 && grep -q '^PASS scan chains' $(SIM_OUT)/$1/chains.log

scan-shift-$1: scan-chains-$1
	@$$(call sim-run,$1,scan_shift,$$(sim_netlists_$1),$(SIM_OUT)/$1,+chains=$(SIM_OUT)/$1/chains.txt)

reset-x-$1:
	@$$(call sim-run,$1,reset_x,$$(sim_netlists_$1),$(SIM_OUT)/$1,$$(sim_period))
endef
$(foreach level,fmt_port $(TOPS),$(eval $(call sim-rules,$(level))))

.PHONY: scan-shift reset-x
scan-shift: $(addprefix scan-shift-,fmt_port $(TOPS))
reset-x: $(addprefix reset-x-,fmt_port $(TOPS))

# the four-state reset runs at the 125 MHz grade's period
.PHONY: reset-x-125
reset-x-125:
	@$(MAKE) --no-print-directory reset-x ANALYSIS_GRADE=125

# partition testbench on the RTL
# Every run of the partition's extra bench in its sign-off configuration, in
# four states, with the period of the first clock added as sign-off adds it.
# The bench stands in a file that the configuration includes.
RTL_BENCH_CONFIG ?= signoff/fmt_port.toml
rtl_bench_query = python3 -c 'import json, sys, tomllib; \
  config = tomllib.load(open("$(RTL_BENCH_CONFIG)", "rb")); \
  included = config.get("include", []); \
  parts = [config] + [tomllib.load(open(name, "rb")) for name in ([included] if isinstance(included, str) else included)]; \
  design = json.load(open(config["design"])); \
  bench = [b for part in parts for b in part.get("extra_bench", []) if b["top"] == "fmt_port_tb"][0]; \
  period = " +period_ns=%g" % design["clocks"][0]["period_ns"]; \
  print("\n".join(design["files"] + bench["files"] if sys.argv[1] == "files" else [run + period for run in bench["plusargs"]]))' $1
rtl_bench_cells = -v $(SIM_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v -v $(SIM_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v

# $(call rtl-bench,bench file,folder)
# one shell command, true only when every run exits 0 and prints BENCH PASS
define rtl-bench
mkdir -p $2 && \
{ $(call rtl_bench_query,files) | sed 's|^tb/fmt_port_tb.sv$$|$1|'; printf '%s\n' $(sim_macros_fmt_port) $(rtl_bench_cells); } > $2/bench.f && \
$(call rtl_bench_query,runs) > $2/runs.txt && \
failed=0; while read -r run; do \
  name=$$(echo "$$run" | sed 's/ *+period_ns=.*//; s/^+//; s/ +/,/g'); \
  timeout $(SIM_TIMEOUT) $(SIMULATOR) sim -f $2/bench.f --top fmt_port_tb $(SIM_OPTIONS) $$run > $2/$$name.log 2>&1; status=$$?; \
  if test $$status -eq 0 && grep -q '^BENCH PASS' $2/$$name.log && ! grep -q '^BENCH FAIL' $2/$$name.log; then \
    echo "PASS rtl bench $$name"; \
  else \
    echo "FAIL rtl bench $$name: exit $$status, log $2/$$name.log"; grep -m 3 -E '^(ERROR|Error)' $2/$$name.log; failed=1; \
  fi; \
done < $2/runs.txt; test $$failed -eq 0
endef

.PHONY: rtl-bench
rtl-bench:
	@$(call rtl-bench,tb/fmt_port_tb.sv,$(SIM_OUT)/rtl_bench)

# failing cases
# Each succeeds only when its check fails on the case's bad netlist, and for
# the case's reason.
sim_broken := $(SIM_OUT)/broken

.PHONY: scan-chains-broken scan-shift-broken reset-x-broken model-flop-broken model-block-broken rtl-bench-broken sim-cases
scan-chains-broken: scan-chains-fmt_port
	@mkdir -p $(sim_broken)
	@CASE_INPUT=$(DATABASE_fmt_port) CASE_OUTPUT=$(sim_broken)/fmt_port_unstitched.odb \
	  CASE_MEMBERS=$(SIM_OUT)/fmt_port/chain_members.txt CASE_CHAIN=5 CASE_POSITION=40 \
	  $(PNR_EXE) -exit -no_init -threads $(PNR_THREADS) tests/cases/scan_chain_unstitched.tcl \
	  > $(sim_broken)/unstitched_make.log 2>&1 || { tail -5 $(sim_broken)/unstitched_make.log; exit 1; }
	@CHAIN_DATABASE=$(sim_broken)/fmt_port_unstitched.odb CHAIN_REPORT=$(sim_broken)/chains.txt \
	  $(PNR_EXE) -exit -no_init -threads $(PNR_THREADS) scripts/scan_chains.tcl > $(sim_broken)/chains.log 2>&1; \
	  status=$$?; grep -E '^(scan chains|PASS|FAIL)' $(sim_broken)/chains.log; \
	  flop=$$(sed -n 's/^stitched out: //p' $(sim_broken)/unstitched_make.log); \
	  if [ $$status -eq 1 ] && [ -n "$$flop" ] \
	    && grep -qxF "FAIL scan chains: 1 scan flops are on no chain: $$flop" $(sim_broken)/chains.log; then \
	    echo "PASS scan-chains-broken: the chain trace failed on the flop stitched out of chain 5, as it must"; \
	  else \
	    echo "FAIL scan-chains-broken: the chain trace ended with $$status and did not name the flop stitched out of chain 5"; exit 1; \
	  fi

scan-shift-broken: scan-chains-fmt_port
	@mkdir -p $(sim_broken)
	@python3 tests/cases/scan_chain_swap.py $(SIM_OUT)/fmt_port/chain_members.txt $(NETLIST_fmt_port) \
	  $(sim_broken)/fmt_port_swapped.v 5 40 120
	@if $(call sim-run,fmt_port,scan_shift,$(sim_broken)/fmt_port_swapped.v,$(sim_broken),+chains=$(SIM_OUT)/fmt_port/chains.txt); then \
	  echo "FAIL scan-shift-broken: the shift simulation passed a netlist with two scan inputs swapped"; exit 1; fi
	@grep -q '^chain  5 .* FAIL' $(sim_broken)/scan_shift.log \
	  && grep -q '^scan shift fmt_port: 16 chains, 1 failed' $(sim_broken)/scan_shift.log \
	  || { echo "FAIL scan-shift-broken: the simulation did not fail on chain 5 alone"; exit 1; }
	@echo "PASS scan-shift-broken: the shift simulation failed on chain 5, as it must"

reset-x-broken:
	@mkdir -p $(sim_broken)
	@python3 tests/cases/reset_x_untied.py $(NETLIST_fmt_port) $(sim_broken)/fmt_port_untied.v cfg_err
	@if $(call sim-run,fmt_port,reset_x,$(sim_broken)/fmt_port_untied.v,$(sim_broken)); then \
	  echo "FAIL reset-x-broken: the reset simulation passed a netlist with the cfg_err flop out of reset"; exit 1; fi
	@grep -q '^first unknown: cfg_err\[0\]' $(sim_broken)/reset_x.log \
	  || { echo "FAIL reset-x-broken: the simulation did not fail on cfg_err"; exit 1; }
	@echo "PASS reset-x-broken: the reset simulation failed on cfg_err, as it must"

model-flop-broken:
	@mkdir -p $(sim_broken)
	@rm -rf $(sim_broken)/unmodelled
	@sed -f tests/cases/spare_flop_unmodelled.sed $(NETLIST_fmt_port) > $(sim_broken)/fmt_port_unmodelled.v
	@grep -q '^ sg13g2_sdfrbp_1 spare_0_sdfrbpq_1_0 (' $(sim_broken)/fmt_port_unmodelled.v \
	  || { echo "FAIL model-flop-broken: $(NETLIST_fmt_port) has no spare flop spare_0_sdfrbpq_1_0 to change"; exit 1; }
	@if ( $(call sim-run,fmt_port,reset_x,$(sim_broken)/fmt_port_unmodelled.v,$(sim_broken)/unmodelled) ) > $(sim_broken)/unmodelled.log; then \
	  cat $(sim_broken)/unmodelled.log; echo "FAIL model-flop-broken: the reset simulation ran a netlist with a flop that tb/cells does not model"; exit 1; fi
	@cat $(sim_broken)/unmodelled.log
	@grep -qx 'sg13g2_sdfrbp_1 (no delayed model)' $(sim_broken)/unmodelled.log \
	  && ! test -e $(sim_broken)/unmodelled/reset_x.log \
	  || { echo "FAIL model-flop-broken: the run did not stop on sg13g2_sdfrbp_1 before the simulation"; exit 1; }
	@echo "PASS model-flop-broken: the reset simulation stopped on the flop without a delayed model, as it must"

# the top's netlist without the partition's, so fmt_port has no model
model-block-broken:
	@mkdir -p $(sim_broken)
	@rm -rf $(sim_broken)/no_partition
	@if ( $(call sim-run,squilla_fmt,reset_x,$(NETLIST_squilla_fmt),$(sim_broken)/no_partition) ) > $(sim_broken)/no_partition.log; then \
	  cat $(sim_broken)/no_partition.log; echo "FAIL model-block-broken: the reset simulation ran the top without a model of fmt_port"; exit 1; fi
	@cat $(sim_broken)/no_partition.log
	@grep -qx 'fmt_port (no model)' $(sim_broken)/no_partition.log \
	  && ! test -e $(sim_broken)/no_partition/reset_x.log \
	  || { echo "FAIL model-block-broken: the run did not stop on fmt_port before the simulation"; exit 1; }
	@echo "PASS model-block-broken: the reset simulation stopped on the partition without a model, as it must"

rtl-bench-broken:
	@mkdir -p $(sim_broken)
	@sed -f tests/cases/fmt_port_tb_early_req.sed tb/fmt_port_tb.sv > $(sim_broken)/fmt_port_tb_early_req.sv
	@if $(call rtl-bench,$(sim_broken)/fmt_port_tb_early_req.sv,$(sim_broken)/rtl_bench); then \
	  echo "FAIL rtl-bench-broken: the testbench passed a requester that drops cfg_req before cfg_ack"; exit 1; fi
	@grep -q 'cfg_req fell before cfg_ack was seen' $(sim_broken)/rtl_bench/test=registers,seed=1.log \
	  || { echo "FAIL rtl-bench-broken: the handshake assertion did not fire"; exit 1; }
	@echo "PASS rtl-bench-broken: the handshake assertion failed on the early cfg_req, as it must"

sim-cases: scan-chains-broken scan-shift-broken reset-x-broken model-flop-broken model-block-broken rtl-bench-broken


# restart trace
# The bench's restart run on the RTL, with tb/restart_trace.sv and
# tb/reset_trace.sv bound into the design to print the reset and clock-stop
# events, for runs/restart.rst, in a folder of its grade (ANALYSIS_GRADE).
restart_dir = $(SIM_OUT)/restart$(grade_folder)
RESTART_LOG = $(restart_dir)/restart.log
restart_bench = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
restart_files = $(rtl_squilla_fmt) -v $(SIM_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  -v $(SIM_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v $(sim_macros_squilla_fmt) $(restart_bench) \
  tb/restart_trace.sv tb/reset_trace.sv

.PHONY: restart-trace
restart-trace:
	@mkdir -p $(restart_dir)
	@printf '%s\n' $(restart_files) > $(restart_dir)/restart.f
	@timeout $(SIM_TIMEOUT) $(SIMULATOR) sim -f $(restart_dir)/restart.f --top squilla_tb $(SIM_OPTIONS) \
	  --cache $(restart_dir)/cache +test=restart $(sim_period) > $(RESTART_LOG) 2>&1; status=$$?; \
	  grep -E '^(FIGURE|BENCH|ERROR)' $(RESTART_LOG); \
	  test $$status -eq 124 && echo "FAIL restart trace: the simulation ran past $(SIM_TIMEOUT) s"; \
	  test $$status -eq 0 && grep -q '^BENCH PASS' $(RESTART_LOG)


# underrun cases
# Each case patches a copy of rtl/ with a fault of the underrun flag from
# tests/cases, and passes only when the partition bench's run fails on it at
# the period of each grade's design description, every time with each of the
# errors that the fault causes.
underrun_dir = $(SIM_OUT)/underrun_cases
underrun_designs = designs/fmt_port.json designs/fmt_port-125.json
underrun_files = python3 -c 'import json, tomllib; \
  config = tomllib.load(open("signoff/fmt_port.toml", "rb")); \
  parts = [config] + [tomllib.load(open(name, "rb")) for name in config.get("include", [])]; \
  bench = [b for part in parts for b in part.get("extra_bench", []) if b["top"] == "fmt_port_tb"][0]; \
  print("\n".join(json.load(open("designs/fmt_port.json"))["files"] + bench["files"]))'
underrun_period = python3 -c 'import json, sys; print("%.3f" % json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])'

# $(call underrun-case,case,run,error text,second error text)
define underrun-case
rm -rf $(underrun_dir)/$1 && mkdir -p $(underrun_dir)/$1 && \
cp -r rtl $(underrun_dir)/$1/ && \
patch -p1 -s -d $(underrun_dir)/$1 < tests/cases/underrun_$1.patch && \
{ $(underrun_files) | sed 's|^rtl/|$(underrun_dir)/$1/rtl/|'; printf '%s\n' $(sim_macros_fmt_port) $(rtl_bench_cells); } > $(underrun_dir)/$1/bench.f && \
for design in $(underrun_designs); do \
  period=$$($(underrun_period) $$design) || exit 1; \
  log=$(underrun_dir)/$1/bench_$$period.log; \
  timeout $(SIM_TIMEOUT) $(SIMULATOR) sim -f $(underrun_dir)/$1/bench.f --top fmt_port_tb $(SIM_OPTIONS) \
    --cache $(underrun_dir)/$1/cache $2 +period_ns=$$period > $$log 2>&1; status=$$?; \
  if test $$status -eq 124; then echo "FAIL underrun-case-$1: the simulation ran past $(SIM_TIMEOUT) s at $$period ns"; exit 1; fi; \
  if ! grep -q '^BENCH' $$log; then \
    echo "FAIL underrun-case-$1: the bench did not finish at $$period ns (exit $$status), log $$log"; exit 1; fi; \
  if grep -q '^BENCH PASS' $$log; then \
    echo "FAIL underrun-case-$1: the bench passed the RTL of tests/cases/underrun_$1.patch at $$period ns"; exit 1; fi; \
  for text in '$3' '$4'; do \
    test -z "$$text" || grep -m 1 -F "$$text" $$log \
      || { echo "FAIL underrun-case-$1: the bench failed at $$period ns, but not with '$$text'"; exit 1; }; \
  done; \
  echo "PASS underrun-case-$1: the bench failed at $$period ns on the RTL of tests/cases/underrun_$1.patch, as it must"; \
done
endef

UNDERRUN_CASES := underrun-case-no_clear underrun-case-skip_sets underrun-case-bit_tied underrun-case-block_end_sets \
  underrun-case-hold_sets
.PHONY: underrun-cases $(UNDERRUN_CASES)
underrun-cases: $(UNDERRUN_CASES)

underrun-case-no_clear:
	@$(call underrun-case,no_clear,+test=underrun +seed=8,in the run after a run with a gap: PORT_STATUS 1000)

underrun-case-skip_sets:
	@$(call underrun-case,skip_sets,+test=underrun +seed=8,after a burst paced)

underrun-case-bit_tied:
	@$(call underrun-case,bit_tied,+test=underrun +seed=8,after a run with a gap: PORT_STATUS 0000)

underrun-case-block_end_sets:
	@$(call underrun-case,block_end_sets,+test=underrun128 +seed=9,the lanes show UNDERRUN 0)

# the flag set in a hold cycle, which two sweeps of the run must each find
underrun-case-hold_sets:
	@$(call underrun-case,hold_sets,+test=underrun128 +seed=9,after a burst paced 64 in 65,in the drain run of phase)


# bank cases
# Each case patches a copy of rtl/ with a fault of the memory depth, the
# banks or the address fields from tests/cases, and passes only when the top
# bench's run fails on it at the period of each grade's design description
# of the case's top, built with that description's defines, every time with
# each of the errors that the fault causes.
bank_dir = $(SIM_OUT)/bank_cases
bank_designs_squilla_fmt = design.json designs/squilla_fmt-125.json
bank_designs_squilla_fmt_1k = designs/squilla_fmt_1k.json designs/squilla_fmt_1k-125.json
bank_files = python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
  print("\n".join(["+define+" + name for name in design["bench"].get("defines", [])] + design["files"] + design["bench"]["files"]))'

# $(call bank-case,case,top,run,error text,second error text), with
# $(bank_comma) for a comma in a text
bank_comma := ,
define bank-case
rm -rf $(bank_dir)/$1 && mkdir -p $(bank_dir)/$1 && \
cp -r rtl $(bank_dir)/$1/ && \
patch -p1 -s -d $(bank_dir)/$1 < tests/cases/bank_$1.patch && \
for design in $(bank_designs_$2); do \
  period=$$($(underrun_period) $$design) || exit 1; \
  { $(bank_files) $$design | sed 's|^rtl/|$(bank_dir)/$1/rtl/|'; printf '%s\n' $(sim_macros_squilla_fmt) $(rtl_bench_cells); } \
    > $(bank_dir)/$1/bench_$$period.f || exit 1; \
  log=$(bank_dir)/$1/bench_$$period.log; \
  timeout $(SIM_TIMEOUT) $(SIMULATOR) sim -f $(bank_dir)/$1/bench_$$period.f --top squilla_tb $(SIM_OPTIONS) \
    --cache $(bank_dir)/$1/cache $3 +period_ns=$$period > $$log 2>&1; status=$$?; \
  if test $$status -eq 124; then echo "FAIL bank-case-$1: the simulation ran past $(SIM_TIMEOUT) s at $$period ns"; exit 1; fi; \
  if ! grep -q '^BENCH' $$log; then \
    echo "FAIL bank-case-$1: the bench did not finish at $$period ns (exit $$status), log $$log"; exit 1; fi; \
  if grep -q '^BENCH PASS' $$log; then \
    echo "FAIL bank-case-$1: the bench passed the RTL of tests/cases/bank_$1.patch at $$period ns"; exit 1; fi; \
  for text in '$4' '$5'; do \
    test -z "$$text" || grep -m 1 -F "$$text" $$log \
      || { echo "FAIL bank-case-$1: the bench failed at $$period ns, but not with '$$text'"; exit 1; }; \
  done; \
  echo "PASS bank-case-$1: the bench of $2 failed at $$period ns on the RTL of tests/cases/bank_$1.patch, as it must"; \
done
endef

BANK_CASES := bank-case-select_unregistered bank-case-address_wraps_511 bank-case-pointer_wraps_511 \
  bank-case-write_both_banks bank-case-config_944 bank-case-loop_end_reads_nine_bits bank-case-bit9_kept
.PHONY: bank-cases $(BANK_CASES)
bank-cases: $(BANK_CASES)

# port 0's second pattern is the loop over 511 and 512 at full rate
bank-case-select_unregistered:
	@$(call bank-case,select_unregistered,squilla_fmt_1k,+test=workload,port 0 lane 0: pattern 1 word)

# port 0's 48th pattern plays 500 to 530 after the bursts across the bank boundary and the wrap
bank-case-address_wraps_511:
	@$(call bank-case,address_wraps_511,squilla_fmt_1k,+test=reinit,port 0 lane 0: pattern 47 word)

bank-case-pointer_wraps_511:
	@$(call bank-case,pointer_wraps_511,squilla_fmt_1k,+test=reinit,port 0 lane 0: pattern 47 word)

bank-case-write_both_banks:
	@$(call bank-case,write_both_banks,squilla_fmt_1k,+test=reinit,port 0 lane 0: pattern 47 word)

bank-case-config_944:
	@$(call bank-case,config_944,squilla_fmt_1k,+test=conflicts,CONFIG reads 00000944,read of 0004 returned 00000944$(bank_comma) expected 00000a44)

bank-case-loop_end_reads_nine_bits:
	@$(call bank-case,loop_end_reads_nine_bits,squilla_fmt_1k,+test=conflicts,read of 0114 returned 00000000$(bank_comma) expected 00000200 (bits 000003ff))

# bit 9 of CTX_START kept and read back in squilla_fmt
bank-case-bit9_kept:
	@$(call bank-case,bit9_kept,squilla_fmt,+test=conflicts,read of 0108 returned 00000200$(bank_comma) expected 00000000 (bits 000003ff))
