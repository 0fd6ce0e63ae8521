# router sessions of the hand-off views
handoff_run = timeout 30m $(PNR_EXE) -exit -no_init -threads $(PNR_THREADS)

# $(call handoff-fail,log) shows the end of a failed session's log
handoff-fail = { tail -20 $1; exit 1; }

define handoff-sessions
$(HANDOFF)/$1/$1.v $(HANDOFF)/$1/$1_physical.v &: $(FINAL_$1)/6_final.gds scripts/handoff_netlists.tcl
	@mkdir -p $(HANDOFF)/$1 $(HANDOFF_WORK)/$1
	HANDOFF_DATABASE=$(FINAL_$1)/6_final.odb HANDOFF_NETLIST=$(HANDOFF)/$1/$1.v \
	  HANDOFF_PHYSICAL_NETLIST=$(HANDOFF)/$1/$1_physical.v \
	  $$(handoff_run) scripts/handoff_netlists.tcl > $(HANDOFF_WORK)/$1/netlists.log 2>&1 \
	  || $$(call handoff-fail,$(HANDOFF_WORK)/$1/netlists.log)

$(HANDOFF_WORK)/$1/extracted.spef: $(FINAL_$1)/6_final.gds scripts/handoff_spef.tcl
	@mkdir -p $$(@D)
	HANDOFF_DATABASE=$(FINAL_$1)/6_final.odb HANDOFF_RULES=$(HANDOFF_RULES) HANDOFF_SPEF=$$@.new \
	  $$(handoff_run) scripts/handoff_spef.tcl > $(HANDOFF_WORK)/$1/extraction.log 2>&1 \
	  || $$(call handoff-fail,$(HANDOFF_WORK)/$1/extraction.log)
	mv $$@.new $$@
endef
$(foreach level,$(LEVELS),$(eval $(call handoff-sessions,$(level))))

# The top's timing views are written by the stock flow's abstract step, one
# corner a session, as the partition's are, with the partition's final views.
handoff_views := $(HANDOFF_WORK)/squilla_fmt/views

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/squilla_fmt/squilla_fmt_$(corner).lib): \
  $(HANDOFF)/squilla_fmt/squilla_fmt_%.lib: $(HANDOFF)/squilla_fmt/squilla_fmt_%.spef $(FINAL_squilla_fmt)/6_final.gds \
  constraints/squilla_fmt.sdc $(call final_views,fmt_port)
	rm -rf $(handoff_views)/$*
	mkdir -p $(handoff_views)/$*/logs $(handoff_views)/$*/reports
	ln -s $(abspath $(FINAL_squilla_fmt)/6_final.odb) $(handoff_views)/$*/6_final.odb
	ln -s $(abspath $<) $(handoff_views)/$*/6_final.spef
	$(call handoff-view-constraints,squilla_fmt) > $(handoff_views)/$*/6_final.sdc
	$(call orfs,squilla_fmt,PORT_RESULTS=$(abspath $(FINAL_fmt_port)) RESULTS_DIR=$(abspath $(handoff_views)/$*) LOG_DIR=$(abspath $(handoff_views)/$*/logs) \
	  REPORTS_DIR=$(abspath $(handoff_views)/$*/reports) CORNERS=$* do-generate_abstract) \
	  > $(handoff_views)/$*.log 2>&1 || $(call handoff-fail,$(handoff_views)/$*.log)
	cp $(handoff_views)/$*/squilla_fmt_$*.lib $@

$(HANDOFF)/squilla_fmt/squilla_fmt.lef: $(HANDOFF)/squilla_fmt/squilla_fmt_slow.lib
	cp $(handoff_views)/slow/squilla_fmt.lef $@

# spare-cell list of each level
define handoff-spare-list
$(HANDOFF)/$1/$1_spares.csv: $(FINAL_$1)/6_final.gds scripts/spare_list.tcl
	@mkdir -p $(HANDOFF)/$1 $(HANDOFF_WORK)/$1
	HANDOFF_DATABASE=$(FINAL_$1)/6_final.odb HANDOFF_SPARES=$$@.new \
	  $$(handoff_run) scripts/spare_list.tcl > $(HANDOFF_WORK)/$1/spares.log 2>&1 \
	  || $$(call handoff-fail,$(HANDOFF_WORK)/$1/spares.log)
	mv $$@.new $$@
endef
$(foreach level,$(LEVELS),$(eval $(call handoff-spare-list,$(level))))
