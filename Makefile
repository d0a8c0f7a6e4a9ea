# Aizpute-FPG build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

export FLOW_HOME ?= /opt/orfs/flow
RTL := $(sort $(wildcard rtl/afg_*.v))
OPENROAD := openroad -threads 4 -no_splash -exit
KIT_FLOW := flow/lib/kit.tcl

# ABC sees no macro timing, so the partition is mapped for the period less the fakeram clock-to-output
# (800 - 240 ps). The top has no macros.
PORT_ABC_TARGET := 560
TOP_ABC_TARGET := 800

.PHONY: flow port-synth port-floorplan port-pdn port-place port-scan port-cts port-groute port-route \
	port-final port-gds port-abstract port-backend \
	top-synth top-floorplan top-pdn top-place ci-flow clean-flow

flow: port-backend top-place

# content stamps
# A stage reruns when the content of its inputs changes, not their dates, so a fresh checkout or a touched file
# that is unchanged rebuilds nothing. Each stamp holds the hashes of its inputs and the make variables given
# as its argument, and is rewritten only when these differ.
STAMPS := build/afg_port/stamps
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(sort $(filter-out FORCE,$^)); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $@) changed"; fi
endef

.PHONY: FORCE
FORCE:

# partition

PORT_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/afg_port.json"))["files"]))')
PORT_SETUP := flow/afg_port/setup.tcl $(KIT_FLOW)
PORT_BACKEND := flow/afg_port/backend.tcl $(PORT_SETUP) constraints/afg_port.flow.sdc constraints/afg_port.func.sdc
OPENROAD_WIDE := openroad -threads 8 -no_splash -exit

port-synth: build/afg_port/synth.v
$(STAMPS)/synth: $(PORT_RTL) flow/lib/synth.tcl FORCE
	$(call stamp,$(PORT_ABC_TARGET))
build/afg_port/synth.v: $(STAMPS)/synth
	mkdir -p build/afg_port
	DESIGN=afg_port OUT_DIR=build/afg_port ABC_DELAY_TARGET=$(PORT_ABC_TARGET) RTL="$(PORT_RTL)" \
		yosys -c flow/lib/synth.tcl > build/afg_port/synth.log 2>&1

port-floorplan: build/afg_port/floorplan.odb
$(STAMPS)/floorplan: build/afg_port/synth.v flow/afg_port/floorplan.tcl $(PORT_SETUP) \
		constraints/afg_port.func.sdc FORCE
	$(call stamp)
build/afg_port/floorplan.odb: $(STAMPS)/floorplan
	$(OPENROAD) flow/afg_port/floorplan.tcl 2>&1 | tee build/afg_port/floorplan.log

port-pdn: build/afg_port/pdn.odb
$(STAMPS)/pdn: build/afg_port/floorplan.odb flow/afg_port/pdn.tcl $(PORT_SETUP) FORCE
	$(call stamp)
build/afg_port/pdn.odb: $(STAMPS)/pdn
	$(OPENROAD) flow/afg_port/pdn.tcl 2>&1 | tee build/afg_port/pdn.log

port-place: build/afg_port/place.odb
$(STAMPS)/place: build/afg_port/pdn.odb flow/lib/place.tcl $(PORT_SETUP) constraints/afg_port.func.sdc FORCE
	$(call stamp)
build/afg_port/place.odb: $(STAMPS)/place
	LEVEL=afg_port $(OPENROAD) flow/lib/place.tcl 2>&1 | tee build/afg_port/place.log

# scan swap and stitch, clock tree, routing
port-scan: build/afg_port/scan.odb
$(STAMPS)/scan: build/afg_port/place.odb flow/afg_port/scan.tcl $(PORT_BACKEND) FORCE
	$(call stamp)
build/afg_port/scan.odb: $(STAMPS)/scan
	$(OPENROAD) flow/afg_port/scan.tcl 2>&1 | tee build/afg_port/scan.log

port-cts: build/afg_port/cts.odb
$(STAMPS)/cts: build/afg_port/scan.odb flow/afg_port/clock.tcl $(PORT_BACKEND) FORCE
	$(call stamp)
build/afg_port/cts.odb: $(STAMPS)/cts
	$(OPENROAD_WIDE) flow/afg_port/clock.tcl 2>&1 | tee build/afg_port/clock.log

port-groute: build/afg_port/groute.odb
$(STAMPS)/groute: build/afg_port/cts.odb flow/afg_port/groute.tcl $(PORT_BACKEND) FORCE
	$(call stamp)
