# chlorite-kvms: flow, models, checks and sign-off runs

.DEFAULT_GOAL := all
SHELL := /bin/bash
SIGNOFF ?= signoff
CI_OUT := build/ci

include flow/flow.mk
include flow/kvms/kvms.mk
include model/model.mk
include tests/cases/cases.mk
include scripts/checks.mk
include scripts/ir.mk
include flow/views.mk

.PHONY: all test bench function early check-scripts signoff signoff-views signoff-runs signoff-checks

# both levels through global placement, with the bank's abstract
all: bank-place bank-abstract kvms-place kvms-picture

# lock, design and bench of both levels (the bank is tested where it stands)
bench:
	$(SIGNOFF) run signoff/kvms_bank.toml --only lock,design,bench --out $(CI_OUT)/kvms_bank_bench
	$(SIGNOFF) run signoff/kvms.toml --only lock,design,bench --out $(CI_OUT)/kvms_bench

# coverage and mutants of the top's bench, which holds all the RTL
function:
	$(SIGNOFF) run signoff/kvms.toml --only coverage,mutants --out $(CI_OUT)/kvms_function

# Constraints and taps before routing: the placed bank, and the synthesized
# top with the placed bank's views.
early: $(BANK_OUT)/9_place.odb $(KVMS_SYNTH_OUT)/kvms.v bank-abstract
	$(SIGNOFF) run signoff/kvms_bank.toml --early $(BANK_OUT)/9_place.odb --out $(CI_OUT)/kvms_bank_early
	$(SIGNOFF) run signoff/kvms.toml --early $(KVMS_SYNTH_OUT)/kvms.v -D bank_views=$(BANK_OUT)/abstract \
		--out $(CI_OUT)/kvms_early

# floorplan and scan targets of the placed bank, and the check's own failure case
check-scripts: $(BANK_OUT)/9_place.odb
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-fail

# What CI runs on every landing. The function checks run beside the flow.
test:
	$(MAKE) bench
	$(MAKE) -j 2 --output-sync=target function ci-flow
	$(MAKE) early check-scripts

# Both levels to GDS, then a whole sign-off run of each, the bank first since
# the top's 'levels' check reads the bank's run, and the own checks. It takes
# hours and runs outside CI.
signoff:
	$(MAKE) signoff-views
	$(MAKE) -k signoff-runs signoff-checks

signoff-views:
	$(MAKE) bank-final bank-gds bank-abstract-final bank-picture
	$(MAKE) kvms-gds kvms-pictures

signoff-runs:
	status=0; \
	$(SIGNOFF) run signoff/kvms_bank.toml || status=1; \
	$(SIGNOFF) run signoff/kvms.toml || status=1; \
	exit $$status

signoff-checks: checks checks-fail flat-timing flat-timing-fail check-floorplan check-floorplan-fail \
	check-ir-top check-ir-top-fail check-abstract check-abstract-fail \
	check-targets check-targets-fail check-targets-rc-fail layer-fit-interval test-access-point-nets
