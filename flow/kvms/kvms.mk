# kvms top: floorplan to GDS, pictures, flat timing and the floorplan check
# A stage is redone when the content of its scripts, settings, constraints or
# input views changes (flow/stamp.py), or when its input checkpoint is rebuilt.

KVMS_FLOW := flow/kvms
KVMS_OUT ?= build/kvms
KVMS_REPORTS = $(KVMS_OUT)/reports
KVMS_FINAL = $(KVMS_OUT)/final
KVMS_TECH ?= build/tech
KVMS_NETLIST ?= build/kvms/synth/kvms.v
KVMS_SDC ?= constraints/kvms.sdc
KVMS_STAMPS ?= build/stamps
KVMS_STAMP ?= python3 flow/stamp.py
KVMS_OPENROAD ?= openroad -no_splash -exit
KLAYOUT ?= klayout

# Bank views: the top is placed with the placed bank's abstract and timed
# from the clock tree on with the routed bank's, whose LEF must be the same.
KVMS_BANK_OUT ?= build/kvms_bank
KVMS_BANK_PLACED_VIEWS ?= $(KVMS_BANK_OUT)/abstract
KVMS_BANK_VIEWS ?= $(KVMS_BANK_OUT)/abstract_final
KVMS_BANK_LEF = $(KVMS_BANK_PLACED_VIEWS)/kvms_bank.lef
KVMS_BANK_PLACED_LIBS = $(foreach corner,SS TT FF,$(KVMS_BANK_PLACED_VIEWS)/kvms_bank_$(corner).lib \
	$(KVMS_BANK_PLACED_VIEWS)/kvms_bank_$(corner)_early.lib)
KVMS_BANK_LIBS = $(foreach corner,SS TT FF,$(KVMS_BANK_VIEWS)/kvms_bank_$(corner).lib \
	$(KVMS_BANK_VIEWS)/kvms_bank_$(corner)_early.lib)
KVMS_BANK_GDS ?= $(KVMS_BANK_OUT)/final/kvms_bank.gds

# The placed bank and its settings, held to the floorplan and scan targets.
BANK_PLACED ?= build/kvms_bank/9_place.odb
BANK_SETTINGS ?= flow/kvms_bank/settings.tcl
CHECK_FLOORPLAN = openroad -python -no_splash scripts/check_floorplan.py

KVMS_ENV = TECH=$(KVMS_TECH) LEVEL=kvms REPORTS=$(KVMS_REPORTS) SDC=$(KVMS_SDC) BANK_LEF=$(KVMS_BANK_LEF) \
	BANK_VIEWS=$(KVMS_BANK_VIEWS)
KVMS_PLACED_ENV = $(KVMS_ENV) BANK_VIEWS=$(KVMS_BANK_PLACED_VIEWS)
KVMS_SESSION := $(KVMS_FLOW)/open.tcl $(KVMS_FLOW)/settings.tcl $(KVMS_FLOW)/rc.tcl $(KVMS_SDC) $(KVMS_TECH)/tech.tcl
KVMS_PLACED_SESSION := $(KVMS_SESSION) $(KVMS_BANK_PLACED_LIBS)
KVMS_ROUTED_SESSION := $(KVMS_SESSION) $(KVMS_BANK_LIBS)
KVMS_REPORT := $(KVMS_FLOW)/report.tcl

.PHONY: test-access-point-nets kvms-floorplan kvms-scan kvms-pdn kvms-global-place kvms-scan-chains kvms-place \
	kvms-route-estimate kvms-picture kvms-cts kvms-route-global kvms-route kvms-eco kvms-final kvms-gds \
	kvms-pictures flat-timing flat-timing-fail check-floorplan check-floorplan-fail

