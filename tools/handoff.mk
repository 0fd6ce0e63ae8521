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

# A top's timing views are written by the stock flow's abstract step, one
# corner a session, as the partition's are, with the partition's final views.
define handoff-top-views
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$1/$1_$(corner).lib): \
  $(HANDOFF)/$1/$1_%.lib: $(HANDOFF)/$1/$1_%.spef $(FINAL_$1)/6_final.gds \
  constraints/$(constraints_$1).sdc $(handoff_sourced) $(call final_views,fmt_port)
	rm -rf $(HANDOFF_WORK)/$1/views/$$*
	mkdir -p $(HANDOFF_WORK)/$1/views/$$*/logs $(HANDOFF_WORK)/$1/views/$$*/reports
	ln -s $(abspath $(FINAL_$1)/6_final.odb) $(HANDOFF_WORK)/$1/views/$$*/6_final.odb
	ln -s $$(abspath $$<) $(HANDOFF_WORK)/$1/views/$$*/6_final.spef
	$(call handoff-view-constraints,$1) > $(HANDOFF_WORK)/$1/views/$$*/6_final.sdc
	$$(call orfs,$1,PORT_RESULTS=$(abspath $(FINAL_fmt_port)) RESULTS_DIR=$(abspath $(HANDOFF_WORK)/$1/views)/$$* \
	  LOG_DIR=$(abspath $(HANDOFF_WORK)/$1/views)/$$*/logs REPORTS_DIR=$(abspath $(HANDOFF_WORK)/$1/views)/$$*/reports \
	  CORNERS=$$* do-generate_abstract) > $(HANDOFF_WORK)/$1/views/$$*.log 2>&1 || $$(call handoff-fail,$(HANDOFF_WORK)/$1/views/$$*.log)
	cp $(HANDOFF_WORK)/$1/views/$$*/$1_$$*.lib $$@

$(HANDOFF)/$1/$1.lef: $(HANDOFF)/$1/$1_slow.lib
	cp $(HANDOFF_WORK)/$1/views/slow/$1.lef $$@
endef
$(foreach top,$(TOPS),$(eval $(call handoff-top-views,$(top))))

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
