# Technology set-up, synthesis of both levels and the bank's stages from
# synthesis to GDS and abstracts. Every stage restarts from the previous checkpoint and is
# redone when the content of its inputs changes (flow/stamp.py).

FLOW_DEFAULT_GOAL := $(.DEFAULT_GOAL)

TECH_OUT := build/tech
BANK_OUT := build/kvms_bank
KVMS_SYNTH_OUT := build/kvms/synth
STAMPS := build/stamps
STAMP := python3 flow/stamp.py
OPENROAD_RUN := openroad -exit -no_init -threads 8
YOSYS_RUN := TMPDIR=/tmp yosys
SIGNOFF ?= signoff

BANK_RTL := rtl/kvms_pkg.sv rtl/kvms_bank.sv rtl/kvms_bank_ctrl.sv rtl/kvms_ecc_encode.sv \
	rtl/kvms_ecc_decode.sv rtl/kvms_pt_ecc.sv rtl/kvms_return_queue.sv rtl/kvms_sram_256x64.sv \
	rtl/kvms_sram_256x32.sv rtl/kvms_clock_gate.sv
KVMS_RTL := $(sort $(wildcard rtl/*.sv))
SYNTH_SCRIPTS := flow/common/synth.tcl flow/common/abc.script
OPEN_SCRIPTS := flow/common/open.tcl flow/kvms_bank/settings.tcl flow/kvms_bank/rc.tcl constraints/kvms_bank.sdc
BANK_ENV := TECH=$(TECH_OUT) LEVEL=kvms_bank SDC=constraints/kvms_bank.sdc REPORTS=$(BANK_OUT)/reports

.PHONY: FORCE tech bank-synth bank-entries kvms-synth bank-floorplan bank-scan bank-macros bank-taps \
	bank-pdn bank-pins bank-global-place bank-scan-chains bank-place bank-abstract bank-check \
	bank-check-faults bank-early ci-flow bank-cts bank-route-global bank-route bank-eco bank-final bank-gds \
	bank-picture bank-abstract-final

# technology
tech: $(TECH_OUT)/tech.tcl

$(STAMPS)/tech: FORCE
	@$(STAMP) $@ flow/tech/setup.py =$(FLOW_HOME)

$(TECH_OUT)/tech.tcl: $(STAMPS)/tech
	python3 flow/tech/setup.py --out $(TECH_OUT)

# synthesis
bank-synth: $(BANK_OUT)/synth/kvms_bank.v
kvms-synth: $(KVMS_SYNTH_OUT)/kvms.v

$(STAMPS)/bank-synth: FORCE
	@$(STAMP) $@ $(BANK_RTL) $(SYNTH_SCRIPTS)

$(BANK_OUT)/synth/kvms_bank.v: $(STAMPS)/bank-synth $(TECH_OUT)/tech.tcl
	@mkdir -p $(dir $@)
	LEVEL=kvms_bank SOURCES="$(BANK_RTL)" OUT=$(dir $@) TECH=$(TECH_OUT) \
		$(YOSYS_RUN) -c flow/common/synth.tcl > $(dir $@)yosys.log 2>&1 || { tail -20 $(dir $@)yosys.log; exit 1; }
	@grep -E "^ +[0-9]+ +[0-9.E+]+ +cells" $(dir $@)stat.txt

$(STAMPS)/kvms-synth: FORCE
	@$(STAMP) $@ $(KVMS_RTL) $(SYNTH_SCRIPTS)

$(KVMS_SYNTH_OUT)/kvms.v: $(STAMPS)/kvms-synth $(TECH_OUT)/tech.tcl
	@mkdir -p $(dir $@)
	LEVEL=kvms SOURCES="$(KVMS_RTL)" BLACKBOXES=kvms_bank OUT=$(dir $@) TECH=$(TECH_OUT) \
		$(YOSYS_RUN) -c flow/common/synth.tcl > $(dir $@)yosys.log 2>&1 || { tail -20 $(dir $@)yosys.log; exit 1; }
	@grep -E "^ +[0-9]+ +[0-9.E+]+ +cells" $(dir $@)stat.txt

# The bank at each return-queue depth that the specification allows to be chosen.
BANK_ENTRIES := 2 4 7
bank-entries: $(foreach entries,$(BANK_ENTRIES),$(BANK_OUT)/entries_$(entries)/kvms_bank.v)
	@for entries in $(BANK_ENTRIES); do \
		printf "RETURN_ENTRIES %s: " $$entries; \
		grep -E "^ +[0-9]+ +[0-9.E+]+ +cells" $(BANK_OUT)/entries_$$entries/stat.txt; \
	done

$(BANK_OUT)/entries_%/kvms_bank.v: $(STAMPS)/bank-synth $(TECH_OUT)/tech.tcl
	@mkdir -p $(dir $@)
	LEVEL=kvms_bank SOURCES="$(BANK_RTL)" OUT=$(dir $@) TECH=$(TECH_OUT) RETURN_ENTRIES=$* \
		$(YOSYS_RUN) -c flow/common/synth.tcl > $(dir $@)yosys.log 2>&1 || { tail -20 $(dir $@)yosys.log; exit 1; }

# bank stages: checkpoint, script, input checkpoint, other scripts it reads
define bank_stage
$(STAMPS)/bank-$(1): FORCE
	@$(STAMP) $$@ $(2) $(4) $(OPEN_SCRIPTS)

$(BANK_OUT)/$(1).odb: $(3) $(STAMPS)/bank-$(1) $(TECH_OUT)/tech.tcl
	@mkdir -p $(BANK_OUT)/logs
	$(BANK_ENV) IN=$(3) OUT=$$@.tmp $(OPENROAD_RUN) $(2) > $(BANK_OUT)/logs/$(1).log 2>&1 \
		|| { grep -v STA-1212 $(BANK_OUT)/logs/$(1).log | tail -20; exit 1; }
	@mv $$@.tmp $$@
	@grep -E "^(floorplan|macros|scan_swap|scan_stitch|pins):" $(BANK_OUT)/logs/$(1).log || true
endef

$(eval $(call bank_stage,1_floorplan,flow/kvms_bank/floorplan.tcl,$(BANK_OUT)/synth/kvms_bank.v))
$(eval $(call bank_stage,2_scan,flow/common/scan_swap.tcl,$(BANK_OUT)/1_floorplan.odb))
$(eval $(call bank_stage,3_macros,flow/kvms_bank/macros.tcl,$(BANK_OUT)/2_scan.odb))
$(eval $(call bank_stage,4_taps,flow/kvms_bank/taps.tcl,$(BANK_OUT)/3_macros.odb))
$(eval $(call bank_stage,5_pdn,flow/kvms_bank/pdn.tcl,$(BANK_OUT)/4_taps.odb))
$(eval $(call bank_stage,6_pins,flow/kvms_bank/pins.tcl,$(BANK_OUT)/5_pdn.odb))
$(eval $(call bank_stage,7_global_place,flow/kvms_bank/place.tcl,$(BANK_OUT)/6_pins.odb))
$(eval $(call bank_stage,8_scan_chains,flow/common/scan_stitch.tcl,$(BANK_OUT)/7_global_place.odb))
$(eval $(call bank_stage,9_place,flow/kvms_bank/repair.tcl,$(BANK_OUT)/8_scan_chains.odb))
$(eval $(call bank_stage,10_cts,flow/kvms_bank/cts.tcl,$(BANK_OUT)/9_place.odb,flow/common/report.tcl))
$(eval $(call bank_stage,11_route_global,flow/kvms_bank/route_global.tcl,$(BANK_OUT)/10_cts.odb,flow/common/report.tcl \
	flow/kvms_bank/hold_buffers.tcl))
$(eval $(call bank_stage,12_route,flow/kvms_bank/route.tcl,$(BANK_OUT)/11_route_global.odb))

# The ECO reads the routed bank's extraction, made in a session of its own,
# and runs twice: the second round repairs what the first one's new route
# left, on that route's extraction, and must leave the bank clean.
$(STAMPS)/bank-extract: FORCE
	@$(STAMP) $@ flow/kvms_bank/extract.tcl flow/common/extraction.tcl $(OPEN_SCRIPTS)

$(BANK_OUT)/%.spef: $(BANK_OUT)/%.odb $(STAMPS)/bank-extract $(TECH_OUT)/tech.tcl
	$(BANK_ENV) IN=$< OUT=$@.tmp $(OPENROAD_RUN) flow/kvms_bank/extract.tcl > $(BANK_OUT)/logs/$*_extract.log 2>&1 \
		|| { tail -20 $(BANK_OUT)/logs/$*_extract.log; exit 1; }
	@mv $@.tmp $@

$(STAMPS)/bank-eco: FORCE
	@$(STAMP) $@ flow/kvms_bank/eco.tcl flow/common/report.tcl flow/kvms_bank/hold_buffers.tcl \
		flow/common/extraction.tcl $(OPEN_SCRIPTS)

# round input, round output, report name, last round
define bank_eco
$(BANK_OUT)/$(2).odb: $(BANK_OUT)/$(1).odb $(BANK_OUT)/$(1).spef $(STAMPS)/bank-eco $(TECH_OUT)/tech.tcl
	$(BANK_ENV) IN=$$< SPEF=$(BANK_OUT)/$(1).spef ECO_NAME=$(3) ECO_LAST=$(4) OUT=$$@.tmp $(OPENROAD_RUN) \
		flow/kvms_bank/eco.tcl > $(BANK_OUT)/logs/$(2).log 2>&1 \
		|| { grep -v STA-1212 $(BANK_OUT)/logs/$(2).log | tail -20; exit 1; }
	@mv $$@.tmp $$@
endef

$(eval $(call bank_eco,12_route,12_eco,eco,0))
$(eval $(call bank_eco,12_eco,12_eco2,eco2,1))

$(eval $(call bank_stage,13_final,flow/kvms_bank/final.tcl,$(BANK_OUT)/12_eco2.odb,flow/common/report.tcl))

bank-floorplan: $(BANK_OUT)/1_floorplan.odb
bank-scan: $(BANK_OUT)/2_scan.odb
bank-macros: $(BANK_OUT)/3_macros.odb
bank-taps: $(BANK_OUT)/4_taps.odb
bank-pdn: $(BANK_OUT)/5_pdn.odb
bank-pins: $(BANK_OUT)/6_pins.odb
bank-global-place: $(BANK_OUT)/7_global_place.odb
bank-scan-chains: $(BANK_OUT)/8_scan_chains.odb
bank-place: $(BANK_OUT)/9_place.odb
	@cat $(BANK_OUT)/reports/place_slack.rpt | head -3
bank-cts: $(BANK_OUT)/10_cts.odb
	@cat $(BANK_OUT)/reports/cts_clock.rpt $(BANK_OUT)/reports/cts_slack.rpt
bank-route-global: $(BANK_OUT)/11_route_global.odb
	@grep -E "^(Total|M[1-5] )" $(BANK_OUT)/logs/11_route_global.log | tail -6 || true
	@cat $(BANK_OUT)/reports/route_global_slack.rpt | head -12
bank-route: $(BANK_OUT)/12_route.odb
	@grep -E "DRT-0199|Number of violations" $(BANK_OUT)/logs/12_route.log | tail -2 || true
bank-eco: $(BANK_OUT)/12_eco2.odb
	@cat $(BANK_OUT)/reports/eco.rpt $(BANK_OUT)/reports/eco2.rpt
bank-final: $(BANK_OUT)/13_final.odb
	@cat $(BANK_OUT)/reports/final_clock.rpt $(BANK_OUT)/reports/final_slack.rpt | head -30

# GDS from the final DEF and the platform's cell layouts
BANK_FINAL := $(BANK_OUT)/final
bank-gds: $(BANK_FINAL)/kvms_bank.gds

$(STAMPS)/bank-gds: FORCE
	@$(STAMP) $@ flow/common/gds.py

$(BANK_FINAL)/kvms_bank.gds: $(BANK_OUT)/13_final.odb $(STAMPS)/bank-gds
	klayout -zz -r flow/common/gds.py -rd tech_json=$(TECH_OUT)/tech.json -rd def_file=$(BANK_FINAL)/kvms_bank.def \
		-rd top=kvms_bank -rd gds=$@.tmp.gds > $(BANK_OUT)/logs/gds.log 2>&1 || { tail -20 $(BANK_OUT)/logs/gds.log; exit 1; }
	@mv $@.tmp.gds $@
	@tail -1 $(BANK_OUT)/logs/gds.log

# layout pictures: placed with the global route's congestion, and routed
bank-picture: $(BANK_OUT)/kvms_bank_placed.png $(BANK_OUT)/kvms_bank_routed.png

$(BANK_OUT)/kvms_bank_placed.png: $(BANK_OUT)/11_route_global.odb flow/common/picture.py flow/common/picture_shapes.tcl
	PICTURE_DB=$< PICTURE_SHAPES=$(BANK_OUT)/picture_shapes.txt \
		PICTURE_CONGESTION=$(BANK_OUT)/reports/route_global_congestion.rpt \
		$(OPENROAD_RUN) flow/common/picture_shapes.tcl > $(BANK_OUT)/logs/picture.log 2>&1
	klayout -zz -r flow/common/picture.py -rd shapes=$(BANK_OUT)/picture_shapes.txt -rd png=$@ >> $(BANK_OUT)/logs/picture.log 2>&1

$(BANK_OUT)/kvms_bank_routed.png: $(BANK_FINAL)/kvms_bank.gds flow/common/picture.py
	klayout -zz -r flow/common/picture.py -rd gds=$< -rd png=$@ \
		-rd layers=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp >> $(BANK_OUT)/logs/picture.log 2>&1

# abstract: one corner a session, the LEF with the slow one
BANK_CORNERS := SS TT FF
bank-abstract: $(foreach corner,$(BANK_CORNERS),$(BANK_OUT)/abstract/kvms_bank_$(corner).lib \
	$(BANK_OUT)/abstract/kvms_bank_$(corner)_early.lib) $(BANK_OUT)/abstract/kvms_bank.lef

$(STAMPS)/bank-abstract: FORCE
	@$(STAMP) $@ flow/common/abstract.tcl $(OPEN_SCRIPTS)

$(BANK_OUT)/abstract/kvms_bank_%.lib: $(BANK_OUT)/9_place.odb $(STAMPS)/bank-abstract
	@mkdir -p $(BANK_OUT)/logs
	$(BANK_ENV) CORNER=$* ABSTRACT=$(BANK_OUT)/abstract IN=$< $(OPENROAD_RUN) flow/common/abstract.tcl \
		> $(BANK_OUT)/logs/abstract_$*.log 2>&1 || { tail -20 $(BANK_OUT)/logs/abstract_$*.log; exit 1; }

$(BANK_OUT)/abstract/kvms_bank.lef: $(BANK_OUT)/abstract/kvms_bank_SS.lib
	@test -s $@

# the early library of each corner comes with the late one
$(BANK_OUT)/abstract/kvms_bank_%_early.lib: $(BANK_OUT)/abstract/kvms_bank_%.lib
	@test -s $@

# abstract of the routed bank, on its extracted parasitics
bank-abstract-final: $(foreach corner,$(BANK_CORNERS),$(BANK_OUT)/abstract_final/kvms_bank_$(corner).lib \
	$(BANK_OUT)/abstract_final/kvms_bank_$(corner)_early.lib) $(BANK_OUT)/abstract_final/kvms_bank.lef

$(BANK_OUT)/abstract_final/kvms_bank_%.lib: $(BANK_OUT)/13_final.odb $(STAMPS)/bank-abstract
	@mkdir -p $(BANK_OUT)/logs
	$(BANK_ENV) CORNER=$* ABSTRACT=$(BANK_OUT)/abstract_final SPEF=$(BANK_FINAL)/kvms_bank_$*.spef IN=$< \
		$(OPENROAD_RUN) flow/common/abstract.tcl > $(BANK_OUT)/logs/abstract_final_$*.log 2>&1 \
		|| { tail -20 $(BANK_OUT)/logs/abstract_final_$*.log; exit 1; }

$(BANK_OUT)/abstract_final/kvms_bank.lef: $(BANK_OUT)/abstract_final/kvms_bank_SS.lib
	@test -s $@

$(BANK_OUT)/abstract_final/kvms_bank_%_early.lib: $(BANK_OUT)/abstract_final/kvms_bank_%.lib
	@test -s $@

# checks on the placed bank, in both modes
bank-check: $(BANK_OUT)/9_place.odb
	@mkdir -p $(BANK_OUT)/checks
	for mode in func shift; do \
		$(BANK_ENV) SIGNOFF_MODE=$$mode IN=$< $(OPENROAD_RUN) flow/common/check.tcl \
			> $(BANK_OUT)/checks/$$mode.log 2>&1 || { grep "^check:" $(BANK_OUT)/checks/$$mode.log; exit 1; }; \
		grep "^check:" $(BANK_OUT)/checks/$$mode.log; \
	done

# Each check must fail on one deliberately broken input.
FAULTS := $(BANK_OUT)/faults
bank-check-faults: $(BANK_OUT)/9_place.odb
	@mkdir -p $(FAULTS)
	sed -e '/set_output_delay/d' constraints/kvms_bank.sdc > $(FAULTS)/unconstrained.sdc
	! $(BANK_ENV) SDC=$(FAULTS)/unconstrained.sdc IN=$< $(OPENROAD_RUN) flow/common/check.tcl > $(FAULTS)/unconstrained.log 2>&1
	grep "^check: FAIL .*unconstrained endpoints" $(FAULTS)/unconstrained.log
	sed -e '$$a set_load 5 [get_ports no_such_port]' constraints/kvms_bank.sdc > $(FAULTS)/unmatched.sdc
	! $(BANK_ENV) SDC=$(FAULTS)/unmatched.sdc IN=$< $(OPENROAD_RUN) flow/common/check.tcl > $(FAULTS)/unmatched.log 2>&1
	grep "^check: FAIL .*matches nothing" $(FAULTS)/unmatched.log
	for fault in macro_overlap supply_open; do \
		FAULT=$$fault IN=$< OUT=$(FAULTS)/$$fault.odb $(OPENROAD_RUN) flow/common/fault.tcl > $(FAULTS)/$$fault.make.log 2>&1 \
			|| { tail -5 $(FAULTS)/$$fault.make.log; exit 1; }; \
		! $(BANK_ENV) IN=$(FAULTS)/$$fault.odb $(OPENROAD_RUN) flow/common/check.tcl > $(FAULTS)/$$fault.log 2>&1 || exit 1; \
	done
	grep "^check: FAIL macro .* overlaps" $(FAULTS)/macro_overlap.log
	grep "^check: FAIL supply pin .* unconnected" $(FAULTS)/supply_open.log
	@echo "bank-check-faults: every check failed on its broken input"

# constraints and taps of the placed bank, by sign-off
bank-early: $(BANK_OUT)/9_place.odb
	@test -f signoff/kvms_bank.toml || { echo "bank-early: signoff/kvms_bank.toml is missing"; exit 1; }
	$(SIGNOFF) run signoff/kvms_bank.toml --early $<

ci-flow: bank-place bank-check bank-check-faults

.DEFAULT_GOAL := $(FLOW_DEFAULT_GOAL)