kvms-floorplan: $(KVMS_OUT)/1_floorplan.odb
kvms-scan: $(KVMS_OUT)/2_scan.odb
kvms-pdn: $(KVMS_OUT)/3_pdn.odb
kvms-global-place: $(KVMS_OUT)/4_global_place.odb
kvms-scan-chains: $(KVMS_OUT)/5_scan_chains.odb
kvms-place: $(KVMS_OUT)/6_place.odb
kvms-route-estimate: $(KVMS_REPORTS)/route_estimate.txt
kvms-picture: $(KVMS_OUT)/kvms_placed.png
kvms-cts: $(KVMS_OUT)/7_cts.odb
	@cat $(KVMS_REPORTS)/cts_taps.rpt $(KVMS_REPORTS)/cts_clock.rpt $(KVMS_REPORTS)/cts_slack.rpt
kvms-route-global: $(KVMS_OUT)/8_route_global.odb
	@grep -E "^(Total|M[1-9] )" $(KVMS_OUT)/logs/8_route_global.log | tail -10 || true
	@cat $(KVMS_REPORTS)/route_global_slack.rpt | head -12
kvms-route: $(KVMS_OUT)/9_route.odb
	@grep -E "Number of violations" $(KVMS_OUT)/logs/9_route.log | tail -1 || true
kvms-eco: $(KVMS_OUT)/9_eco3.odb
	@cat $(KVMS_REPORTS)/eco_slack.rpt $(KVMS_REPORTS)/eco2_slack.rpt $(KVMS_REPORTS)/eco3_slack.rpt | head -36
kvms-final: $(KVMS_OUT)/10_final.odb
	@cat $(KVMS_REPORTS)/final_clock.rpt $(KVMS_REPORTS)/final_slack.rpt | head -60
kvms-gds: $(KVMS_FINAL)/kvms.gds
kvms-pictures: $(KVMS_OUT)/kvms_placed.png $(KVMS_OUT)/kvms_congestion.png $(KVMS_OUT)/kvms_routed.png \
	$(KVMS_OUT)/kvms_routed_strip.png

flow/pin_order.txt: $(KVMS_FLOW)/pin_order.py
	python3 $< $@

# Run one stage from IN to OUT with the routed bank's views, or with the
# environment given third; the checkpoint appears only when the stage passes.
define kvms_stage
	@mkdir -p $(KVMS_OUT)/logs
	$(or $(3),$(KVMS_ENV)) IN=$(2) OUT=$@.tmp $(KVMS_OPENROAD) $(1) > $(KVMS_OUT)/logs/$(notdir $(basename $@)).log 2>&1 \
		|| { grep -v STA-1212 $(KVMS_OUT)/logs/$(notdir $(basename $@)).log | tail -20; exit 1; }
	@mv $@.tmp $@
	@grep -E "^(floorplan|scan_swap|power|scan_stitch|place|cts|route|eco|eco2|eco3|final):" $(KVMS_OUT)/logs/$(notdir $(basename $@)).log || true
endef

# stamps: stage name, the files whose content the stage depends on, and
# files or =text that come with those and are hashed as well
define kvms_stamp
$(KVMS_STAMPS)/kvms-$(1): FORCE $(2)
	@$(KVMS_STAMP) $$@ $(2) $(3)
endef

$(eval $(call kvms_stamp,floorplan,$(KVMS_FLOW)/floorplan.tcl $(KVMS_FLOW)/settings.tcl flow/pin_order.txt \
	$(KVMS_NETLIST) $(KVMS_BANK_LEF) $(KVMS_TECH)/tech.tcl))
$(eval $(call kvms_stamp,scan,flow/common/scan_swap.tcl flow/common/open.tcl $(KVMS_FLOW)/settings.tcl $(KVMS_TECH)/tech.tcl))
$(eval $(call kvms_stamp,pdn,$(KVMS_FLOW)/power.tcl $(KVMS_FLOW)/settings.tcl $(KVMS_TECH)/tech.tcl))
$(eval $(call kvms_stamp,global-place,$(KVMS_FLOW)/global_place.tcl $(KVMS_PLACED_SESSION),$(KVMS_TECH)/rc.tcl))
$(eval $(call kvms_stamp,scan-chains,flow/common/scan_stitch.tcl flow/common/open.tcl $(KVMS_FLOW)/settings.tcl \
	$(KVMS_TECH)/tech.tcl))