build/afg_port/groute.odb: $(STAMPS)/groute
	$(OPENROAD_WIDE) flow/afg_port/groute.tcl 2>&1 | tee build/afg_port/groute.log

port-route: build/afg_port/route.odb
$(STAMPS)/route: build/afg_port/groute.odb flow/afg_port/droute.tcl $(PORT_BACKEND) FORCE
	$(call stamp)
build/afg_port/route.odb: $(STAMPS)/route
	$(OPENROAD_WIDE) flow/afg_port/droute.tcl 2>&1 | tee build/afg_port/droute.log

# final database, DEF, netlist and parasitics
port-final: build/afg_port/final.odb
$(STAMPS)/final: build/afg_port/route.odb flow/afg_port/final.tcl $(PORT_BACKEND) FORCE
	$(call stamp)
build/afg_port/final.odb: $(STAMPS)/final
	$(OPENROAD) flow/afg_port/final.tcl 2>&1 | tee build/afg_port/final.log
build/afg_port/final.def build/afg_port/final.v build/afg_port/final.spef: build/afg_port/final.odb

# GDS
# The run-time technology file names its LEFs by absolute path: KLayout reads them from the DEF's folder,
# and a GDS streamed with a missing LEF loses its vias with a warning only. The fakerams have no layout.
KIT_DIR := $(FLOW_HOME)/platforms/asap7
PORT_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach tag,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
	$(KIT_DIR)/lef/fakeram_256x128.lef $(KIT_DIR)/lef/fakeram7_64x256.lef
PORT_CELL_GDS := $(foreach tag,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

port-gds: build/afg_port/afg_port.gds
$(STAMPS)/gds: build/afg_port/final.def FORCE
	$(call stamp,$(KIT_DIR))
build/afg_port/afg_port.gds: $(STAMPS)/gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_DIR)/KLayout/asap7.lyt \
		--output build/afg_port/klayout.lyt --lef-files $(PORT_LEFS) --reference-dir build/afg_port
	sed -i 's|<lef-files>[./]*opt/|<lef-files>/opt/|g' build/afg_port/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=afg_port -rd in_def=build/afg_port/final.def \
		-rd in_files="$(PORT_CELL_GDS)" -rd seal_file= -rd out_file=$@ \
		-rd tech_file=build/afg_port/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee build/afg_port/gds.log

# views for the top, from the final database, one corner a session
PORT_VIEWS := build/afg_port/afg_port_SS.lib build/afg_port/afg_port_FF.lib build/afg_port/afg_port_TT.lib
port-abstract: $(PORT_VIEWS)
$(STAMPS)/abstract: build/afg_port/final.odb build/afg_port/final.spef flow/afg_port/abstract.tcl $(PORT_SETUP) \
		constraints/afg_port.func.sdc FORCE
	$(call stamp)
build/afg_port/afg_port_%.lib: $(STAMPS)/abstract
	CORNER=$* $(OPENROAD) flow/afg_port/abstract.tcl 2>&1 | tee build/afg_port/abstract_$*.log
build/afg_port/afg_port.lef: build/afg_port/afg_port_SS.lib

port-backend: build/afg_port/afg_port.gds $(PORT_VIEWS)

# top level

top-synth: build/afg_top/synth.v
build/afg_top/synth.v: $(RTL) flow/lib/synth.tcl
	mkdir -p build/afg_top
	DESIGN=afg_top OUT_DIR=build/afg_top ABC_DELAY_TARGET=$(TOP_ABC_TARGET) RTL="$(RTL)" \
		BLACKBOXES=afg_port BLACKBOX_PARAMETERS=TOPK_DEPTH \
		yosys -c flow/lib/synth.tcl > build/afg_top/synth.log 2>&1

top-floorplan: build/afg_top/floorplan.odb
build/afg_top/floorplan.odb: build/afg_top/synth.v build/afg_port/afg_port.lef $(PORT_VIEWS) \
		flow/afg_top/floorplan.tcl flow/afg_top/setup.tcl $(KIT_FLOW) constraints/afg_top.func.sdc
	$(OPENROAD) flow/afg_top/floorplan.tcl 2>&1 | tee build/afg_top/floorplan.log

top-pdn: build/afg_top/pdn.odb
build/afg_top/pdn.odb: build/afg_top/floorplan.odb flow/afg_top/pdn.tcl
	$(OPENROAD) flow/afg_top/pdn.tcl 2>&1 | tee build/afg_top/pdn.log

