# Hand-off views of both levels for chip integration, under build/views

# inputs, the flow's outputs unless given on the command line
VIEWS_OUT ?= build/views
VIEWS_TECH ?= $(TECH_OUT)
VIEWS_BANK_DB ?= $(BANK_OUT)/13_final.odb
VIEWS_BANK_FINAL ?= $(BANK_OUT)/final
VIEWS_BANK_ABSTRACT ?= $(BANK_OUT)/abstract_final
VIEWS_BANK_SDC ?= constraints/kvms_bank.sdc
VIEWS_KVMS_DB ?= $(KVMS_OUT)/10_final.odb
VIEWS_KVMS_FINAL ?= $(KVMS_OUT)/final
VIEWS_KVMS_GDS ?= $(VIEWS_KVMS_FINAL)/kvms.gds
VIEWS_KVMS_SDC ?= constraints/kvms.sdc
VIEWS_THREADS ?= 4
VIEWS_OPENROAD = openroad -no_splash -exit -threads $(VIEWS_THREADS)

# outputs
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift
VIEWS_BANK := $(VIEWS_OUT)/kvms_bank
VIEWS_KVMS := $(VIEWS_OUT)/kvms
VIEWS_TECH_OUT := $(VIEWS_OUT)/tech
VIEWS_LOGS := $(VIEWS_OUT)/logs
VIEWS_CHECK := $(VIEWS_OUT)/check
VIEWS_CELL_LISTS := dont_use cts_buffers hold_cells tie_cells fill_cells

VIEWS_BANK_FILES := $(addprefix $(VIEWS_BANK)/,kvms_bank.gds kvms_bank.lef kvms_bank.v kvms_bank.def kvms_bank.odb \
	$(foreach corner,$(VIEWS_CORNERS),kvms_bank_$(corner).lib kvms_bank_$(corner)_early.lib kvms_bank_$(corner).spef) \
	$(foreach mode,$(VIEWS_MODES),kvms_bank_$(mode).sdc))
VIEWS_KVMS_FILES := $(addprefix $(VIEWS_KVMS)/,kvms.gds kvms.lef kvms.v kvms.def kvms.odb \
	$(foreach corner,$(VIEWS_CORNERS),kvms_$(corner).lib kvms_$(corner).spef) \
	$(foreach mode,$(VIEWS_MODES),kvms_$(mode).sdc))
VIEWS_TECH_FILES := $(addprefix $(VIEWS_TECH_OUT)/,tech.tcl tech.json rc.tcl layers.map \
	$(foreach list,$(VIEWS_CELL_LISTS),$(list).txt))

.PHONY: views views-bank views-kvms views-tech check-abstract-top check-abstract-top-fail

views: views-bank views-kvms views-tech check-abstract-top
views-bank: $(VIEWS_BANK_FILES)
views-kvms: $(VIEWS_KVMS_FILES)
views-tech: $(VIEWS_TECH_FILES)

# flow outputs, copied
# The final stages write the netlist, DEF and SPEF beside their database, so
# these copies hang on the database's rule.
$(VIEWS_BANK)/kvms_bank.odb: $(VIEWS_BANK_DB)
	@mkdir -p $(dir $@)
	cp $< $@

$(VIEWS_BANK)/kvms_bank.v $(VIEWS_BANK)/kvms_bank.def \
		$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BANK)/kvms_bank_$(corner).spef): $(VIEWS_BANK_DB)
	@mkdir -p $(dir $@)
	cp $(VIEWS_BANK_FINAL)/$(notdir $@) $@

$(VIEWS_BANK)/kvms_bank.gds: $(VIEWS_BANK_FINAL)/kvms_bank.gds
	@mkdir -p $(dir $@)
	cp $< $@

$(VIEWS_BANK)/kvms_bank_%.lib: $(VIEWS_BANK_ABSTRACT)/kvms_bank_%.lib
	@mkdir -p $(dir $@)
	cp $< $@

$(VIEWS_BANK)/kvms_bank.lef: $(VIEWS_BANK_ABSTRACT)/kvms_bank.lef
	@mkdir -p $(dir $@)
	cp $< $@

$(VIEWS_KVMS)/kvms.odb: $(VIEWS_KVMS_DB)
	@mkdir -p $(dir $@)
	cp $< $@

$(VIEWS_KVMS)/kvms.v $(VIEWS_KVMS)/kvms.def \
		$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_KVMS)/kvms_$(corner).spef): $(VIEWS_KVMS_DB)
	@mkdir -p $(dir $@)
	cp $(VIEWS_KVMS_FINAL)/$(notdir $@) $@

$(VIEWS_KVMS)/kvms.gds: $(VIEWS_KVMS_GDS)
	@mkdir -p $(dir $@)
	cp $< $@