$(eval $(call kvms_stamp,place,$(KVMS_FLOW)/place.tcl $(KVMS_FLOW)/fanout_trees.tcl $(KVMS_PLACED_SESSION),$(KVMS_TECH)/rc.tcl))
$(eval $(call kvms_stamp,cts,$(KVMS_FLOW)/cts.tcl $(KVMS_FLOW)/clock.tcl $(KVMS_REPORT) $(KVMS_ROUTED_SESSION),$(KVMS_TECH)/rc.tcl))
$(eval $(call kvms_stamp,taps,$(KVMS_FLOW)/taps.tcl $(KVMS_FLOW)/clock.tcl $(KVMS_REPORT) $(KVMS_ROUTED_SESSION),$(KVMS_TECH)/rc.tcl))
$(eval $(call kvms_stamp,route-global,$(KVMS_FLOW)/route_global.tcl $(KVMS_FLOW)/clock.tcl $(KVMS_REPORT) $(KVMS_ROUTED_SESSION),$(KVMS_TECH)/rc.tcl))
$(eval $(call kvms_stamp,route,$(KVMS_FLOW)/route.tcl $(KVMS_REPORT) $(KVMS_ROUTED_SESSION),$(KVMS_TECH)/rc.tcl))
$(eval $(call kvms_stamp,extract,$(KVMS_FLOW)/extract.tcl flow/common/extraction.tcl $(KVMS_SESSION) $(KVMS_BANK_LIBS),$(KVMS_TECH)/rc.tcl))
$(eval $(call kvms_stamp,eco,$(KVMS_FLOW)/eco.tcl $(KVMS_FLOW)/clock.tcl $(KVMS_REPORT) $(KVMS_ROUTED_SESSION),$(KVMS_TECH)/rc.tcl))
$(eval $(call kvms_stamp,eco-nets,$(KVMS_FLOW)/eco_nets.tcl $(KVMS_FLOW)/eco_route.tcl $(KVMS_FLOW)/access_point_nets.tcl $(KVMS_REPORT) $(KVMS_ROUTED_SESSION),$(KVMS_TECH)/rc.tcl))
$(eval $(call kvms_stamp,final,$(KVMS_FLOW)/final.tcl flow/common/extraction.tcl $(KVMS_REPORT) $(KVMS_ROUTED_SESSION),$(KVMS_TECH)/rc.tcl))
$(eval $(call kvms_stamp,gds,$(KVMS_FLOW)/gds.py $(KVMS_BANK_GDS) $(KVMS_BANK_VIEWS)/kvms_bank.lef $(KVMS_TECH)/tech.tcl))

# stages
$(KVMS_OUT)/1_floorplan.odb: $(KVMS_STAMPS)/kvms-floorplan
	$(call kvms_stage,$(KVMS_FLOW)/floorplan.tcl,$(KVMS_NETLIST),$(KVMS_PLACED_ENV))

$(KVMS_OUT)/2_scan.odb: $(KVMS_OUT)/1_floorplan.odb $(KVMS_STAMPS)/kvms-scan
	$(call kvms_stage,flow/common/scan_swap.tcl,$(KVMS_OUT)/1_floorplan.odb,$(KVMS_PLACED_ENV))

$(KVMS_OUT)/3_pdn.odb: $(KVMS_OUT)/2_scan.odb $(KVMS_STAMPS)/kvms-pdn
	$(call kvms_stage,$(KVMS_FLOW)/power.tcl,$(KVMS_OUT)/2_scan.odb,$(KVMS_PLACED_ENV))

$(KVMS_OUT)/4_global_place.odb: $(KVMS_OUT)/3_pdn.odb $(KVMS_STAMPS)/kvms-global-place
	$(call kvms_stage,$(KVMS_FLOW)/global_place.tcl,$(KVMS_OUT)/3_pdn.odb,$(KVMS_PLACED_ENV))

