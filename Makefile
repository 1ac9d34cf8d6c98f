SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

include tools/tools.mk
ifneq ($(wildcard model/protocol/model.mk),)
include model/protocol/model.mk
endif

COMMON_RTL := $(wildcard rtl/common/*.sv)
LANE_RTL := $(COMMON_RTL) $(wildcard rtl/lane/*.sv)
TILE_RTL := $(LANE_RTL) $(wildcard rtl/tile/*.sv)

.PHONY: synth floorplan place lane-synth tile-synth lane-floorplan tile-floorplan lane-place tile-place \
        tile-route bench check-floorplan check-floorplan-bad early

synth: lane-synth tile-synth
floorplan: lane-floorplan tile-floorplan
place: lane-place tile-place

lane-synth: build/ept_lane/synth.v
tile-synth: build/ept_tile/synth.v
lane-floorplan: build/ept_lane/2_floorplan.odb
tile-floorplan: build/ept_tile/2_floorplan.odb
lane-place: build/ept_lane/6_placed.odb
tile-place: build/ept_tile/6_placed.odb

# synthesis
build/ept_lane/synth.v: $(LANE_RTL) tools/synth.tcl constraints/ept_lane.func.sdc
	mkdir -p $(@D)
	$(call synthesize,ept_lane,$(@D)) 2>&1 | tee $(@D)/synth.log

build/ept_tile/synth.v: $(TILE_RTL) tools/synth.tcl constraints/ept_tile.func.sdc
	mkdir -p $(@D)
	$(call synthesize,ept_tile,$(@D)) 2>&1 | tee $(@D)/synth.log

# layout stages, each saved so that a run restarts from the stage that changed
SETTINGS = flow/common.tcl flow/$*/setup.tcl constraints/$*.func.sdc

.SECONDEXPANSION:
build/%/2_floorplan.odb: build/%/synth.v $$(SETTINGS) flow/%/floorplan.tcl $$(FLOORPLAN_INPUTS_$$*)
	$(call layout,$*,2_floorplan,flow/$*/floorplan.tcl)

build/%/3_scan.odb: build/%/2_floorplan.odb $$(SETTINGS) flow/swap.tcl flow/scan.tcl
	$(call layout,$*,3_scan,flow/swap.tcl)

build/%/4_global.odb: build/%/3_scan.odb $$(SETTINGS) flow/global_place.tcl
	$(call layout,$*,4_global,flow/global_place.tcl)

build/%/5_stitch.odb: build/%/4_global.odb $$(SETTINGS) flow/stitch.tcl flow/scan.tcl
	$(call layout,$*,5_stitch,flow/stitch.tcl)

build/%/6_placed.odb: build/%/5_stitch.odb $$(SETTINGS) flow/detail_place.tcl
	$(call layout,$*,6_placed,flow/detail_place.tcl)

# the lane as the top sees it: abstract and timing view of its placed database
FLOORPLAN_INPUTS_ept_tile := build/ept_lane/ept_lane.lef build/ept_lane/ept_lane.lib
build/ept_lane/ept_lane.lef build/ept_lane/ept_lane.lib &: build/ept_lane/6_placed.odb flow/abstract.tcl
	$(call layout,ept_lane,abstract,flow/abstract.tcl)

# global route of the placed top, with its congestion map
tile-route: build/ept_tile/7_route_check.odb
build/ept_tile/7_route_check.odb: build/ept_tile/6_placed.odb flow/common.tcl flow/ept_tile/setup.tcl flow/route_check.tcl
	$(call layout,ept_tile,7_route_check,flow/route_check.tcl)

runs/ept_tile_congestion.png: build/ept_tile/6_placed.odb flow/congestion_picture.tcl
	FLOW_LEVEL=ept_tile $(call picture,flow/congestion_picture.tcl)

# the chip's bumps as the top's supply sources, from the floorplan's M9 straps
signoff/ept_tile.bumps.toml: build/ept_tile/2_floorplan.odb scripts/bumps.py
	$(OPENROAD) -python -no_splash -exit scripts/bumps.py --def build/ept_tile/2_floorplan.def \
	  --lef build/ept_lane/ept_lane.lef --out $@

# testbench runs, as design.json lists them, each to end on BENCH PASS
BENCH_SOURCES = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + ["rtl/models/fakeram_256x128.sv"] + d["bench"]["files"]))')
BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(run.replace(" ", ":") for run in json.load(open("design.json"))["bench"]["plusargs"]))')
bench:
	mkdir -p build/bench
	for run in $(BENCH_RUNS); do \
	  $(call simulate,ept_tile_tb,$(BENCH_SOURCES) $${run//:/ } +period_ns=0.667) > build/bench/$$run.log 2>&1; \
	  tail -1 build/bench/$$run.log | grep -q "^BENCH PASS" && echo "pass  $$run" || { echo "FAIL  $$run"; exit 1; }; \
	done

# floorplan and scan targets of the placed levels
check-floorplan: build/ept_lane/6_placed.odb build/ept_tile/6_placed.odb
	$(OPENROAD) -python -no_splash -exit scripts/check_floorplan.py --level ept_lane --def build/ept_lane/6_placed.def --chains
	$(OPENROAD) -python -no_splash -exit scripts/check_floorplan.py --level ept_tile --def build/ept_tile/6_placed.def --chains

# the check must be seen to fail on a bad floorplan
check-floorplan-bad:
	! $(OPENROAD) -python -no_splash -exit scripts/check_floorplan.py --level ept_lane --def tests/cases/floorplan_bad/ept_lane.def

# sign-off's constraint and tap checks on the placed levels
early: build/ept_lane/6_placed.odb build/ept_tile/6_placed.odb
	signoff run signoff/ept_lane.toml --early build/ept_lane/6_placed.def
	signoff run signoff/ept_tile.toml --early build/ept_tile/6_placed.def