top-place: build/afg_top/place.odb
build/afg_top/place.odb: build/afg_top/pdn.odb flow/lib/place.tcl
	LEVEL=afg_top $(OPENROAD) flow/lib/place.tcl 2>&1 | tee build/afg_top/place.log

# CI: the partition through placement, then the flow's own checks in both modes. A constraint that names
# nothing shows only as a timer warning, so the logs are searched for it.
ci-flow: port-place
	for mode in func shift; do \
		LEVEL=afg_port SDC=constraints/afg_port.$$mode.sdc $(OPENROAD) flow/lib/check.tcl \
			2>&1 | tee build/afg_port/check_$$mode.log || exit 1; \
		! grep -E '\[WARNING STA-[0-9]+\].*(not found|matches nothing|no .* matched)' build/afg_port/check_$$mode.log \
			|| exit 1; \
	done

clean-flow:
	rm -rf build/afg_port build/afg_top

# CI: the checks of every landing. The function checks and the early checks run through signoff; the flow runs
# the partition through global placement, and the floorplan check must pass on it and fail on its bad case.
SIGNOFF := signoff run -j 8
.PHONY: ci ci-function ci-early ci-floorplan

ci: ci-function ci-flow ci-early ci-floorplan

ci-function:
	$(SIGNOFF) signoff/afg_port.toml --only lock,design,bench,mutants --out build/ci/afg_port.function
	$(SIGNOFF) signoff/afg_top.toml --only lock,design,bench,mutants --out build/ci/afg_top.function

ci-early: port-place top-synth
	$(SIGNOFF) signoff/afg_port.toml --early build/afg_port/place.odb --out build/ci/afg_port.early
	$(SIGNOFF) signoff/afg_top.toml --early build/afg_top/synth.v --out build/ci/afg_top.early

ci-floorplan: port-place
	mkdir -p build/ci
	ODB=build/afg_port/place.odb $(OPENROAD) tests/check_floorplan.tcl 2>&1 | tee build/ci/floorplan.log
	! ODB=build/afg_port/place.odb BREAK=tests/cases/floorplan_bad.tcl $(OPENROAD) tests/check_floorplan.tcl \
		> build/ci/floorplan_bad.log 2>&1
	grep -q "FLOORPLAN FAIL" build/ci/floorplan_bad.log

# own checks
# Each check also runs on its bad case in tests/cases, which must fail for the reason the check looks for.
CHECKS := build/checks
CLAMP_NETLIST ?= build/afg_top/synth.v
.PHONY: checks check-fourstate check-powercycle check-clamps check-scan check-mbist

checks: check-fourstate check-powercycle check-clamps check-scan check-mbist

check-fourstate:
	mkdir -p $(CHECKS)
	tests/check_fourstate.sh
	! tests/check_fourstate.sh tests/cases/fourstate_no_core_reset.args > $(CHECKS)/fourstate_bad.log 2>&1
	grep -q 'FOURSTATE FAIL: [a-z_]* = ' $(CHECKS)/fourstate_bad.log

check-powercycle:
	mkdir -p $(CHECKS)
	tests/check_powercycle.sh
	! tests/check_powercycle.sh tests/cases/powercycle_open_clamps.args > $(CHECKS)/powercycle_bad.log 2>&1
	grep -q 'POWERCYCLE FAIL: always-on register .* unknown' $(CHECKS)/powercycle_bad.log

check-clamps: $(CLAMP_NETLIST)
	mkdir -p $(CHECKS)
	tests/check_clamps.py $(CLAMP_NETLIST)
	! tests/check_clamps.py $(CLAMP_NETLIST) tests/cases/clamps_bypass.sed > $(CHECKS)/clamps_bad.log 2>&1
	grep -q 'CLAMPS FAIL: u_port3.exp_valid.* reaches' $(CHECKS)/clamps_bad.log

# The scan and memory test checks take the newest of the partition's final, route, cts and scan views.
check-scan:
	mkdir -p $(CHECKS)
	tests/check_scan.sh
	! tests/check_scan.sh tests/cases/scan_broken_link.sed > $(CHECKS)/scan_bad.log 2>&1
	grep -q 'SCAN FAIL: chain' $(CHECKS)/scan_bad.log

check-mbist:
	mkdir -p $(CHECKS)
	tests/check_mbist.sh
	for model in fakeram_256x128_stuck fakeram7_64x256_stuck; do \
		! tests/check_mbist.sh tests/cases/$$model.v > $(CHECKS)/mbist_$$model.log 2>&1 || exit 1; \
		grep -q 'MBIST FAIL: mbist_fail = 1' $(CHECKS)/mbist_$$model.log || exit 1; \
	done
