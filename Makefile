# Aizpute-FPG build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

export FLOW_HOME ?= /opt/orfs/flow
RTL := $(sort $(wildcard rtl/afg_*.v))
OPENROAD := openroad -threads 4 -no_splash -exit
KIT_FLOW := flow/lib/kit.tcl

# ABC sees no macro timing, so the partition is mapped for the period less the fakeram clock-to-output
# (800 - 240 ps). The top has no macros. The target reaches only the ABC script's sizing steps: the top's
# netlist came out identical at 560 and 800 ps (trial of 2026-12-23), so timing at the top is closed in layout.
PORT_ABC_TARGET := 560
TOP_ABC_TARGET := 800

.PHONY: flow port-backend top-backend clean-flow ci-flow

flow: port-backend top-backend

# content stamps
# A stage reruns when the content of its inputs changes, not their dates, so a fresh checkout or a touched file
# that is unchanged rebuilds nothing. Each stamp holds the hashes of its inputs and the make variables given
# as its argument, and is rewritten only when these differ.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(sort $(filter-out FORCE,$^)); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $@) changed"; fi
endef

.PHONY: FORCE
FORCE:

# One OpenROAD stage: $(call openroad_stage,target prefix,level,stage,previous database,script,other inputs,threads)
define openroad_stage
.PHONY: $(1)-$(3)
$(1)-$(3): build/$(2)/$(3).odb
build/$(2)/stamps/$(3): $(4) $(5) $(6) FORCE
	$$(call stamp)
build/$(2)/$(3).odb: build/$(2)/stamps/$(3)
	LEVEL=$(2) openroad -threads $(7) -no_splash -exit $(5) 2>&1 | tee build/$(2)/$(3).log
endef

# The ECO of a level: $(call eco_stage,target prefix,level,other inputs,settings,source stage,ECO stage). The
# settings are environment variables of flow/lib/eco.tcl (ECO_SLEW_MARGIN, ECO_SETUP_MARGIN, ECO_SETUP_BUFFERS)
# and count among its inputs. The source database (route, or an earlier ECO's) is extracted in a session of its
# own; flavour swaps alone are made on it by eco_apply.tcl, and other changes are rerouted. A rerouted database
# is extracted again and gets a round of setup swaps on its own wires.
define eco_stage
.PHONY: $(1)-$(6)
$(1)-$(6): build/$(2)/$(6).odb
build/$(2)/stamps/$(6): build/$(2)/$(5).odb flow/lib/extract.tcl flow/lib/eco.tcl flow/lib/eco_apply.tcl \
		flow/lib/eco_route.sh flow/lib/eco_route.tcl flow/lib/eco_free.tcl $(3) FORCE
	$$(call stamp,$(4))
build/$(2)/$(6).odb: build/$(2)/stamps/$(6)
	rm -f build/$(2)/$(6).odb build/$(2)/$(6)_groute.odb build/$(2)/$(6)_swaps.txt
	LEVEL=$(2) STAGE=$(5) $(OPENROAD) flow/lib/extract.tcl 2>&1 | tee build/$(2)/extract_$(5).log
	LEVEL=$(2) ECO_SOURCE=$(5) ECO_STAGE=$(6) $(4) openroad -threads 8 -no_splash -exit flow/lib/eco.tcl 2>&1 \
		| tee build/$(2)/$(6).log
	if [ -f build/$(2)/$(6)_groute.odb ]; then ECO_STAGE=$(6) $(4) flow/lib/eco_route.sh $(2); \
	else LEVEL=$(2) ECO_STAGE=$(6) SOURCE=$(5) $(OPENROAD) flow/lib/eco_apply.tcl 2>&1 \
		| tee build/$(2)/$(6)_apply.log; fi
	if [ -f build/$(2)/$(6)_groute.odb ]; then \
		LEVEL=$(2) STAGE=$(6) $(OPENROAD) flow/lib/extract.tcl 2>&1 | tee build/$(2)/extract_$(6).log && \
		LEVEL=$(2) ECO_SOURCE=$(5) ECO_STAGE=$(6) ROUND=swap openroad -threads 8 -no_splash -exit \
			flow/lib/eco.tcl 2>&1 | tee build/$(2)/$(6)_swap.log && \
		LEVEL=$(2) ECO_STAGE=$(6) SOURCE=$(6) $(OPENROAD) flow/lib/eco_apply.tcl 2>&1 \
			| tee build/$(2)/$(6)_apply.log; fi
endef

# The run-time technology file names its LEFs by absolute path: KLayout reads them from the DEF's folder,
# and a GDS streamed with a missing LEF loses its vias with a warning only. The fakerams have no layout.
KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach tag,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
	$(KIT_DIR)/lef/fakeram_256x128.lef $(KIT_DIR)/lef/fakeram7_64x256.lef