# top abstract: one corner a session, the LEF with the slow one
$(VIEWS_KVMS)/kvms_%.lib: $(VIEWS_KVMS_DB) $(VIEWS_BANK_ABSTRACT)/kvms_bank_%.lib $(VIEWS_KVMS_SDC) \
		flow/kvms/abstract.tcl $(VIEWS_TECH)/tech.tcl
	@mkdir -p $(dir $@) $(VIEWS_LOGS)
	TECH=$(VIEWS_TECH) CORNER=$* THREADS=$(VIEWS_THREADS) IN=$(VIEWS_KVMS_DB) SDC=$(VIEWS_KVMS_SDC) \
		SPEF=$(VIEWS_KVMS_FINAL)/kvms_CORNER.spef BANK_VIEWS=$(VIEWS_BANK_ABSTRACT) ABSTRACT=$(dir $@) \
		MODEL=$(VIEWS_OUT)/model $(VIEWS_OPENROAD) flow/kvms/abstract.tcl > $(VIEWS_LOGS)/kvms_abstract_$*.log 2>&1 \
		|| { grep -v STA-1212 $(VIEWS_LOGS)/kvms_abstract_$*.log | tail -20; exit 1; }
	@grep "^abstract:" $(VIEWS_LOGS)/kvms_abstract_$*.log

$(VIEWS_KVMS)/kvms.lef: $(VIEWS_KVMS)/kvms_SS.lib
	@test -s $@

# SDC of each mode, written out by the timer on the routed level, so that
# the port budgets name the reference register that the clock-arrival
# procedure chose. The slow parasitics are read first, so that it chooses on
# them.
# arguments: level, database, SPEF, constraints, Liberty beside the cells'
define views_sdc
	@mkdir -p $(dir $@) $(VIEWS_LOGS)
	{ echo 'source $(VIEWS_TECH)/tech.tcl'; \
		echo 'foreach lib [concat $$tech(libs,SS,$$tech(base_flavour)) $(5)] { read_liberty $$lib }'; \
		echo 'read_db $(2)'; \
		echo 'read_spef $(3)'; \
		echo 'set ::clock_tree_built 1'; \
		echo 'read_sdc $(4)'; \
		echo 'write_sdc -no_timestamp $@.tmp'; } \
		| SIGNOFF_MODE=$* $(VIEWS_OPENROAD) > $(VIEWS_LOGS)/$(1)_sdc_$*.log 2>&1 \
		|| { grep -v STA-1212 $(VIEWS_LOGS)/$(1)_sdc_$*.log | tail -20; exit 1; }
	@grep -q "^create_clock" $@.tmp || { echo "views: no clock in $@.tmp"; exit 1; }
	@mv $@.tmp $@
endef

$(VIEWS_BANK)/kvms_bank_%.sdc: $(VIEWS_BANK_DB) $(VIEWS_BANK_SDC) $(VIEWS_TECH)/tech.tcl
	$(call views_sdc,kvms_bank,$(VIEWS_BANK_DB),$(VIEWS_BANK_FINAL)/kvms_bank_SS.spef,$(VIEWS_BANK_SDC),$$tech(sram_libs))

$(VIEWS_KVMS)/kvms_%.sdc: $(VIEWS_KVMS_DB) $(VIEWS_KVMS_SDC) $(VIEWS_BANK_ABSTRACT)/kvms_bank_SS.lib $(VIEWS_TECH)/tech.tcl
	$(call views_sdc,kvms,$(VIEWS_KVMS_DB),$(VIEWS_KVMS_FINAL)/kvms_SS.spef,$(VIEWS_KVMS_SDC),\
		$(VIEWS_BANK_ABSTRACT)/kvms_bank_SS.lib)

# technology set-up, and its cell lists one name a line
$(VIEWS_TECH_OUT)/tech.tcl $(VIEWS_TECH_OUT)/tech.json $(VIEWS_TECH_OUT)/rc.tcl $(VIEWS_TECH_OUT)/layers.map: \
		$(VIEWS_TECH_OUT)/%: $(VIEWS_TECH)/tech.tcl
	@mkdir -p $(dir $@)
	cp $(VIEWS_TECH)/$* $@