$(KVMS_OUT)/5_scan_chains.odb: $(KVMS_OUT)/4_global_place.odb $(KVMS_STAMPS)/kvms-scan-chains
	$(call kvms_stage,flow/common/scan_stitch.tcl,$(KVMS_OUT)/4_global_place.odb,$(KVMS_PLACED_ENV))

# Constraints that match nothing are errors here, as in CI.
$(KVMS_OUT)/6_place.odb: $(KVMS_OUT)/5_scan_chains.odb $(KVMS_STAMPS)/kvms-place
	$(call kvms_stage,$(KVMS_FLOW)/place.tcl,$(KVMS_OUT)/5_scan_chains.odb,$(KVMS_PLACED_ENV))
	@! grep -E "WARNING STA-[0-9]+\] .* not found" $(KVMS_OUT)/logs/6_place.log

# The routed bank's LEF must be the one that the top was placed with.
$(KVMS_OUT)/7_cts.odb: $(KVMS_OUT)/6_place.odb $(KVMS_STAMPS)/kvms-cts
	@cmp -s $(KVMS_BANK_LEF) $(KVMS_BANK_VIEWS)/kvms_bank.lef \
		|| { echo "kvms-cts: $(KVMS_BANK_VIEWS)/kvms_bank.lef differs from $(KVMS_BANK_LEF), place the top again"; exit 1; }
	$(call kvms_stage,$(KVMS_FLOW)/cts.tcl,$(KVMS_OUT)/6_place.odb)

# The taps stage routes once to set the taps' chains on the routed wires.
# Global route starts again in a session of its own: after that change to
# the clock nets, repair in the same session stopped with EST-0104.
$(KVMS_OUT)/8_taps.odb: $(KVMS_OUT)/7_cts.odb $(KVMS_STAMPS)/kvms-taps
	$(call kvms_stage,$(KVMS_FLOW)/taps.tcl,$(KVMS_OUT)/7_cts.odb)

$(KVMS_OUT)/8_route_global.odb: $(KVMS_OUT)/8_taps.odb $(KVMS_STAMPS)/kvms-route-global
	$(call kvms_stage,$(KVMS_FLOW)/route_global.tcl,$(KVMS_OUT)/8_taps.odb)

$(KVMS_OUT)/9_route.odb: $(KVMS_OUT)/8_route_global.odb $(KVMS_STAMPS)/kvms-route
	$(call kvms_stage,$(KVMS_FLOW)/route.tcl,$(KVMS_OUT)/8_route_global.odb)

# Timing ECO on the routed top, on its own extraction, which runs in a
# session of its own since it drops the router's patches. The ECO runs twice:
# the second round repairs what the first one's new route left, on that
# route's extraction, or keeps the database when that extraction meets
# timing. The extraction's log is STAGE_extract.log, so that the stage's own
# log stays.
$(KVMS_OUT)/9_%.spef: $(KVMS_OUT)/9_%.odb $(KVMS_STAMPS)/kvms-extract
	@mkdir -p $(KVMS_OUT)/logs
	$(KVMS_ENV) IN=$< OUT=$@.tmp $(KVMS_OPENROAD) $(KVMS_FLOW)/extract.tcl \
		> $(KVMS_OUT)/logs/9_$*_extract.log 2>&1 || { tail -20 $(KVMS_OUT)/logs/9_$*_extract.log; exit 1; }
	@mv $@.tmp $@

$(KVMS_OUT)/9_eco.odb: $(KVMS_OUT)/9_route.odb $(KVMS_OUT)/9_route.spef $(KVMS_STAMPS)/kvms-eco
	$(call kvms_stage,$(KVMS_FLOW)/eco.tcl,$(KVMS_OUT)/9_route.odb,$(KVMS_ENV) SPEF=$(KVMS_OUT)/9_route.spef)