KIT_CELL_GDS := $(foreach tag,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

# $(call stream,level,extra LEFs,extra GDS)
define stream
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_DIR)/KLayout/asap7.lyt \
		--output build/$(1)/klayout.lyt --lef-files $(KIT_LEFS) $(2) --reference-dir build/$(1)
	sed -i 's|<lef-files>[./]*opt/|<lef-files>/opt/|g' build/$(1)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(1) -rd in_def=build/$(1)/final.def \
		-rd in_files="$(KIT_CELL_GDS) $(3)" -rd seal_file= -rd out_file=build/$(1)/$(1).gds \
		-rd tech_file=build/$(1)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee build/$(1)/gds.log
endef

# partition

PORT_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/afg_port.json"))["files"]))')
PORT_SETUP := flow/afg_port/setup.tcl $(KIT_FLOW)
PORT_FUNC := $(PORT_SETUP) constraints/afg_port.func.sdc
PORT_BACKEND := flow/afg_port/backend.tcl flow/lib/corners.tcl $(PORT_FUNC) constraints/afg_port.flow.sdc

.PHONY: port-synth
port-synth: build/afg_port/synth.v
build/afg_port/stamps/synth: $(PORT_RTL) flow/lib/synth.tcl FORCE
	$(call stamp,$(PORT_ABC_TARGET))
build/afg_port/synth.v: build/afg_port/stamps/synth
	mkdir -p build/afg_port
	DESIGN=afg_port OUT_DIR=build/afg_port ABC_DELAY_TARGET=$(PORT_ABC_TARGET) RTL="$(PORT_RTL)" \
		yosys -c flow/lib/synth.tcl > build/afg_port/synth.log 2>&1

$(eval $(call openroad_stage,port,afg_port,floorplan,build/afg_port/synth.v,flow/afg_port/floorplan.tcl,$(PORT_FUNC),4))
$(eval $(call openroad_stage,port,afg_port,pdn,build/afg_port/floorplan.odb,flow/afg_port/pdn.tcl,$(PORT_SETUP),4))
$(eval $(call openroad_stage,port,afg_port,place,build/afg_port/pdn.odb,flow/lib/place.tcl,$(PORT_FUNC),4))
$(eval $(call openroad_stage,port,afg_port,scan,build/afg_port/place.odb,flow/afg_port/scan.tcl,$(PORT_BACKEND),4))
$(eval $(call openroad_stage,port,afg_port,cts,build/afg_port/scan.odb,flow/afg_port/clock.tcl,$(PORT_BACKEND),8))
$(eval $(call openroad_stage,port,afg_port,groute,build/afg_port/cts.odb,flow/lib/groute.tcl,$(PORT_BACKEND),8))
$(eval $(call openroad_stage,port,afg_port,route,build/afg_port/groute.odb,flow/lib/droute.tcl,$(PORT_BACKEND),8))
$(eval $(call eco_stage,port,afg_port,$(PORT_BACKEND),,route,eco))
$(eval $(call openroad_stage,port,afg_port,final,build/afg_port/eco.odb,flow/lib/final.tcl,$(PORT_BACKEND),4))
build/afg_port/final.def build/afg_port/final.v build/afg_port/final.spef: build/afg_port/final.odb

.PHONY: port-gds
port-gds: build/afg_port/afg_port.gds
build/afg_port/stamps/gds: build/afg_port/final.def FORCE
	$(call stamp,$(KIT_DIR))
build/afg_port/afg_port.gds: build/afg_port/stamps/gds
	$(call stream,afg_port,,)

# views for the top, from the final database, one corner a session
PORT_VIEWS := build/afg_port/afg_port_SS.lib build/afg_port/afg_port_FF.lib build/afg_port/afg_port_TT.lib
PORT_SHIFT_VIEWS := build/afg_port/afg_port_shift_SS.lib build/afg_port/afg_port_shift_FF.lib \
	build/afg_port/afg_port_shift_TT.lib
.PHONY: port-abstract
port-abstract: $(PORT_VIEWS) $(PORT_SHIFT_VIEWS)
build/afg_port/stamps/abstract: build/afg_port/final.odb build/afg_port/final.spef flow/afg_port/abstract.tcl \
		$(PORT_FUNC) constraints/afg_port.shift.sdc FORCE
	$(call stamp)
build/afg_port/afg_port_shift_%.lib: build/afg_port/stamps/abstract
	MODE=shift CORNER=$* $(OPENROAD) flow/afg_port/abstract.tcl 2>&1 | tee build/afg_port/abstract_shift_$*.log