$(foreach list,$(VIEWS_CELL_LISTS),$(VIEWS_TECH_OUT)/$(list).txt) &: $(VIEWS_TECH)/tech.tcl
	@mkdir -p $(VIEWS_TECH_OUT) $(VIEWS_LOGS)
	{ echo 'source $(VIEWS_TECH)/tech.tcl'; \
		echo 'dict set lists dont_use $$tech(dont_use)'; \
		echo 'dict set lists cts_buffers $$tech(cts_buffers)'; \
		echo 'dict set lists hold_cells $$tech(hold_cells)'; \
		echo 'dict set lists tie_cells [list [lindex $$tech(tie_high) 0] [lindex $$tech(tie_low) 0]]'; \
		echo 'dict set lists fill_cells $$tech(fill_cells)'; \
		echo 'dict for {name cells} $$lists {'; \
		echo '  set handle [open $(VIEWS_TECH_OUT)/$$name.txt w]'; \
		echo '  puts $$handle [join $$cells \n]'; \
		echo '  close $$handle'; \
		echo '}'; } | $(VIEWS_OPENROAD) > $(VIEWS_LOGS)/cell_lists.log 2>&1 \
		|| { tail -20 $(VIEWS_LOGS)/cell_lists.log; exit 1; }
	@wc -l $(foreach list,$(VIEWS_CELL_LISTS),$(VIEWS_TECH_OUT)/$(list).txt) | head -5

# The top's abstract against its own timing: each port timed at SS on the
# routed top from an ideal edge at kv_clk, with the SDC's derates, and the
# Liberty must agree with it within VIEWS_CHECK_THRESHOLD ps on every arc.
# kv_rst_n is left out. It is asynchronous, the SDC bounds it with a
# set_max_delay only, and its arc is the model's reading of that bound.
VIEWS_CHECK_THRESHOLD ?= 5
VIEWS_CHECK_ABSTRACT = python3 scripts/check_abstract.py --ports $(VIEWS_CHECK)/kvms_ports_SS.txt \
	--threshold $(VIEWS_CHECK_THRESHOLD) --skip kv_rst_n

$(VIEWS_CHECK)/kvms_ports_SS.txt: $(VIEWS_KVMS_DB) $(VIEWS_BANK_ABSTRACT)/kvms_bank_SS.lib $(VIEWS_KVMS_SDC) \
		scripts/abstract_ports.tcl $(VIEWS_TECH)/tech.tcl
	@mkdir -p $(dir $@) $(VIEWS_LOGS)
	TECH=$(VIEWS_TECH) THREADS=$(VIEWS_THREADS) IN=$(VIEWS_KVMS_DB) SDC=$(VIEWS_KVMS_SDC) \
		SPEF=$(VIEWS_KVMS_FINAL)/kvms_SS.spef BANK_VIEWS=$(VIEWS_BANK_ABSTRACT) OUT=$@ \
		$(VIEWS_OPENROAD) scripts/abstract_ports.tcl > $(VIEWS_LOGS)/kvms_ports_SS.log 2>&1 \
		|| { grep -v STA-1212 $(VIEWS_LOGS)/kvms_ports_SS.log | tail -20; exit 1; }

$(VIEWS_CHECK)/kvms_abstract_SS.txt: $(VIEWS_KVMS)/kvms_SS.lib $(VIEWS_CHECK)/kvms_ports_SS.txt scripts/check_abstract.py
	$(VIEWS_CHECK_ABSTRACT) --liberty $< --table $@.tmp
	@mv $@.tmp $@

check-abstract-top: $(VIEWS_CHECK)/kvms_abstract_SS.txt
	@tail -1 $<

# The check must fail on a copy of the Liberty in which wr_valid's setup
# requirement was lowered by 30 ps, and on the fast corner's Liberty given
# for the slow one.
VIEWS_FAIL := $(VIEWS_CHECK)/fail
check-abstract-top-fail: $(VIEWS_KVMS)/kvms_SS.lib $(VIEWS_KVMS)/kvms_FF.lib $(VIEWS_CHECK)/kvms_ports_SS.txt
	@mkdir -p $(VIEWS_FAIL)
	awk '/pin\("/ { port = /"wr_valid"/; setup = 0 } \
		/timing_type : / { setup = /setup_rising/ } \
		port && setup && match($$0, /values\("[-0-9.]+"\)/) { \
			value = substr($$0, RSTART + 8, RLENGTH - 10); \
			sub(/values\("[-0-9.]+"\)/, sprintf("values(\"%.5f\")", value - 30)) } \
		{ print }' $(VIEWS_KVMS)/kvms_SS.lib > $(VIEWS_FAIL)/kvms_SS_optimistic.lib
	! $(VIEWS_CHECK_ABSTRACT) --liberty $(VIEWS_FAIL)/kvms_SS_optimistic.lib --table $(VIEWS_FAIL)/optimistic.txt
	grep "^beyond .*: wr_valid setup" $(VIEWS_FAIL)/optimistic.txt
	! $(VIEWS_CHECK_ABSTRACT) --liberty $(VIEWS_KVMS)/kvms_FF.lib --table $(VIEWS_FAIL)/fast.txt > /dev/null
	tail -1 $(VIEWS_FAIL)/fast.txt
	@echo "check-abstract-top-fail: the check failed on the lowered setup and on the fast corner's Liberty"
