# Bacolod-TPE build

SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD ?= build
THREADS ?= 8
export ROOT BUILD THREADS

RTL_FILES := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: all test model synth kit floorplan pdn place views check-views check-floorplan early reports xcheck scan-sim faults signoff clean FORCE

all: place

test:
	bash scripts/test.sh

model:
	$(MAKE) -C model BUILD=$(abspath $(BUILD))/model

# Run a stage only when the content of its inputs or of the stages before it changed
# $(1) stage, $(2) input files, $(3) earlier stages, $(4) command
define stage
$(BUILD)/$(1)/.stamp: $(foreach s,$(3),$(BUILD)/$(s)/.stamp) FORCE
	@mkdir -p $(BUILD)/$(1)
	@sum=$$$$(cat $(2) $(foreach s,$(3),$(BUILD)/$(s)/.stamp) | sha256sum | cut -c1-16); \
	if [ -f $$@ ] && [ "$$$$(cat $$@)" = "$$$$sum" ]; then \
	  echo "$(1): up to date"; \
	else \
	  echo "$(1): running, log in $(BUILD)/$(1)/$(1).log"; \
	  rm -f $$@; \
	  $(4) > $(BUILD)/$(1)/$(1).log 2>&1 || { tail -40 $(BUILD)/$(1)/$(1).log; exit 1; }; \
	  echo "$$$$sum" > $$@; \
	  echo "$(1): done"; \
	fi
endef

OPENROAD := openroad -exit -no_init -threads $(THREADS)

$(eval $(call stage,synth,$(RTL_FILES) flow/synth.tcl,,yosys -c flow/synth.tcl))
$(eval $(call stage,kit,flow/kit.tcl flow/rules.tcl,,$(OPENROAD) flow/kit.tcl))
$(eval $(call stage,floorplan,flow/floorplan.tcl flow/common.tcl constraints/tpe_func.sdc,synth kit,$(OPENROAD) flow/floorplan.tcl))
$(eval $(call stage,pdn,flow/pdn.tcl flow/common.tcl,floorplan,$(OPENROAD) flow/pdn.tcl))
$(eval $(call stage,place,flow/place.tcl flow/scan.tcl flow/common.tcl constraints/tpe_func.sdc constraints/tpe_shift.sdc,pdn,$(OPENROAD) flow/place.tcl))
$(eval $(call stage,cts,flow/cts.tcl flow/common.tcl flow/rules.tcl constraints/tpe_func.sdc constraints/tpe_shift.sdc,place,$(OPENROAD) flow/cts.tcl))
$(eval $(call stage,route,flow/route.tcl flow/clock_trunks.tcl flow/common.tcl flow/rules.tcl constraints/tpe_func.sdc constraints/tpe_shift.sdc,cts,$(OPENROAD) flow/route.tcl))
$(eval $(call stage,eco,flow/eco.tcl flow/common.tcl flow/rules.tcl constraints/tpe_func.sdc constraints/tpe_shift.sdc,route,$(OPENROAD) flow/eco.tcl))
$(eval $(call stage,final,flow/finish.tcl flow/stream.py flow/common.tcl flow/rules.tcl constraints/tpe_func.sdc constraints/tpe_shift.sdc,eco,$(OPENROAD) flow/finish.tcl))

synth: $(BUILD)/synth/.stamp
kit: $(BUILD)/kit/.stamp
floorplan: $(BUILD)/floorplan/.stamp
pdn: $(BUILD)/pdn/.stamp
place: $(BUILD)/place/.stamp
cts: $(BUILD)/cts/.stamp
route: $(BUILD)/route/.stamp
eco: $(BUILD)/eco/.stamp
final: $(BUILD)/final/.stamp

# Global route alone, to judge congestion and timing before detailed routing
global-route: cts
	@mkdir -p $(BUILD)/route
	@echo "global-route: running, log in $(BUILD)/route/global_route.log"
	@STOP_AFTER_GLOBAL_ROUTE=1 $(OPENROAD) flow/route.tcl > $(BUILD)/route/global_route.log 2>&1 || \
	  { tail -40 $(BUILD)/route/global_route.log; exit 1; }
	@echo "global-route: done"

# Hand-off views in one folder with the rules script and the integration notes, listed
# with their sizes, checksums and commit in $(BUILD)/views/MANIFEST
views: final
	@bash scripts/collect_views.sh

# Read the views back as their users do. The model and SDC checks need the SPEF of a
# sign-off run in $(BUILD)/signoff/tpe.
check-views: views
	@status=0; \
	bash scripts/check_views.sh || status=1; \
	ABSTRACT=$(BUILD)/views/tpe.lef $(CHECK) scripts/check_abstract.tcl || status=1; \
	VIEWS=$(BUILD)/views $(CHECK) scripts/check_model.tcl || status=1; \
	exit $$status

check-floorplan: place
	openroad -exit -no_init scripts/check_floorplan.tcl

early: place
	signoff run signoff/tpe.toml --early $(BUILD)/place/tpe.odb

# Own checks of what sign-off does not measure, on the latest database
CHECK_THREADS ?= 4
LATEST_ODB = $(firstword $(wildcard $(BUILD)/final/tpe.odb $(BUILD)/route/tpe.odb $(BUILD)/cts/tpe.odb $(BUILD)/place/tpe.odb))
CHECK := openroad -exit -no_init -threads $(CHECK_THREADS)

reports:
	@test -n "$(LATEST_ODB)" || { echo "reports: no database in $(BUILD)"; exit 1; }
	@status=0; \
	DATABASE=$(LATEST_ODB) $(CHECK) scripts/conformance.tcl || status=1; \
	DATABASE=$(LATEST_ODB) $(CHECK) scripts/vt_mix.tcl || status=1; \
	CHECK_THREADS=$(CHECK_THREADS) $(CHECK) scripts/clock_report.tcl || status=1; \
	exit $$status

xcheck:
	bash scripts/xcheck.sh

scan-sim:
	bash scripts/scan_shift.sh

faults:
	CHECK_THREADS=$(CHECK_THREADS) bash scripts/faults/run_all.sh

# Rebuild to GDS and the hand-off views, then run the full sign-off and the own checks. Every
# part runs even when an earlier one fails, and the target fails if any did. The views come
# before the faults, one of which breaks a copy of them.
signoff: final
	@status=0; \
	signoff run signoff/tpe.toml -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory reports || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory scan-sim || status=1; \
	$(MAKE) --no-print-directory check-views || status=1; \
	$(MAKE) --no-print-directory faults || status=1; \
	$(MAKE) --no-print-directory model || status=1; \
	echo "signoff: own checks and sign-off finished with status $$status"; \
	exit $$status

clean:
	rm -rf $(BUILD)/synth $(BUILD)/kit $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/place \
	  $(BUILD)/cts $(BUILD)/route $(BUILD)/eco $(BUILD)/final