$(KVMS_OUT)/9_eco2.odb: $(KVMS_OUT)/9_eco.odb $(KVMS_OUT)/9_eco.spef $(KVMS_STAMPS)/kvms-eco
	$(call kvms_stage,$(KVMS_FLOW)/eco.tcl,$(KVMS_OUT)/9_eco.odb,$(KVMS_ENV) SPEF=$(KVMS_OUT)/9_eco.spef ECO_NAME=eco2)

# The last round (eco_nets.tcl) changes only the nets it must, on the second
# round's extraction, and routes only those again, or keeps the database
# when that extraction meets timing and every limit.
$(KVMS_OUT)/9_eco3.odb: $(KVMS_OUT)/9_eco2.odb $(KVMS_OUT)/9_eco2.spef $(KVMS_STAMPS)/kvms-eco-nets
	$(call kvms_stage,$(KVMS_FLOW)/eco_nets.tcl,$(KVMS_OUT)/9_eco2.odb,$(KVMS_ENV) SPEF=$(KVMS_OUT)/9_eco2.spef ECO_NAME=eco3)

# The final stage writes the database, DEF, netlist and SPEF per corner.
$(KVMS_OUT)/10_final.odb: $(KVMS_OUT)/9_eco3.odb $(KVMS_STAMPS)/kvms-final
	$(call kvms_stage,$(KVMS_FLOW)/final.tcl,$(KVMS_OUT)/9_eco3.odb)

# GDS from the final DEF, with the platform's cells and the routed bank's GDS
# KLayout finds a relative LEF path from the DEF's folder, and with the bank's
# LEF not found it drew a dummy macro, so the bank's paths are absolute.
$(KVMS_FINAL)/kvms.gds: $(KVMS_OUT)/10_final.odb $(KVMS_STAMPS)/kvms-gds
	$(KLAYOUT) -zz -r $(KVMS_FLOW)/gds.py -rd tech_json=$(KVMS_TECH)/tech.json -rd def_file=$(KVMS_FINAL)/kvms.def \
		-rd bank_lef=$(abspath $(KVMS_BANK_LEF)) -rd bank_gds=$(abspath $(KVMS_BANK_GDS)) -rd gds=$@.tmp.gds \
		> $(KVMS_OUT)/logs/gds.log 2>&1 || { tail -20 $(KVMS_OUT)/logs/gds.log; exit 1; }
	@mv $@.tmp.gds $@
	@tail -1 $(KVMS_OUT)/logs/gds.log

$(KVMS_REPORTS)/route_estimate.txt: $(KVMS_FLOW)/route_estimate.tcl $(KVMS_OUT)/6_place.odb
	@mkdir -p $(KVMS_OUT)/logs
	$(KVMS_PLACED_ENV) IN=$(KVMS_OUT)/6_place.odb $(KVMS_OPENROAD) $< > $(KVMS_OUT)/logs/route_estimate.log 2>&1 \
		|| { tail -20 $(KVMS_OUT)/logs/route_estimate.log; exit 1; }
	sed -n '/Final congestion report/,/^Total/p' $(KVMS_OUT)/logs/route_estimate.log >> $@
	cat $@

# pictures: placed by unit, global route congestion, routed layout
$(KVMS_OUT)/kvms_placed.png: $(KVMS_FLOW)/picture.py $(KVMS_FLOW)/picture_shapes.tcl $(KVMS_OUT)/6_place.odb
	@mkdir -p $(KVMS_OUT)/logs
	PICTURE_DB=$(KVMS_OUT)/6_place.odb PICTURE_SHAPES=$(KVMS_REPORTS)/place_shapes.txt \
		$(KVMS_OPENROAD) $(KVMS_FLOW)/picture_shapes.tcl > $(KVMS_OUT)/logs/picture.log 2>&1
	$(KLAYOUT) -zz -r $< -rd shapes=$(KVMS_REPORTS)/place_shapes.txt -rd png=$@ >> $(KVMS_OUT)/logs/picture.log 2>&1
	test -s $@

