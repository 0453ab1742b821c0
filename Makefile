# Bacolod-TPE build

SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD ?= build
THREADS ?= 8
export ROOT BUILD THREADS

RTL_FILES := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: all test model synth kit floorplan pdn place timing-eco eco eco-sources eco-synth rdc views check-views check-floorplan early reports xcheck scan-sim faults signoff clean FORCE

all: place

test:
	bash scripts/test.sh

model:
	$(MAKE) -C model BUILD=$(abspath $(BUILD))/model

# Run a stage only when the content of its inputs or of the stages before it changed
# $(1) folder, $(2) input files, $(3) stamps of earlier stages, $(4) command
define build_stage
$(1)/.stamp: $(3) FORCE
	@mkdir -p $(1)
	@sum=$$$$(cat $(2) $(3) | sha256sum | cut -c1-16); \
	if [ -f $$@ ] && [ "$$$$(cat $$@)" = "$$$$sum" ]; then \
	  echo "$(patsubst $(BUILD)/%,%,$(1)): up to date"; \
	else \
	  echo "$(patsubst $(BUILD)/%,%,$(1)): running, log in $(1)/$(notdir $(1)).log"; \
	  rm -f $$@; \
	  $(4) > $(1)/$(notdir $(1)).log 2>&1 || { tail -40 $(1)/$(notdir $(1)).log; exit 1; }; \
	  echo "$$$$sum" > $$@; \
	  echo "$(patsubst $(BUILD)/%,%,$(1)): done"; \
	fi
endef

# $(1) stage, $(2) input files, $(3) earlier stages, $(4) command
stage = $(call build_stage,$(BUILD)/$(1),$(2),$(foreach s,$(3),$(BUILD)/$(s)/.stamp),$(4))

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
timing-eco: $(BUILD)/eco/.stamp
final: $(BUILD)/final/.stamp

