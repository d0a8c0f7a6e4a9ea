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

.PHONY: flow port-synth port-floorplan port-pdn port-place port-abstract \
	top-synth top-floorplan top-pdn top-place ci-flow clean-flow

flow: port-place port-abstract top-place

# partition

port-synth: build/afg_port/synth.v
build/afg_port/synth.v: $(RTL) flow/lib/synth.tcl
	mkdir -p build/afg_port
	DESIGN=afg_port OUT_DIR=build/afg_port ABC_DELAY_TARGET=$(PORT_ABC_TARGET) RTL="$(RTL)" \
		yosys -c flow/lib/synth.tcl > build/afg_port/synth.log 2>&1

port-floorplan: build/afg_port/floorplan.odb
build/afg_port/floorplan.odb: build/afg_port/synth.v flow/afg_port/floorplan.tcl flow/afg_port/setup.tcl \
		$(KIT_FLOW) constraints/afg_port.func.sdc
	$(OPENROAD) flow/afg_port/floorplan.tcl 2>&1 | tee build/afg_port/floorplan.log

port-pdn: build/afg_port/pdn.odb
build/afg_port/pdn.odb: build/afg_port/floorplan.odb flow/afg_port/pdn.tcl
	$(OPENROAD) flow/afg_port/pdn.tcl 2>&1 | tee build/afg_port/pdn.log

port-place: build/afg_port/place.odb
build/afg_port/place.odb: build/afg_port/pdn.odb flow/lib/place.tcl
	LEVEL=afg_port $(OPENROAD) flow/lib/place.tcl 2>&1 | tee build/afg_port/place.log

PORT_VIEWS := build/afg_port/afg_port_SS.lib build/afg_port/afg_port_FF.lib build/afg_port/afg_port_TT.lib
port-abstract: $(PORT_VIEWS)
build/afg_port/afg_port_%.lib: build/afg_port/place.odb flow/afg_port/abstract.tcl
	CORNER=$* $(OPENROAD) flow/afg_port/abstract.tcl 2>&1 | tee build/afg_port/abstract_$*.log
build/afg_port/afg_port.lef: build/afg_port/afg_port_SS.lib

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