build/afg_port/afg_port_%.lib: build/afg_port/stamps/abstract
	CORNER=$* $(OPENROAD) flow/afg_port/abstract.tcl 2>&1 | tee build/afg_port/abstract_$*.log
build/afg_port/afg_port.lef build/afg_port/afg_port_SS.latency: build/afg_port/afg_port_SS.lib

port-backend: build/afg_port/afg_port.gds $(PORT_VIEWS) $(PORT_SHIFT_VIEWS)

# top level

TOP_SETUP := flow/afg_top/setup.tcl $(KIT_FLOW) build/afg_port/afg_port.lef $(PORT_VIEWS)
TOP_FUNC := $(TOP_SETUP) constraints/afg_top.func.sdc
TOP_BACKEND := flow/afg_top/backend.tcl flow/lib/corners.tcl $(TOP_FUNC) constraints/afg_top.flow.sdc

.PHONY: top-synth
top-synth: build/afg_top/synth.v
build/afg_top/stamps/synth: $(RTL) flow/lib/synth.tcl FORCE
	$(call stamp,$(TOP_ABC_TARGET))
build/afg_top/synth.v: build/afg_top/stamps/synth
	mkdir -p build/afg_top
	DESIGN=afg_top OUT_DIR=build/afg_top ABC_DELAY_TARGET=$(TOP_ABC_TARGET) RTL="$(RTL)" \
		BLACKBOXES=afg_port BLACKBOX_PARAMETERS=TOPK_DEPTH \
		yosys -c flow/lib/synth.tcl > build/afg_top/synth.log 2>&1

$(eval $(call openroad_stage,top,afg_top,floorplan,build/afg_top/synth.v,flow/afg_top/floorplan.tcl,$(TOP_FUNC),4))
$(eval $(call openroad_stage,top,afg_top,pdn,build/afg_top/floorplan.odb,flow/afg_top/pdn.tcl,$(TOP_SETUP),4))
$(eval $(call openroad_stage,top,afg_top,place,build/afg_top/pdn.odb,flow/lib/place.tcl,$(TOP_FUNC),4))
$(eval $(call openroad_stage,top,afg_top,scan,build/afg_top/place.odb,flow/afg_top/scan.tcl,$(TOP_BACKEND),4))
# The top's clock, routing and ECO reroutes run on 12 threads: its partition's sign-off (6) overlaps only its
# first stages, on 4.
$(eval $(call openroad_stage,top,afg_top,cts,build/afg_top/scan.odb,flow/afg_top/clock.tcl,$(TOP_BACKEND) build/afg_port/afg_port_SS.latency,12))
$(eval $(call openroad_stage,top,afg_top,groute,build/afg_top/cts.odb,flow/lib/groute.tcl,$(TOP_BACKEND),12))
$(eval $(call openroad_stage,top,afg_top,route,build/afg_top/groute.odb,flow/lib/droute.tcl,$(TOP_BACKEND),12))
# The top's last setup miss was a long wire in the north strip, and sign-off read two pins over the slew limit
# that the flow's extraction put just under it (run T5). On T6 the slew margin cleared the slew misses; setup
# buffering failed on the counter's path (RSZ-0075), so ECO_SETUP_BUFFERS acted only by letting cells size
# across footprints.
# In T10 the repair cleared hold at -18.4 ps with 176 buffers, and the reroute of their nets, which the repair
# had timed on wire-load estimates, left -13.7 ps on partition-to-slice paths; hence a hold margin.
# The top's clock trims on the routed database (flow/afg_top/eco_clock.tcl) come ahead of the repair.
TOP_ECO_SETTINGS := ECO_SLEW_MARGIN=10 ECO_SETUP_MARGIN=10 ECO_SETUP_BUFFERS=1 ECO_HOLD_MARGIN=15 \
	ECO_CLOCK=flow/afg_top/eco_clock.tcl ECO_THREADS=12
$(eval $(call eco_stage,top,afg_top,$(TOP_BACKEND) flow/afg_top/eco_clock.tcl,$(TOP_ECO_SETTINGS),route,eco))
# The first ECO's repair times the trimmed clock nets without parasitics, since they are routed only after
# it: in T16 that left -6.2 ps of hold at FF on copy 0's trimmed isolation flop. A second ECO repairs on the
# first one's rerouted and extracted database, and adds no trim. Its hold margin allows for the reroute of its own
# buffers, which it times on estimates, as in the first. The first ECO's delay buffers at the isolation flops read
# later once routed (copy 7 of T19: +10.2 ps trimmed, +36.8 ps extracted, against sign-off's 40 ps), so the second
# takes them off a flop that stands more than 10 ps after the mean (flow/afg_top/eco_clock_late.tcl).
TOP_ECO2_SETTINGS := ECO_SLEW_MARGIN=10 ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=15 ECO_CLOCK=flow/afg_top/eco_clock_late.tcl \
	ECO_THREADS=12