$(KVMS_OUT)/kvms_congestion.png: $(KVMS_FLOW)/picture.py $(KVMS_FLOW)/picture_shapes.tcl $(KVMS_OUT)/8_route_global.odb
	PICTURE_DB=$(KVMS_OUT)/8_route_global.odb PICTURE_SHAPES=$(KVMS_REPORTS)/congestion_shapes.txt \
		PICTURE_CONGESTION=$(KVMS_REPORTS)/route_global_congestion.rpt \
		$(KVMS_OPENROAD) $(KVMS_FLOW)/picture_shapes.tcl > $(KVMS_OUT)/logs/picture_congestion.log 2>&1
	$(KLAYOUT) -zz -r $< -rd shapes=$(KVMS_REPORTS)/congestion_shapes.txt -rd png=$@ \
		>> $(KVMS_OUT)/logs/picture_congestion.log 2>&1
	test -s $@

# The routed pictures show the cells (active) and M2 to M5, without the grid
# and fill that cover the whole die; the second is the strip at the arbiter.
KVMS_ROUTED_LAYERS := 11/0 20/0 30/0 40/0 50/0
$(KVMS_OUT)/kvms_routed.png: $(KVMS_FLOW)/picture.py $(KVMS_FINAL)/kvms.gds
	$(KLAYOUT) -zz -r $< -rd gds=$(KVMS_FINAL)/kvms.gds -rd png=$@ -rd visible="$(KVMS_ROUTED_LAYERS)" \
		-rd layers=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp > $(KVMS_OUT)/logs/picture_routed.log 2>&1
	test -s $@

$(KVMS_OUT)/kvms_routed_strip.png: $(KVMS_FLOW)/picture.py $(KVMS_FINAL)/kvms.gds
	$(KLAYOUT) -zz -r $< -rd gds=$(KVMS_FINAL)/kvms.gds -rd png=$@ -rd visible="$(KVMS_ROUTED_LAYERS)" \
		-rd box="170 20 230 36.8" -rd size="2400 672" \
		-rd layers=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp > $(KVMS_OUT)/logs/picture_routed_strip.log 2>&1
	test -s $@

# floorplan and scan targets of the placed bank
# The ECO route's reading of DRT-1231 lines, on the placed top: a register's
# line gives its nets, and a line naming no cell fails.
test-access-point-nets: $(KVMS_OUT)/6_place.odb
	IN=$< OUT=$(KVMS_OUT)/check/access_point_nets $(KVMS_OPENROAD) tests/flow/access_point_nets.tcl

check-floorplan: $(BANK_PLACED)
	$(CHECK_FLOORPLAN) --db $(BANK_PLACED) --settings $(BANK_SETTINGS)

# The check must fail on a bank with one pin moved to the north edge, and on
# settings that name a layer above M5.
check-floorplan-fail: $(BANK_PLACED)
	@mkdir -p $(KVMS_OUT)/check
	echo "read_db $(BANK_PLACED); source $(KVMS_FLOW)/break_pin.tcl; write_db $(KVMS_OUT)/check/pin_north.odb" \
		| $(KVMS_OPENROAD) > $(KVMS_OUT)/check/pin_north.log 2>&1
	sed -e '$$a set max_layer M6' $(BANK_SETTINGS) > $(KVMS_OUT)/check/settings_m6.tcl
	! $(CHECK_FLOORPLAN) --db $(KVMS_OUT)/check/pin_north.odb --settings $(BANK_SETTINGS) \
		> $(KVMS_OUT)/check/pin_north.txt
	grep "^FAIL pin edge .*off it" $(KVMS_OUT)/check/pin_north.txt
	! $(CHECK_FLOORPLAN) --db $(BANK_PLACED) --settings $(KVMS_OUT)/check/settings_m6.tcl \
		> $(KVMS_OUT)/check/settings_m6.txt
	grep "^FAIL layer setting .*above M5: M6" $(KVMS_OUT)/check/settings_m6.txt
	@echo "check-floorplan-fail: the check failed on both broken inputs"