# Functional ECO of release 1.0 for the reset-domain crossings: the patched copy of the sources,
# its synthesis with the released script, the ECO on the final database, and the final stage's
# checks and views for the result
ECO_BUILD := $(BUILD)/reset_crossing
ECO_INPUTS := $(sort $(wildcard eco/reset_crossing/*.patch)) eco/reset_crossing/apply.sh design.json \
  $(RTL_FILES) tb/tpe_tb.sv model/tpe_model.sv
PYTHON ?= $(or $(PYTHON_EXE),python3)

$(eval $(call build_stage,$(ECO_BUILD)/src,$(ECO_INPUTS),,bash eco/reset_crossing/apply.sh $(ECO_BUILD)/src))
$(eval $(call build_stage,$(ECO_BUILD)/synth,flow/synth.tcl,$(ECO_BUILD)/src/.stamp,ROOT=$(abspath $(ECO_BUILD)/src) BUILD=$(ECO_BUILD) yosys -c flow/synth.tcl))
$(eval $(call build_stage,$(ECO_BUILD)/eco,eco/reset_crossing/eco.tcl eco/reset_crossing/netlist_diff.py flow/common.tcl flow/rules.tcl constraints/tpe_func.sdc constraints/tpe_shift.sdc,$(BUILD)/final/.stamp $(ECO_BUILD)/synth/.stamp,bash eco/reset_crossing/run.sh eco))
$(eval $(call build_stage,$(ECO_BUILD)/final,flow/finish.tcl flow/stream.py flow/common.tcl flow/rules.tcl constraints/tpe_func.sdc constraints/tpe_shift.sdc scripts/gds_untimed.py,$(ECO_BUILD)/eco/.stamp,bash eco/reset_crossing/run.sh final))

eco-sources: $(ECO_BUILD)/src/.stamp
eco-synth: $(ECO_BUILD)/synth/.stamp
eco: $(ECO_BUILD)/final/.stamp

# Global route alone, to judge congestion and timing before detailed routing
global-route: cts
	@mkdir -p $(BUILD)/route
	@echo "global-route: running, log in $(BUILD)/route/global_route.log"
	@STOP_AFTER_GLOBAL_ROUTE=1 $(OPENROAD) flow/route.tcl > $(BUILD)/route/global_route.log 2>&1 || \
	  { tail -40 $(BUILD)/route/global_route.log; exit 1; }
	@echo "global-route: done"

# Hand-off views of the ECO's database in one folder with the rules script and the integration
# notes, listed with their release, sizes, checksums and commit in $(BUILD)/views/MANIFEST
RELEASE := 1.1

views: eco
	@RELEASE=$(RELEASE) FINAL=$(ECO_BUILD)/final/views bash scripts/collect_views.sh

# Read the views back as their users do. The model and SDC checks need the SPEF of the ECO's
# sign-off run in $(BUILD)/signoff/tpe_eco.
check-views: views
	@status=0; \
	CONFIG=signoff/tpe_eco.toml SIGNOFF_RUN=$(BUILD)/signoff/tpe_eco bash scripts/check_views.sh || status=1; \
	DATABASE=$(ECO_BUILD)/final/tpe.odb ABSTRACT=$(BUILD)/views/tpe.lef $(CHECK) scripts/check_abstract.tcl || status=1; \
	DATABASE=$(ECO_BUILD)/final/tpe.odb PARASITICS=$(BUILD)/signoff/tpe_eco/parasitics VIEWS=$(BUILD)/views \
	  $(CHECK) scripts/check_model.tcl || status=1; \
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

# Reset-domain crossings in both synthesized netlists. Release 1.0's must fail with its crossings
# listed, and the ECO's must pass.
rdc: synth eco-synth
	@status=0; \
	mkdir -p $(BUILD)/reports; \
	python3 scripts/reset_domains.py $(BUILD)/synth/tpe.v --report $(BUILD)/reports/reset_domains_1.0.txt; \
	case $$? in \
	  1) echo "rdc: release 1.0's netlist fails with its crossings listed, as expected";; \
	  0) echo "rdc: FAIL release 1.0's netlist passed, but its crossings must be listed"; status=1;; \
	  *) echo "rdc: FAIL the check could not run on release 1.0's netlist"; status=1;; \
	esac; \
	python3 scripts/reset_domains.py $(ECO_BUILD)/synth/tpe.v --allow scripts/reset_domains.allow --report $(BUILD)/reports/reset_domains_eco.txt || status=1; \
	exit $$status

scan-sim:
	bash scripts/scan_shift.sh

faults:
	CHECK_THREADS=$(CHECK_THREADS) bash scripts/faults/run_all.sh

# Rebuild release 1.0 and its ECO to GDS and the hand-off views, run the sign-off command on both,
# then the own checks on the ECO's database. Every part runs even when an earlier one fails, and
# the target fails if any did. The views come before the faults, one of which breaks a copy of them.
signoff: final eco
	@status=0; \
	signoff run signoff/tpe.toml -j $(THREADS) || status=1; \
	signoff run signoff/tpe_eco.toml -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory rdc || status=1; \
	$(MAKE) --no-print-directory reports BUILD=$(ECO_BUILD) || status=1; \
	$(MAKE) --no-print-directory xcheck BUILD=$(ECO_BUILD) DESIGN=$(ECO_BUILD)/design.json || status=1; \
	$(MAKE) --no-print-directory scan-sim BUILD=$(ECO_BUILD) CHAINS=$(ECO_BUILD)/eco/scan_chains.txt || status=1; \
	$(MAKE) --no-print-directory check-views || status=1; \
	$(MAKE) --no-print-directory faults || status=1; \
	$(MAKE) --no-print-directory model || status=1; \
	echo "signoff: own checks and sign-off finished with status $$status"; \
	exit $$status

clean:
	rm -rf $(BUILD)/synth $(BUILD)/kit $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/place \
	  $(BUILD)/cts $(BUILD)/route $(BUILD)/eco $(BUILD)/final $(ECO_BUILD)