$(eval $(call eco_stage,top,afg_top,$(TOP_BACKEND) flow/afg_top/eco_clock_late.tcl,$(TOP_ECO2_SETTINGS),eco,eco2))
$(eval $(call openroad_stage,top,afg_top,final,build/afg_top/eco2.odb,flow/lib/final.tcl,$(TOP_BACKEND),4))
build/afg_top/final.def build/afg_top/final.v build/afg_top/final.spef: build/afg_top/final.odb

.PHONY: top-gds
top-gds: build/afg_top/afg_top.gds
build/afg_top/stamps/gds: build/afg_top/final.def build/afg_port/afg_port.gds build/afg_port/afg_port.lef FORCE
	$(call stamp,$(KIT_DIR))
build/afg_top/afg_top.gds: build/afg_top/stamps/gds
	$(call stream,afg_top,$(abspath build/afg_port/afg_port.lef),build/afg_port/afg_port.gds)

# bump feed points for sign-off, from the grid
.PHONY: top-bumps
top-bumps: signoff/afg_top.power.toml
build/afg_top/stamps/bumps: build/afg_top/pdn.odb flow/afg_top/bumps.tcl $(TOP_SETUP) FORCE
	$(call stamp)
signoff/afg_top.power.toml: build/afg_top/stamps/bumps
	$(OPENROAD) flow/afg_top/bumps.tcl 2>&1 | tee build/afg_top/bumps.log

top-backend: build/afg_top/afg_top.gds signoff/afg_top.power.toml

clean-flow:
	rm -rf build/afg_port build/afg_top

# CI: the partition through placement, then the flow's own checks in both modes. A constraint that names
# nothing shows only as a timer warning, so the logs are searched for it.
ci-flow: port-place
	for mode in func shift; do \
		LEVEL=afg_port SDC=constraints/afg_port.$$mode.sdc $(OPENROAD) flow/lib/check.tcl \
			2>&1 | tee build/afg_port/check_$$mode.log || exit 1; \
		! grep -E '\[WARNING STA-[0-9]+\].*(not found|matches nothing|no .* matched)' build/afg_port/check_$$mode.log \
			|| exit 1; \
	done

# Sign-off of both levels from the built layouts, each level's row written to runs/signoff.csv (--record), then
# the own checks. The partition's run stays in build/signoff/afg_port, where the top's check of its levels reads
# it; with make -j2 it goes on beside the top's backend (6 and 8 threads), and the top's run has the machine.
# The partition's run is redone only when the content of what it reads changes (the files that its report lists as
# inputs, its configuration, the pending rows of sign-off's own items and the command's version), or when its last
# run did not pass; the top's run always. A run that does not pass leaves no report.json, so the next make runs it
# again.
.PHONY: signoff signoff-port signoff-top
signoff: signoff-top
	$(MAKE) -k checks