# flat timing of both levels in sta, from their final netlists and parasitics
KVMS_STA ?= sta -no_splash -exit
FLAT_OUT = $(KVMS_OUT)/flat
FLAT_ENV = TECH=$(KVMS_TECH) TOP_NETLIST=$(KVMS_FINAL)/kvms.v TOP_SPEF=$(KVMS_FINAL)/kvms_CORNER.spef \
	BANK_NETLIST=$(KVMS_BANK_OUT)/final/kvms_bank.v BANK_SPEF=$(KVMS_BANK_OUT)/final/kvms_bank_CORNER.spef

flat-timing: $(KVMS_OUT)/10_final.odb
	@mkdir -p $(FLAT_OUT)
	@status=0; for mode in func shift; do \
		SIGNOFF_MODE=$$mode SDC=$(KVMS_SDC) SDC_COPY=$(FLAT_OUT)/$$mode.sdc $(FLAT_ENV) $(KVMS_STA) \
			scripts/flat_timing.tcl > $(FLAT_OUT)/$$mode.log 2>&1 \
			|| status=1; \
		grep "^flat_timing:" $(FLAT_OUT)/$$mode.log || { tail -5 $(FLAT_OUT)/$$mode.log; status=1; }; \
	done; exit $$status

# The script must fail on constraints whose period is cut to 600 ps, and on a
# top SPEF without its nets.
flat-timing-fail: $(KVMS_OUT)/10_final.odb
	@mkdir -p $(FLAT_OUT)
	sed -e 's/set period 1176/set period 600/' $(KVMS_SDC) > $(FLAT_OUT)/short_period.sdc
	! SIGNOFF_MODE=func SDC=$(FLAT_OUT)/short_period.sdc SDC_COPY=$(FLAT_OUT)/short_period_flat.sdc $(FLAT_ENV) \
		$(KVMS_STA) scripts/flat_timing.tcl \
		> $(FLAT_OUT)/short_period.log 2>&1
	grep "^flat_timing: FAIL func  SS setup" $(FLAT_OUT)/short_period.log
	awk '{ print } /^\*END/ { exit }' $(KVMS_FINAL)/kvms_SS.spef > $(FLAT_OUT)/no_nets_SS.spef
	cp $(FLAT_OUT)/no_nets_SS.spef $(FLAT_OUT)/no_nets_FF.spef
	! SIGNOFF_MODE=func SDC=$(KVMS_SDC) SDC_COPY=$(FLAT_OUT)/no_nets_flat.sdc \
		$(FLAT_ENV) TOP_SPEF=$(FLAT_OUT)/no_nets_CORNER.spef $(KVMS_STA) scripts/flat_timing.tcl \
		> $(FLAT_OUT)/no_nets.log 2>&1
	grep "drivers with loads have no parasitics in scene SS" $(FLAT_OUT)/no_nets.log
	@echo "flat-timing-fail: the script failed on the cut period and on the top SPEF without nets"

# The bank's output loads from the routed top's extraction: rewrites the
# generated block of constraints/kvms_bank.sdc, which is then committed.
bank-output-loads: $(KVMS_OUT)/10_final.odb
	$(KVMS_ENV) IN=$< SPEF=$(KVMS_FINAL)/kvms_SS.spef REPORT=$(KVMS_REPORTS)/bank_output_nets.txt \
		$(KVMS_OPENROAD) scripts/bank_output_loads.tcl > $(KVMS_OUT)/logs/bank_output_loads.log 2>&1 \
		|| { tail -20 $(KVMS_OUT)/logs/bank_output_loads.log; exit 1; }
	python3 scripts/bank_output_loads.py --report $(KVMS_REPORTS)/bank_output_nets.txt --sdc constraints/kvms_bank.sdc