PORT_SIGNOFF_IN := signoff/afg_port.toml signoff/afg_port.limits.toml \
	$(RTL) $(wildcard tb/*.sv tb/macros/*.v) tests/afg_port_tb.sv designs/afg_port.json \
	constraints/afg_port.func.sdc constraints/afg_port.shift.sdc \
	build/afg_port/synth.v build/afg_port/final.odb build/afg_port/afg_port.gds
build/afg_port/stamps/signoff: $(PORT_SIGNOFF_IN) FORCE
	$(call stamp,$(shell { signoff --version; grep -E '^[^ ]*:' signoff/pending | sort; } 2>&1 | sha256sum))
build/signoff/afg_port/report.json: build/afg_port/stamps/signoff
	signoff run signoff/afg_port.toml -j 6 --record 2>&1 | tee build/afg_port/signoff.log || { rm -f $@; exit 1; }
	grep -q '^SIGNOFF PASS afg_port' build/afg_port/signoff.log || { rm -f $@; exit 1; }
signoff-port: port-backend build/signoff/afg_port/report.json
signoff-top: signoff-port top-backend
	signoff run signoff/afg_top.toml -j 12 --record

# CI: the checks of every landing. The function checks and the early checks run through signoff; the flow runs
# the partition through global placement, and the floorplan check must pass on it and fail on its bad case.
SIGNOFF := signoff run -j 8
.PHONY: ci ci-function ci-early ci-floorplan

ci: ci-function ci-flow ci-early ci-floorplan ci-floorplan-top

ci-function:
	$(SIGNOFF) signoff/afg_port.toml --only lock,design,bench,coverage,mutants --out build/ci/afg_port.function
	$(SIGNOFF) signoff/afg_top.toml --only lock,design,bench,coverage,mutants --out build/ci/afg_top.function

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
CLAMP_NETLIST ?= build/afg_top/final.v
.PHONY: checks check-fourstate check-powercycle check-clamps check-scan check-mbist check-scan-top check-mbist-top \
	check-upf check-flat-timing check-levels check-ir-maps check-floorplan-top check-powercycle-gate \
	check-shift-views check-hier-flat

checks: check-fourstate check-powercycle check-clamps check-scan check-mbist check-scan-top check-mbist-top \
	check-upf check-flat-timing check-levels check-ir-maps check-floorplan-top check-powercycle-gate \
	check-shift-views check-hier-flat

# The power cycle on the top's final netlist, with the partitions as RTL. The bad case turns one clamp into a
# buffer.
POWERCYCLE_NETLIST ?= build/afg_top/final.v
check-powercycle-gate:
	mkdir -p $(CHECKS)
	POWERCYCLE_NETLIST=$(POWERCYCLE_NETLIST) tests/check_powercycle_gate.sh
	! POWERCYCLE_NETLIST=$(POWERCYCLE_NETLIST) tests/check_powercycle_gate.sh \
		tests/cases/powercycle_gate_open_clamp.sed > $(CHECKS)/powercycle_gate_bad.log 2>&1
	grep -q 'POWERCYCLE FAIL: always-on register g_slice\[5\]\.init_done_q_reg unknown' $(CHECKS)/powercycle_gate_bad.log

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

check-clamps:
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

# The chip's 36 chains on the top's final netlist with eight copies of the partition's.
check-scan-top:
	mkdir -p $(CHECKS)
	tests/check_scan_top.sh
	! tests/check_scan_top.sh tests/cases/scan_top_enable_low.sed > $(CHECKS)/scan_top_bad.log 2>&1
	grep -q 'SCAN FAIL: chains hold' $(CHECKS)/scan_top_bad.log

# The power intent against the top's synthesized netlist and its grid.
check-upf: build/afg_top/synth.v
	mkdir -p $(CHECKS)
	tests/check_upf.sh
	! tests/check_upf.sh tests/cases/upf_misspelled_element.sed > $(CHECKS)/upf_bad.log 2>&1
	grep -q 'UPF FAIL: element u_prot3' $(CHECKS)/upf_bad.log

# Flat timing of the top over eight copies of the partition, every mode at SS and FF, from both final netlists
# and SPEFs. The bad case adds 400 ps of setup uncertainty.
check-flat-timing:
	mkdir -p $(CHECKS)
	tests/check_flat_timing.sh; status=$$?; \
	! FLAT_SDC=tests/cases/flat_tight_clock.sdc FLAT_MODES=func FLAT_CORNERS=SS FLAT_OUT=$(CHECKS)/flat_timing_bad \
		tests/check_flat_timing.sh > $(CHECKS)/flat_timing_bad.log 2>&1 && \
	grep -q 'flat_timing FAIL: negative slack: mode func corner SS setup -' $(CHECKS)/flat_timing_bad.log && exit $$status

# Views against flat timing at every partition bus, within 5 ps; the bad case's FF view has hold values 10 to
# 1000 ps too large.
check-hier-flat: $(PORT_VIEWS) $(PORT_SHIFT_VIEWS)
	mkdir -p $(CHECKS)
	tests/compare_hier_flat.sh; status=$$?; bad=$(CHECKS)/compare_hier_flat_bad; rm -rf $$bad && mkdir -p $$bad/views && \
	cp $(CHECKS)/compare_hier_flat/flat.func.FF.tsv $$bad/ && \
	sed -f tests/cases/view_hold_late.sed build/afg_port/afg_port_FF.lib > $$bad/views/afg_port_FF.lib && \
	! COMPARE_VIEWS=$$bad/views COMPARE_OUT=$$bad COMPARE_ANALYSES=hier COMPARE_MODES=func COMPARE_CORNERS=FF \
		tests/compare_hier_flat.sh > $$bad.log 2>&1 && \
	awk '$$1 == "func" && $$3 == "into" && $$4 == "hold" && $$8 > 100 {found = 1} END {exit !found}' $$bad/summary.txt \
		&& exit $$status

# SLVT share, utilization, outlines and cell counts of both final databases.
check-levels:
	mkdir -p $(CHECKS)
	python3 tests/check_levels.py
	! python3 tests/check_levels.py --break tests/cases/levels_all_slvt.py > $(CHECKS)/levels_bad.log 2>&1
	grep -q 'levels FAIL' $(CHECKS)/levels_bad.log

# Drop maps of every rail from the sign-off runs' IR analysis, drawn into runs/.
check-ir-maps:
	mkdir -p $(CHECKS)
	python3 tests/ir_maps.py build/signoff/afg_port/ir --nets VDD,VSS --out runs/ir/afg_port
	python3 tests/ir_maps.py build/signoff/afg_top/ir --nets VDD_AO,VDD_SW,VSS --out runs/ir/afg_top
	! python3 tests/ir_maps.py tests/cases/ir_truncated --nets VDD,VSS --out $(CHECKS)/ir_bad > $(CHECKS)/ir_bad.log 2>&1
	grep -q 'FAIL' $(CHECKS)/ir_bad.log

# Memory BIST of the 64 macros on the top's final netlist with eight copies of the partition's; each bad case
# puts a stuck-bit model into one partition.
check-mbist-top:
	mkdir -p $(CHECKS)
	tests/check_mbist_top.sh
	for case in fakeram_256x128_stuck:u_port5 fakeram7_64x256_stuck:u_port2; do \
		! tests/check_mbist_top.sh tests/cases/$${case%:*}.v $${case#*:} > $(CHECKS)/mbist_top_$${case%:*}.log 2>&1 || exit 1; \
		grep -q 'MBIST FAIL: mbist_fail = 1' $(CHECKS)/mbist_top_$${case%:*}.log || exit 1; \
	done

# Shift views against func views at every corner, as a check on the views that the top's shift corners read.
# The bad case's SS shift view has the clock-to-output delay of exp_valid 1 ps longer at the smallest load.
check-shift-views: $(PORT_VIEWS) $(PORT_SHIFT_VIEWS)
	mkdir -p $(CHECKS)/shift_views_bad
	tests/check_shift_views.py --views build/afg_port SS TT FF
	cp build/afg_port/afg_port_SS.lib $(CHECKS)/shift_views_bad/
	sed -f tests/cases/shift_view_late_output.sed build/afg_port/afg_port_shift_SS.lib \
		> $(CHECKS)/shift_views_bad/afg_port_shift_SS.lib
	! tests/check_shift_views.py --views $(CHECKS)/shift_views_bad SS > $(CHECKS)/shift_views_bad.log 2>&1
	grep -q 'shift_views FAIL: corner SS, .*pin exp_valid, arc core_clk rising_edge, table cell_rise.*index 0: .*difference 1.00000 ps' \
		$(CHECKS)/shift_views_bad.log

# hand-off views
# From the final databases and the sign-off's parasitics and IR results, into build/views. The timing models
# take one mode and corner a session; the func SS session also writes the abstract and each mode's SS session
# its SDC.
VIEWS := build/views
PYTHON_EXE ?= python3
VIEW_CORNERS := SS TT FF
VIEW_LIBS := $(foreach mode,func shift,$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/lib/afg_top_$(mode)_$(corner).lib))
.PHONY: views check-views

views: $(VIEW_LIBS) $(VIEWS)/pins/afg_top_pins.csv build/afg_top/afg_top.gds build/afg_port/afg_port.gds
	mkdir -p $(VIEWS)/gds $(VIEWS)/netlist $(VIEWS)/spef $(VIEWS)/upf
	cp build/afg_top/afg_top.gds build/afg_port/afg_port.gds $(VIEWS)/gds/
	cp build/afg_top/final.v $(VIEWS)/netlist/afg_top.v
	cp build/afg_port/final.v $(VIEWS)/netlist/afg_port.v
	for level in afg_top afg_port; do for corner in $(VIEW_CORNERS); do \
		cp build/signoff/$$level/parasitics/$$corner.spef $(VIEWS)/spef/$${level}_$$corner.spef || exit 1; done; done
	cp upf/afg_top.upf $(VIEWS)/upf/
	python3 tests/ir_maps.py build/signoff/afg_top/ir --nets VDD_SW,VDD_AO,VSS --out $(VIEWS)/ir
	python3 tests/ir_maps.py build/signoff/afg_port/ir --nets VDD,VSS --out $(VIEWS)/ir/afg_port

$(VIEWS)/stamps/abstract: build/afg_top/final.odb build/afg_port/afg_port.lef $(PORT_VIEWS) $(PORT_SHIFT_VIEWS) \
		flow/views/abstract.tcl \
		$(TOP_SETUP) constraints/afg_top.func.sdc constraints/afg_top.shift.sdc \
		$(foreach corner,$(VIEW_CORNERS),build/signoff/afg_top/parasitics/$(corner).spef) FORCE
	$(call stamp)
$(VIEWS)/lib/afg_top_%.lib: $(VIEWS)/stamps/abstract
	mkdir -p $(VIEWS)/logs
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) openroad -threads 1 -no_splash -exit \
		flow/views/abstract.tcl 2>&1 | tee $(VIEWS)/logs/abstract_$*.log
$(VIEWS)/lef/afg_top.lef $(VIEWS)/sdc/afg_top.func.sdc: $(VIEWS)/lib/afg_top_func_SS.lib
$(VIEWS)/sdc/afg_top.shift.sdc: $(VIEWS)/lib/afg_top_shift_SS.lib

$(VIEWS)/stamps/pins: build/afg_top/final.odb build/afg_port/afg_port.lef flow/views/pins.tcl $(TOP_SETUP) FORCE
	$(call stamp)
$(VIEWS)/pins/afg_top_pins.csv: $(VIEWS)/stamps/pins
	mkdir -p $(VIEWS)/logs
	openroad -threads 1 -no_splash -exit flow/views/pins.tcl 2>&1 | tee $(VIEWS)/logs/pins.log

# layout picture for the README: partitions and macros, the top's cells by unit and the clock trunk
.PHONY: picture
picture: runs/afg_top_layout.png
build/afg_top/stamps/picture: build/afg_top/final.odb build/afg_port/final.odb flow/views/picture_top.tcl \
		flow/views/picture_top.py flow/afg_top/setup.tcl $(KIT_FLOW) build/afg_port/afg_port.lef FORCE
	$(call stamp)
runs/afg_top_layout.png: build/afg_top/stamps/picture
	ODB=build/afg_top/final.odb PORT_ODB=build/afg_port/final.odb PICTURE_CSV=build/afg_top/picture.csv \
		$(OPENROAD) flow/views/picture_top.tcl 2>&1 | tee build/afg_top/picture.log
	$(PYTHON_EXE) flow/views/picture_top.py build/afg_top/picture.csv $@

# Hold buffers of the top's final database by the class of path they sit on, and the worst hold paths at FF, one
# mode a session. The bad case names a database that is not there.
.PHONY: report-hold-classes
report-hold-classes:
	mkdir -p build/reports
	for mode in func shift; do \
		HOLD_MODE=$$mode HOLD_ODB=build/afg_top/final.odb HOLD_SPEF=build/afg_top/final.spef \
			HOLD_OUT=build/reports/hold_classes_$$mode.txt $(OPENROAD) flow/views/hold_classes.tcl \
			> build/reports/hold_classes_$$mode.log 2>&1 || exit 1; \
	done
	! env $$(cat tests/cases/hold_classes_missing_odb.env) HOLD_OUT=build/reports/hold_classes_bad.txt \
		$(OPENROAD) flow/views/hold_classes.tcl > build/reports/hold_classes_bad.log 2>&1
	grep -q 'hold_classes FAIL: HOLD_ODB: .* is missing or empty' build/reports/hold_classes_bad.log

# The GDS, LEF, pin order and Liberty models read back by a tool that did not write them, then a damaged copy of
# each, which must fail. The netlists, SPEF, SDC, UPF and IR maps are copies of files that other checks read.
check-views: views
	mkdir -p $(CHECKS)/views_bad/lib
	$(PYTHON_EXE) tests/check_views.py --views $(VIEWS)
	tests/check_views_liberty.sh
	$(PYTHON_EXE) tests/cases/views_gds_unmerged.py $(VIEWS)/gds/afg_top.gds $(CHECKS)/views_bad/afg_top.gds
	! $(PYTHON_EXE) tests/check_views.py --only gds --gds $(CHECKS)/views_bad/afg_top.gds > $(CHECKS)/views_gds_bad.log 2>&1
	grep -q 'views FAIL: afg_top.gds: afg_port is empty' $(CHECKS)/views_gds_bad.log
	sed -f tests/cases/views_lef_renamed_pin.sed $(VIEWS)/lef/afg_top.lef > $(CHECKS)/views_bad/afg_top.lef
	! $(PYTHON_EXE) tests/check_views.py --only lef --lef $(CHECKS)/views_bad/afg_top.lef > $(CHECKS)/views_lef_bad.log 2>&1
	grep -q "views FAIL: afg_top.lef: pin names differ from the database: 1 missing \['sig_tready'\]" $(CHECKS)/views_lef_bad.log
	sed -f tests/cases/views_pins_swapped.sed $(VIEWS)/pins/afg_top_pins.csv > $(CHECKS)/views_bad/afg_top_pins.csv
	! $(PYTHON_EXE) tests/check_views.py --only pins --pins $(CHECKS)/views_bad/afg_top_pins.csv > $(CHECKS)/views_pins_bad.log 2>&1
	grep -q 'views FAIL: afg_top_pins.csv:[0-9]*: desc2_data\[6\] at' $(CHECKS)/views_pins_bad.log
	sed -f tests/cases/views_liberty_time_unit.sed $(VIEWS)/lib/afg_top_func_SS.lib > $(CHECKS)/views_bad/lib/afg_top_func_SS.lib
	! VIEWS_OUT=$(CHECKS)/views_bad VIEWS_CHECK_OUT=$(CHECKS)/views_liberty_bad VIEWS_FLAT_FROM=$(CHECKS)/views_liberty \
		VIEWS_MODES=func VIEWS_CORNERS=SS tests/check_views_liberty.sh > $(CHECKS)/views_liberty_bad.log 2>&1
	grep -q 'views_liberty FAIL: func at SS, [0-9]* port paths beyond' $(CHECKS)/views_liberty_bad.log

# The top's floorplan check and its bad case for each target group: $(call floorplan_top_bad,database,log folder)
define floorplan_top_bad
	! ODB=$(1) BREAK=tests/cases/floorplan_top_pins.tcl $(OPENROAD) tests/check_floorplan_top.tcl \
		> $(2)/floorplan_top_pins.log 2>&1
	grep -q "FLOORPLAN FAIL: parser's order of port 5" $(2)/floorplan_top_pins.log
	grep -q "FLOORPLAN FAIL: port sig_tvalid .* not between the descriptor pins of ports 3 and 4" $(2)/floorplan_top_pins.log
	! ODB=$(1) BREAK=tests/cases/floorplan_top_partitions.tcl $(OPENROAD) tests/check_floorplan_top.tcl \
		> $(2)/floorplan_top_partitions.log 2>&1
	grep -q "FLOORPLAN FAIL: u_port6 stands 14.000 um from u_port5" $(2)/floorplan_top_partitions.log
	! ODB=$(1) BREAK=tests/cases/floorplan_top_bumps.tcl $(OPENROAD) tests/check_floorplan_top.tcl \
		> $(2)/floorplan_top_bumps.log 2>&1
	grep -q "FLOORPLAN FAIL: VDD_AO bump at .* stands over a partition" $(2)/floorplan_top_bumps.log
	grep -q "FLOORPLAN FAIL: lattice site at .* has no bump" $(2)/floorplan_top_bumps.log
	! ODB=$(1) BREAK=tests/cases/floorplan_top_layers.tcl $(OPENROAD) tests/check_floorplan_top.tcl \
		> $(2)/floorplan_top_layers.log 2>&1
	grep -q "FLOORPLAN FAIL: signal layers are M2-M8" $(2)/floorplan_top_layers.log
	grep -q "FLOORPLAN FAIL: port mbist_done is on M8" $(2)/floorplan_top_layers.log
	grep -q "FLOORPLAN FAIL: signal net cfg_tdata\[5\] has a wire on M9" $(2)/floorplan_top_layers.log
	grep -q "FLOORPLAN FAIL: M6 VDD strap of u_port1 .* takes no via" $(2)/floorplan_top_layers.log
endef

check-floorplan-top:
	mkdir -p $(CHECKS)
	ODB=build/afg_top/final.odb $(OPENROAD) tests/check_floorplan_top.tcl 2>&1 | tee $(CHECKS)/floorplan_top.log
	$(call floorplan_top_bad,build/afg_top/final.odb,$(CHECKS))

# CI: the top's floorplan and grid on views of the placed partition, and the floorplan check on them. They are
# built in a folder of their own, so that placement views never stand in for the final partition's in build/.
CI_TOP := build/ci/afg_top
.PHONY: ci-floorplan-top
ci-floorplan-top: port-place top-synth
	rm -rf $(CI_TOP)
	mkdir -p $(CI_TOP)/build/afg_port $(CI_TOP)/build/afg_top build/ci
	ln -s $(CURDIR)/flow $(CURDIR)/constraints $(CI_TOP)/
	ln -s $(CURDIR)/build/afg_port/place.odb $(CI_TOP)/build/afg_port/
	ln -s $(CURDIR)/build/afg_top/synth.v $(CI_TOP)/build/afg_top/
	cd $(CI_TOP) && VIEW_ODB=build/afg_port/place.odb VIEW_SPEF= CORNER=SS $(OPENROAD) flow/afg_port/abstract.tcl \
		> abstract.log 2>&1
	cd $(CI_TOP) && LEVEL=afg_top $(OPENROAD) flow/afg_top/floorplan.tcl > floorplan.log 2>&1
	cd $(CI_TOP) && LEVEL=afg_top $(OPENROAD) flow/afg_top/pdn.tcl > pdn.log 2>&1
	ODB=$(CI_TOP)/build/afg_top/pdn.odb $(OPENROAD) tests/check_floorplan_top.tcl 2>&1 | tee build/ci/floorplan_top.log
	$(call floorplan_top_bad,$(CI_TOP)/build/afg_top/pdn.odb,build/ci)
