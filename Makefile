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
        lane-route tile-final tile-route bench check-floorplan check-floorplan-bad early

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

build/%/7_clock.odb: build/%/6_placed.odb $$(SETTINGS) flow/clock.tcl flow/%/clock.tcl
	$(call layout,$*,7_clock,flow/clock.tcl)

build/%/8_repair.odb: build/%/7_clock.odb $$(SETTINGS) flow/repair.tcl
	$(call layout,$*,8_repair,flow/repair.tcl)

build/%/9_global.odb: build/%/8_repair.odb $$(SETTINGS) flow/global_route.tcl
	$(call layout,$*,9_global,flow/global_route.tcl)

build/%/10_routed.odb: build/%/9_global.odb $$(SETTINGS) flow/detail_route.tcl
	$(call layout,$*,10_routed,flow/detail_route.tcl)

build/%/11_route_repair.odb: build/%/10_routed.odb $$(SETTINGS) flow/route_repair.tcl
	$(call layout,$*,11_route_repair,flow/route_repair.tcl)

build/%/12_filled.odb: build/%/11_route_repair.odb $$(SETTINGS) flow/fill.tcl
	$(call layout,$*,12_filled,flow/fill.tcl)

# the last misses mended on the routed database, against sign-off's extraction where a run left one
EXTRACTION_ept_tile := flow/extract.tcl
build/%/13_eco.odb: build/%/12_filled.odb $$(SETTINGS) flow/eco.tcl flow/%/eco.tcl $$(EXTRACTION_$$*)
	$(call layout,$*,13_eco,flow/eco.tcl)

build/%/final.odb build/%/final.def build/%/final.v: build/%/13_eco.odb $$(SETTINGS) flow/final.tcl $$(EXTRACTION_$$*)
	$(call layout,$*,final,flow/final.tcl)

# the routed layout streamed with the kit's cells; the SRAMs have no layout and stay black boxes
PYTHON_EXE ?= python3
CELL_GDS = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CELL_LEF = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
             asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef)
GDS_INPUTS_ept_tile := build/ept_lane/ept_lane.lef build/ept_lane/final.gds
build/%/final.gds: build/%/final.def flow/gds_merge.py $$(GDS_INPUTS_$$*)
	$(PYTHON_EXE) flow/gds_merge.py --def $< --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --lef $(CELL_LEF) $(filter %.lef,$(GDS_INPUTS_$*)) --gds $(CELL_GDS) $(filter %.gds,$(GDS_INPUTS_$*)) \
	  --allow-empty 'fakeram_256x128' --out $@ 2>&1 | tee build/$*/final_gds.log

lane-route: build/ept_lane/final.gds build/ept_lane/ept_lane.lef build/ept_lane/ept_lane_SS.lib build/ept_lane/ept_lane_TT.lib build/ept_lane/ept_lane_FF.lib
tile-final: build/ept_tile/final.gds

# the routed lane as the top sees it: its abstract, and a timing view for each corner, each
# written in a session of its own from constraints without the port drivers
FLOORPLAN_INPUTS_ept_tile := build/ept_lane/ept_lane.lef build/ept_lane/ept_lane_SS.lib \
  build/ept_lane/ept_lane_TT.lib build/ept_lane/ept_lane_FF.lib
build/ept_lane/abstract.sdc: constraints/ept_lane.func.sdc
	grep -v set_driving_cell $< > $@

build/ept_lane/ept_lane_%.lib: build/ept_lane/final.odb build/ept_lane/final.gds build/ept_lane/abstract.sdc flow/abstract.tcl scripts/abstract_shapes.py
	FLOW_CORNER=$* $(call layout,ept_lane,abstract_$*,flow/abstract.tcl)

build/ept_lane/ept_lane.lef: build/ept_lane/ept_lane_SS.lib

# the same views of the routed top, with the lanes' views of each corner
build/ept_tile/abstract.sdc: constraints/ept_tile.func.sdc
	grep -v set_driving_cell $< > $@

build/ept_tile/ept_tile_%.lib: build/ept_tile/final.odb build/ept_tile/final.gds build/ept_tile/abstract.sdc flow/abstract.tcl scripts/abstract_shapes.py
	FLOW_CORNER=$* $(call layout,ept_tile,abstract_$*,flow/abstract.tcl)

build/ept_tile/ept_tile.lef: build/ept_tile/ept_tile_SS.lib

# hand-off views of both levels: GDS, abstract and timing views, synthesized and routed netlists,
# parasitics, constraints, and the tables of the row-store read and of the lane's port budgets.
# The kit has one set of extraction rules, so each corner's parasitics file holds the same extraction.
HANDOFF := build/handoff
.PHONY: handoff
handoff: lane-route tile-final build/ept_tile/ept_tile.lef build/ept_tile/ept_tile_TT.lib build/ept_tile/ept_tile_FF.lib \
         check-views bank-table budget-table
	mkdir -p $(HANDOFF)
	for level in $(LEVELS); do \
	  cp build/$$level/final.gds $(HANDOFF)/$$level.gds; \
	  cp build/$$level/$$level.lef build/$$level/$${level}_SS.lib build/$$level/$${level}_TT.lib \
	     build/$$level/$${level}_FF.lib $(HANDOFF)/; \
	  cp $(CHECKS)/views/$$level.v $(HANDOFF)/$$level.v; \
	  cp build/$$level/synth.v $(HANDOFF)/$$level.synth.v; \
	  for corner in SS TT FF; do cp $(CHECKS)/views/$$level.spef $(HANDOFF)/$${level}_$$corner.spef; done; \
	  cp constraints/$$level.func.sdc constraints/$$level.shift.sdc $(HANDOFF)/; \
	done
	cp $(CHECKS)/bank_table.csv $(CHECKS)/budget_table.csv $(HANDOFF)/
	ls $(HANDOFF)

# global route of the placed top, with its congestion map
tile-route: build/ept_tile/7_route_check.odb
build/ept_tile/7_route_check.odb: build/ept_tile/6_placed.odb flow/common.tcl flow/ept_tile/setup.tcl flow/route_check.tcl
	$(call layout,ept_tile,7_route_check,flow/route_check.tcl)

# pictures of the routed levels
runs/%_layout.png: build/%/final.def flow/layout_picture.tcl
	FLOW_LEVEL=$* $(call picture,flow/layout_picture.tcl)

runs/ept_tile_congestion.png: build/ept_tile/6_placed.odb flow/congestion_picture.tcl
	FLOW_LEVEL=ept_tile $(call picture,flow/congestion_picture.tcl)

runs/ept_tile_floorplan.png: build/ept_tile/6_placed.def flow/floorplan_picture.tcl
	FLOW_LEVEL=ept_tile $(call picture,flow/floorplan_picture.tcl)

# the chip's bumps as the top's supply sources, from the floorplan's M9 straps
signoff/ept_tile.bumps.toml: build/ept_tile/2_floorplan.odb scripts/bumps.py
	$(OPENROAD) -python -no_splash -exit scripts/bumps.py --def build/ept_tile/2_floorplan.def \
	  --lef build/ept_lane/ept_lane.lef --out $@

# testbench runs, as design.json lists them, each to end on BENCH PASS
BENCH_SOURCES = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + ["rtl/models/fakeram_256x128.sv"] + d["bench"]["files"]))') \
  $(CHECKS)/cells/asap7_cells.v
BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(run.replace(" ", ":") for run in json.load(open("design.json"))["bench"]["plusargs"]))')
bench:
	mkdir -p build/bench
	for run in $(BENCH_RUNS); do \
	  $(call simulate,ept_tile_tb,$(BENCH_SOURCES) $${run//:/ } +period_ns=0.667) > build/bench/$$run.log 2>&1; \
	  status=$$?; \
	  test $$status = 0 && tail -1 build/bench/$$run.log | grep -q "^BENCH PASS" && echo "pass  $$run" \
	    || { echo "FAIL  $$run (exit $$status)"; exit 1; }; \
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

# project checks
include tools/checks.mk

CHECKS := build/checks
LEVELS := ept_lane ept_tile
GATE_MODELS := $(CHECKS)/cells/asap7_cells.v rtl/models/fakeram_256x128.sv

# the RTL instantiates the kit's clock gate cell, so the bench takes the same cell models, last,
# since they set their own time scale
bench: $(CHECKS)/cells/asap7_cells.v

# share of the workload's cycles in which each register group of the lanes loads and each clock
# gate is open, from the workload run with a counter bound into every lane; the lane's netlist gives
# each group's flip-flops and gates, and LOADS_POWER (sign-off's instances.tsv of the lane) their power
LOADS_DIR ?= build/loads
LOADS_NETLIST ?= build/ept_lane/synth.v
LOADS_POWER ?=
LOADS_COUNTER := tests/unit/lane/ept_lane_load_group.sv tests/unit/lane/ept_lane_loads.sv
.PHONY: lane-loads
lane-loads: $(CHECKS)/cells/asap7_cells.v
	mkdir -p $(LOADS_DIR)
	$(call simulate,ept_tile_tb,$(filter-out $(CHECKS)/cells/asap7_cells.v,$(BENCH_SOURCES)) $(LOADS_COUNTER) \
	  $(CHECKS)/cells/asap7_cells.v +test=workload +period_ns=0.667) > $(LOADS_DIR)/workload.log 2>&1
	python3 scripts/load_shares.py --log $(LOADS_DIR)/workload.log $(if $(LOADS_NETLIST),--netlist $(LOADS_NETLIST)) \
	  $(if $(LOADS_POWER),--instances $(LOADS_POWER)) | tee $(LOADS_DIR)/load_shares.txt

# Each lane of the bench runs beside release 1.1's lane, on the same inputs, and a run stops at the
# first edge at which their outputs differ. The build folder holds a copy of the lane's top renamed
# ept_lane_gated and 1.1's lane files taken from git with their modules renamed _v11, and
# tests/unit/lane/ept_lane_lockstep.sv takes the name ept_lane with both inside.
LOCKSTEP_DIR ?= build/lockstep
LOCKSTEP_RELEASE := 054aa5a6e75fa43db15890548dbd711ec26cad37
LOCKSTEP_RELEASE_FILES := rtl/common/ept_sram.sv rtl/models/fakeram_256x128.sv
LOCKSTEP_RTL ?= rtl
LOCKSTEP_RUNS ?= $(BENCH_RUNS)
LOCKSTEP_SOURCES = $(patsubst rtl/%,$(LOCKSTEP_RTL)/%,$(filter-out rtl/lane/ept_lane.sv $(CHECKS)/cells/asap7_cells.v,$(BENCH_SOURCES))) \
  tests/unit/lane/ept_lane_lockstep.sv $(LOCKSTEP_DIR)/rtl/*.sv $(CHECKS)/cells/asap7_cells.v
.PHONY: lane-lockstep check-lockstep-bad
lane-lockstep: $(CHECKS)/cells/asap7_cells.v
	rm -rf $(LOCKSTEP_DIR)/rtl
	mkdir -p $(LOCKSTEP_DIR)/rtl
	git cat-file -e $(LOCKSTEP_RELEASE)^{commit} || { echo "FAIL  release 1.1 ($(LOCKSTEP_RELEASE)) is not in the history"; exit 1; }
	files="$$(git ls-tree --name-only $(LOCKSTEP_RELEASE) rtl/lane/) $(LOCKSTEP_RELEASE_FILES)"; \
	modules=$$(for file in $$files; do git show $(LOCKSTEP_RELEASE):$$file | sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p'; done | paste -sd '|'); \
	for file in $$files; do \
	  git show $(LOCKSTEP_RELEASE):$$file | sed -E "s/\b($$modules)\b/\1_v11/g" > $(LOCKSTEP_DIR)/rtl/$$(basename $$file .sv)_v11.sv || exit 1; \
	done
	sed -E 's/^module ept_lane\b/module ept_lane_gated/' $(LOCKSTEP_RTL)/lane/ept_lane.sv > $(LOCKSTEP_DIR)/rtl/ept_lane_gated.sv
	grep -q "^module ept_lane_gated\b" $(LOCKSTEP_DIR)/rtl/ept_lane_gated.sv && grep -q "^module ept_lane_v11\b" $(LOCKSTEP_DIR)/rtl/ept_lane_v11.sv \
	  || { echo "FAIL  no renamed lane in $(LOCKSTEP_DIR)/rtl"; exit 1; }
	status=0; \
	for run in $(LOCKSTEP_RUNS); do \
	  log=$(LOCKSTEP_DIR)/$$run.log; \
	  $(call simulate,ept_tile_tb,$(LOCKSTEP_SOURCES) $${run//:/ } +period_ns=0.667) > $$log 2>&1; \
	  code=$$?; \
	  difference=$$(grep -m1 "lanes differ" $$log | sed 's/.*lanes differ/lanes differ/'); \
	  compared=$$(grep "^lanes compared at" $$log | awk -F': ' '{ split($$2, n, " "); lanes++; requests += n[3]; results += n[5] } END { \
	    if (lanes) printf "%d lanes, %d requests and %d result words compared", lanes, requests, results }'); \
	  if test -n "$$difference"; then echo "FAIL  $$run: $$difference"; status=1; \
	  elif test $$code = 0 && grep -v "^lanes compared at" $$log | tail -1 | grep -q "^BENCH PASS" && test -n "$$compared"; then \
	    echo "pass  $$run: $$compared"; \
	  else echo "FAIL  $$run (exit $$code, see $$log)"; status=1; fi; \
	done; \
	exit $$status

# copies of the lane with one gate enable wrong must each differ from release 1.1 in the workload run
LOCKSTEP_BAD := stage_load_swapped quarter_bank_swapped notice_gate_dropped
check-lockstep-bad: $(CHECKS)/cells/asap7_cells.v
	status=0; \
	for name in $(LOCKSTEP_BAD); do \
	  copy=$(LOCKSTEP_DIR)/bad/$$name; \
	  rm -rf $$copy; mkdir -p $$copy; cp -r rtl $$copy/; \
	  if ! patch -s -d $$copy -p1 < tests/cases/lockstep_bad/$$name.patch; then \
	    echo "FAIL  $$name: the patch does not apply"; status=1; continue; \
	  fi; \
	  $(MAKE) --no-print-directory -s lane-lockstep LOCKSTEP_RTL=$$copy/rtl LOCKSTEP_DIR=$$copy/run LOCKSTEP_RUNS=+test=workload \
	    > $$copy/result.txt 2>&1; \
	  code=$$?; \
	  if test $$code != 0 && grep -q "lanes differ" $$copy/result.txt; then \
	    echo "ok    $$name: $$(grep -m1 "lanes differ" $$copy/result.txt | sed 's/.*lanes differ/lanes differ/')"; \
	  else echo "FAIL  $$name: no difference from release 1.1 (see $$copy/result.txt)"; status=1; fi; \
	done; \
	exit $$status

.PHONY: check-netlists check-views equiv check-scan check-xprop flat-sessions flat-timing bank-table check-targets signoff \
        check-equiv-bad check-scan-bad check-xprop-bad check-flat-bad check-flat-gate-bad check-flat-unchecked-bad check-targets-bad \
        check-t8-bad check-bad

# the latest layout stage of a level, chosen when the recipe runs
latest_stage = stage=$$(ls -v build/$(1)/[0-9]*_*.odb build/$(1)/final.odb 2>/dev/null | grep -v _check | tail -1); \
  test -n "$$stage" || { echo "FAIL  no placed or later database of $(1)"; exit 1; }; stage=$$(basename $$stage .odb)

# netlists of both levels' latest stages, and with check-views their parasitics
level_views = \
	mkdir -p $(CHECKS)/views; \
	for level in $(LEVELS); do \
	  $(call latest_stage,$$level); \
	  FLOW_LEVEL=$$level VIEW_STAGE=$$stage VIEW_DIR=$(CHECKS)/views VIEW_THREADS=$(CHECK_THREADS) VIEW_PARASITICS=$(1) \
	    $(call check_layout,$(CHECKS)/views/$$level.log,scripts/level_views.tcl) | grep "^netlist of\|^parasitics of" || exit 1; \
	done

check-netlists:
	$(call level_views,0)

check-views:
	$(call level_views,1)

$(CHECKS)/cells/asap7_cells.v: scripts/cell_models.py
	python3 scripts/cell_models.py --out $@

# the last netlist of each level against the RTL, scan held off
equiv: check-netlists
	$(call equivalence,--level ept_lane --netlist $(CHECKS)/views/ept_lane.v --stages build/ept_lane/stages --out $(CHECKS)/equiv/ept_lane)
	$(call equivalence,--level ept_tile --netlist $(CHECKS)/views/ept_tile.v --stages build/ept_tile/stages --out $(CHECKS)/equiv/ept_tile)

# a random pattern through every chain of the stitched netlists, lanes included at the top
check-scan: check-netlists $(CHECKS)/cells/asap7_cells.v
	mkdir -p $(CHECKS)/scan
	python3 scripts/gate_bench.py scan --top ept_lane --netlist $(CHECKS)/views/ept_lane.v \
	  --chains build/ept_lane/scan_chains.txt --out $(CHECKS)/scan/ept_lane.sv
	python3 scripts/gate_bench.py scan --top ept_tile --netlist $(CHECKS)/views/ept_tile.v \
	  --chains build/ept_tile/scan_chains.txt --lane-chains build/ept_lane/scan_chains.txt --lane-stations 1 --out $(CHECKS)/scan/ept_tile.sv
	$(call simulate_gates,gate_bench,$(GATE_MODELS) $(CHECKS)/views/ept_lane.v $(CHECKS)/scan/ept_lane.sv) > $(CHECKS)/scan/ept_lane.log 2>&1
	$(call simulate_gates,gate_bench,$(GATE_MODELS) $(CHECKS)/views/ept_lane.v $(CHECKS)/views/ept_tile.v $(CHECKS)/scan/ept_tile.sv) > $(CHECKS)/scan/ept_tile.log 2>&1
	for level in $(LEVELS); do \
	  grep "^chain .* flops" $(CHECKS)/scan/$$level.log | sed "s/^/      $$level: /"; \
	  tail -1 $(CHECKS)/scan/$$level.log | grep -q "^SCAN PASS" && echo "ok    $$level: every chain shifts" \
	    || { echo "FAIL  $$level: scan shift (see $(CHECKS)/scan/$$level.log)"; exit 1; }; \
	done

# no control output unknown after reset, four-state, on the synthesized netlists
check-xprop: build/ept_lane/synth.v build/ept_tile/synth.v $(CHECKS)/cells/asap7_cells.v
	mkdir -p $(CHECKS)/xprop
	python3 scripts/gate_bench.py reset --top ept_lane --netlist build/ept_lane/synth.v --out $(CHECKS)/xprop/ept_lane.sv
	python3 scripts/gate_bench.py reset --top ept_tile --netlist build/ept_tile/synth.v --out $(CHECKS)/xprop/ept_tile.sv
	$(call simulate_gates,gate_bench,$(GATE_MODELS) build/ept_lane/synth.v $(CHECKS)/xprop/ept_lane.sv) > $(CHECKS)/xprop/ept_lane.log 2>&1
	$(call simulate_gates,gate_bench,$(GATE_MODELS) build/ept_lane/synth.v build/ept_tile/synth.v $(CHECKS)/xprop/ept_tile.sv) > $(CHECKS)/xprop/ept_tile.log 2>&1
	for level in $(LEVELS); do \
	  grep "sampled\|unknown in" $(CHECKS)/xprop/$$level.log | sed "s/^/      $$level: /"; \
	  tail -1 $(CHECKS)/xprop/$$level.log | grep -q "^RESET PASS" && echo "ok    $$level: every control output known after reset" \
	    || { echo "FAIL  $$level: a control output is unknown after reset (see $(CHECKS)/xprop/$$level.log)"; exit 1; }; \
	done

# flat timing of the lanes under the top, each mode at the slow and fast corners
FLAT_SESSIONS := func_ss func_ff shift_ss shift_ff
flat-sessions: check-views
	mkdir -p $(CHECKS)/flat
	for session in $(FLAT_SESSIONS); do \
	  FLAT_MODE=$${session%_*} FLAT_CORNER=$${session#*_} FLAT_VIEWS=$(CHECKS)/views FLAT_THREADS=$(CHECK_THREADS) \
	  FLAT_SDC=constraints/ept_tile.$${session%_*}.sdc FLAT_RESULT=$(CHECKS)/flat/$$session.txt \
	    $(call check_layout,$(CHECKS)/flat/$$session.log,scripts/flat_timing.tcl) | tail -1 || exit 1; \
	done

flat-timing: flat-sessions
	python3 scripts/timing_report.py flat --results $(CHECKS)/flat --sessions $(FLAT_SESSIONS)

# the commit that built the layouts, named in the hand-off tables
TABLE_RUN ?= $(shell commit=$$(git rev-parse --short HEAD 2>/dev/null) && \
  { git diff --quiet HEAD 2>/dev/null && echo $$commit || echo $$commit-dirty; })

# the hand-off table of the row-store read: every lane and bank, every stage, setup and hold
bank-table: flat-sessions
	python3 scripts/timing_report.py banks --results $(CHECKS)/flat --sessions func_ss func_ff --run "$(TABLE_RUN)" \
	  --table $(CHECKS)/bank_table.csv

# the lane's port budgets against flat timing: every port group of every lane, both modes, SS and FF
.PHONY: budget-table check-budgets-bad
budget-table: flat-sessions
	python3 scripts/timing_report.py budgets --results $(CHECKS)/flat --sessions $(FLAT_SESSIONS) \
	  --run "$(TABLE_RUN)" --table $(CHECKS)/budget_table.csv

# targets that sign-off does not measure, on the latest stage of each level
check-targets:
	$(call latest_stage,ept_lane); lane=build/ept_lane/$$stage.def; \
	$(call latest_stage,ept_tile); tile=build/ept_tile/$$stage.def; \
	status=0; \
	$(OPENROAD) -python -no_splash -exit scripts/check_floorplan.py --level ept_lane --def $$lane || status=1; \
	$(OPENROAD) -python -no_splash -exit scripts/check_floorplan.py --level ept_tile --def $$tile || status=1; \
	$(OPENROAD) -python -no_splash -exit scripts/check_targets.py --lane-def $$lane --tile-def $$tile \
	  --lane-lef build/ept_lane/ept_lane.lef --tile-report build/signoff/ept_tile/report.json \
	  --lane-report build/signoff/ept_lane/report.json --sdc constraints/*.sdc || status=1; \
	exit $$status

# sign-off of both levels and the project's checks; a miss listed in signoff/pending leaves it open
# (SIGNOFF_FLAGS=--record renews runs/signoff.csv with both levels' figures). The lane is signed off
# while the top is laid out, and the project's checks run beside the top's sign-off, all but the
# targets' check, which reads both levels' reports.
PROJECT_CHECKS := equiv check-scan check-xprop flat-timing bank-table budget-table check-targets check-quiesce \
  check-lane-reset
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS := 3
.PHONY: signoff-ept_lane signoff-ept_tile project-checks

signoff-ept_lane: build/ept_lane/final.gds
	mkdir -p $(CHECKS)
	signoff run signoff/ept_lane.toml $(SIGNOFF_FLAGS) > $(CHECKS)/signoff_ept_lane.log 2>&1; echo $$? > $(CHECKS)/signoff_ept_lane.status

signoff-ept_tile: build/ept_tile/final.gds signoff-ept_lane
	signoff run signoff/ept_tile.toml $(SIGNOFF_FLAGS) > $(CHECKS)/signoff_ept_tile.log 2>&1; echo $$? > $(CHECKS)/signoff_ept_tile.status

project-checks: build/ept_lane/final.gds build/ept_tile/final.gds
	mkdir -p $(CHECKS)
	for check in $(filter-out check-targets,$(PROJECT_CHECKS)); do \
	  $(MAKE) --no-print-directory $$check > $(CHECKS)/$$check.log 2>&1; echo $$? > $(CHECKS)/$$check.status; \
	done

signoff:
	rm -f $(CHECKS)/signoff_*.status $(CHECKS)/*.status
	$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) signoff-ept_tile project-checks
	$(MAKE) --no-print-directory check-targets > $(CHECKS)/check-targets.log 2>&1; echo $$? > $(CHECKS)/check-targets.status
	status=0; \
	for level in $(LEVELS); do \
	  cat $(CHECKS)/signoff_$$level.log; \
	  test "$$(cat $(CHECKS)/signoff_$$level.status)" = 0 || status=1; \
	done; \
	for level in $(LEVELS); do \
	  echo "$$(tail -1 $(CHECKS)/signoff_$$level.log)"; \
	done; \
	for check in $(PROJECT_CHECKS); do \
	  if test "$$(cat $(CHECKS)/$$check.status 2>/dev/null)" = 0; then echo "pass  $$check"; \
	  elif grep -q "^$$check " signoff/pending; then echo "open  $$check (listed in signoff/pending)"; \
	  else echo "FAIL  $$check (see $(CHECKS)/$$check.log)"; status=1; fi; \
	done; \
	exit $$status

# each check fails on a bad input
check-equiv-bad: check-netlists
	mkdir -p $(CHECKS)/bad
	python3 scripts/netlist_edit.py --netlist $(CHECKS)/views/ept_lane.v --edit tests/cases/equiv_bad/ept_lane.edit \
	  --out $(CHECKS)/bad/ept_lane.v
	! $(call equivalence,--level ept_lane --netlist $(CHECKS)/bad/ept_lane.v --stages build/ept_lane/stages --out $(CHECKS)/bad/equiv)

check-scan-bad: $(CHECKS)/cells/asap7_cells.v
	mkdir -p $(CHECKS)/bad
	python3 scripts/gate_bench.py scan --top scan_bad --netlist tests/cases/scan_bad/netlist.v \
	  --chains tests/cases/scan_bad/scan_chains.txt --out $(CHECKS)/bad/scan.sv
	$(call simulate_gates,gate_bench,$(GATE_MODELS) tests/cases/scan_bad/netlist.v $(CHECKS)/bad/scan.sv) | tee $(CHECKS)/bad/scan.log
	tail -1 $(CHECKS)/bad/scan.log | grep -q "^SCAN FAIL"

check-xprop-bad: $(CHECKS)/cells/asap7_cells.v
	mkdir -p $(CHECKS)/bad
	python3 scripts/gate_bench.py reset --top reset_bad --netlist tests/cases/reset_bad/netlist.v --out $(CHECKS)/bad/reset.sv
	$(call simulate_gates,gate_bench,$(GATE_MODELS) tests/cases/reset_bad/netlist.v $(CHECKS)/bad/reset.sv) | tee $(CHECKS)/bad/reset.log
	tail -1 $(CHECKS)/bad/reset.log | grep -q "^RESET FAIL"

check-flat-bad: check-views
	mkdir -p $(CHECKS)/bad/flat
	FLAT_MODE=func FLAT_CORNER=ss FLAT_VIEWS=$(CHECKS)/views FLAT_THREADS=$(CHECK_THREADS) \
	FLAT_SDC=tests/cases/flat_bad/ept_tile.func.sdc FLAT_RESULT=$(CHECKS)/bad/flat/func_ss.txt \
	  $(call check_layout,$(CHECKS)/bad/flat/func_ss.log,scripts/flat_timing.tcl)
	! python3 scripts/timing_report.py flat --results $(CHECKS)/bad/flat --sessions func_ss
	! python3 scripts/timing_report.py banks --results $(CHECKS)/bad/flat --sessions func_ss --run "the bad case" \
	  --table $(CHECKS)/bad/flat/bank_table.csv

# a clock gate's enable that misses setup must fail flat timing and the bank table's stage 2 to 3
# a session whose constraints leave the register port's registers without a clock
check-flat-unchecked-bad: check-views
	mkdir -p $(CHECKS)/bad/flat_unchecked
	FLAT_MODE=func FLAT_CORNER=ss FLAT_VIEWS=$(CHECKS)/views FLAT_THREADS=$(CHECK_THREADS) \
	FLAT_SDC=tests/cases/flat_unchecked_bad/ept_tile.func.sdc FLAT_RESULT=$(CHECKS)/bad/flat_unchecked/func_ss.txt \
	  $(call check_layout,$(CHECKS)/bad/flat_unchecked/func_ss.log,scripts/flat_timing.tcl)
	! python3 scripts/timing_report.py flat --results $(CHECKS)/bad/flat_unchecked --sessions func_ss \
	  > $(CHECKS)/bad/flat_unchecked/report.txt
	grep "endpoints without a check" $(CHECKS)/bad/flat_unchecked/report.txt
	grep -q "^FAIL  func ss: [1-9][0-9]* endpoints without a check" $(CHECKS)/bad/flat_unchecked/report.txt

check-flat-gate-bad: check-views
	mkdir -p $(CHECKS)/bad/flat_gate
	FLAT_MODE=func FLAT_CORNER=ss FLAT_VIEWS=$(CHECKS)/views FLAT_THREADS=$(CHECK_THREADS) \
	FLAT_SDC=tests/cases/flat_gate_bad/ept_tile.func.sdc FLAT_RESULT=$(CHECKS)/bad/flat_gate/func_ss.txt \
	  $(call check_layout,$(CHECKS)/bad/flat_gate/func_ss.log,scripts/flat_timing.tcl)
	! python3 scripts/timing_report.py flat --results $(CHECKS)/bad/flat_gate --sessions func_ss
	! python3 scripts/timing_report.py banks --results $(CHECKS)/bad/flat_gate --sessions func_ss --run "the bad case" \
	  --table $(CHECKS)/bad/flat_gate/bank_table.csv | tee $(CHECKS)/bad/flat_gate/banks.log
	grep -q "u_gate.u_cell/ENA" $(CHECKS)/bad/flat_gate/bank_table.csv

# a lane port group that no path reaches must fail the budgets table
check-budgets-bad: check-views
	mkdir -p $(CHECKS)/bad/budgets
	FLAT_MODE=func FLAT_CORNER=ss FLAT_VIEWS=$(CHECKS)/views FLAT_THREADS=$(CHECK_THREADS) \
	FLAT_SDC=tests/cases/budgets_bad/ept_tile.func.sdc FLAT_RESULT=$(CHECKS)/bad/budgets/func_ss.txt \
	  $(call check_layout,$(CHECKS)/bad/budgets/func_ss.log,scripts/flat_timing.tcl)
	! python3 scripts/timing_report.py budgets --results $(CHECKS)/bad/budgets --sessions func_ss --run "the bad case" \
	  --table $(CHECKS)/bad/budgets/budget_table.csv | tee $(CHECKS)/bad/budgets/budgets.log
	grep -q "wgt_ input in func_ss: no timed setup path" $(CHECKS)/bad/budgets/budgets.log

check-targets-bad:
	! $(OPENROAD) -python -no_splash -exit scripts/check_targets.py --tile-def tests/cases/targets_bad/ept_tile.def \
	  --tile-report tests/cases/targets_bad/ept_tile.report.json --lane-report tests/cases/targets_bad/ept_lane.report.json \
	  --sdc tests/cases/targets_bad/ept_tile.sdc

# Each use of an SRAM's read data must come one edge after a read edge of that SRAM, which an idle
# SRAM's held word hides from the benches. Copies of the RTL that take read data late or drop a
# read's enable must each fail the named assertion in a unit bench, the top's and the lane's.
T8_BAD := pair_reread_skipped:bank_output_after_read pair_read_early:bank_output_after_read \
  group_valid_early:group_return_after_read group_select_early:group_return_data \
  rob_enable_dropped:rob_read_edge queue_capture_late:queue_capture_after_read \
  weights_read_dropped:write_after_read projection_read_late:weight_after_read
ROB_UNIT_RTL := rtl/tile/ept_rob.sv rtl/tile/ept_rob_output_queue.sv rtl/tile/ept_rob_result_buffer.sv \
  rtl/tile/ept_rob_scheduler.sv rtl/tile/ept_rob_station.sv rtl/common/ept_sram_gated.sv rtl/common/ept_clock_gate.sv \
  rtl/common/ept_sram.sv rtl/models/fakeram_256x128.sv

check-t8-bad: $(CHECKS)/cells/asap7_cells.v
	status=0; \
	for case in $(T8_BAD); do \
	  name=$${case%%:*}; label=$${case#*:}; copy=$(CHECKS)/bad/t8/$$name; \
	  rm -rf $$copy; mkdir -p $$copy; cp -r rtl $$copy/; \
	  if ! patch -s -d $$copy -p1 < tests/cases/t8_bad/$$name.patch; then \
	    echo "FAIL  $$name: the patch does not apply"; status=1; continue; \
	  fi; \
	  case $$name in \
	    weights_*|projection_*) top=ept_lane_tb; \
	      sources="tests/unit/lane/ept_lane_tb.sv $$copy/rtl/common/*.sv $$copy/rtl/lane/*.sv $$copy/rtl/models/fakeram_256x128.sv \
	        $(CHECKS)/cells/asap7_cells.v";; \
	    rob_*|queue_*) top=ept_rob_tb; \
	      sources="tests/unit/top/ept_rob_tb.sv $(addprefix $$copy/,$(ROB_UNIT_RTL)) $(CHECKS)/cells/asap7_cells.v +ready=1 +seed=2";; \
	    *) top=ept_store_tb; \
	      sources=$$(sed -e "s#^rtl/#$$copy/rtl/#" -e "s#^build/checks/#$(CHECKS)/#" tests/unit/store/files.f);; \
	  esac; \
	  if $(call simulate,$$top,$$sources) > $$copy/run.log 2>&1; then \
	    echo "FAIL  $$name: the run ended without an error (see $$copy/run.log)"; status=1; \
	  elif $(call assertion_failed,$$label,$$copy/run.log); then \
	    echo "ok    $$name: $$label fails"; \
	  else \
	    echo "FAIL  $$name: no failure of $$label (see $$copy/run.log)"; status=1; \
	  fi; \
	done; \
	exit $$status

# Directed benches of the tile: a write that quiesces while the consumer holds bag_ready low, and
# matrix writes cut by main resets with lane 1's reset input arriving late. Each must pass on the
# RTL, and fail on a copy into which a patch in tests/cases/faults_bad/ brings its fault back.
UNIT_FAULTS_DIR ?= build/unit_faults
QUIESCE_RUNS := +first_bags=0 +first_bags=1
LANE_RESET_RUNS := +skew_ns=0.25 +skew_ns=0.45
FAULTS_BAD := quiesce_stalled:ept_quiesce_tb lane_reset_skew:ept_lane_reset_tb
TILE_UNIT_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"] + ["rtl/models/fakeram_256x128.sv"]))')
tile_unit_sources = $(patsubst rtl/%,$(1)/%,$(TILE_UNIT_FILES)) tests/unit/top/$(2).sv $(CHECKS)/cells/asap7_cells.v

# every run of bench $(2) on the RTL in folder $(1), logs in $(3); each must end on BENCH PASS
tile_unit_runs = \
	mkdir -p $(3); \
	status=0; \
	for run in $(4); do \
	  log=$(3)/$$(echo $$run | tr -d + | tr = _).log; \
	  $(call simulate,$(2),$(call tile_unit_sources,$(1),$(2)) $$run) > $$log 2>&1; \
	  code=$$?; \
	  if test $$code = 0 && tail -1 $$log | grep -q "^BENCH PASS"; then \
	    echo "pass  $(2) $$run: $$(grep -m1 "^summary" $$log)"; \
	  else echo "FAIL  $(2) $$run (exit $$code, see $$log): $$(tail -1 $$log)"; status=1; fi; \
	done; \
	exit $$status

.PHONY: check-quiesce check-lane-reset check-faults-bad
check-quiesce: $(CHECKS)/cells/asap7_cells.v
	$(call tile_unit_runs,rtl,ept_quiesce_tb,$(UNIT_FAULTS_DIR)/quiesce,$(QUIESCE_RUNS))

check-lane-reset: $(CHECKS)/cells/asap7_cells.v
	$(call tile_unit_runs,rtl,ept_lane_reset_tb,$(UNIT_FAULTS_DIR)/lane_reset,$(LANE_RESET_RUNS))

check-faults-bad: $(CHECKS)/cells/asap7_cells.v
	status=0; \
	for case in $(FAULTS_BAD); do \
	  name=$${case%%:*}; bench=$${case#*:}; copy=$(UNIT_FAULTS_DIR)/bad/$$name; \
	  rm -rf $$copy; mkdir -p $$copy; cp -r rtl $$copy/; \
	  if ! patch -s -d $$copy -p1 < tests/cases/faults_bad/$$name.patch; then \
	    echo "FAIL  $$name: the patch does not apply"; status=1; continue; \
	  fi; \
	  case $$bench in ept_quiesce_tb) runs="$(QUIESCE_RUNS)";; *) runs="$(LANE_RESET_RUNS)";; esac; \
	  for run in $$runs; do \
	    log=$$copy/$$(echo $$run | tr -d + | tr = _).log; \
	    $(call simulate,$$bench,$(call tile_unit_sources,$$copy/rtl,$$bench) $$run) > $$log 2>&1; \
	    code=$$?; \
	    if test $$code != 0 && tail -1 $$log | grep -q "^BENCH FAIL"; then \
	      echo "ok    $$name $$run: $$(tail -1 $$log | sed 's/^BENCH FAIL: //')"; \
	    else echo "FAIL  $$name $$run: the bench does not fail (exit $$code, see $$log)"; status=1; fi; \
	  done; \
	done; \
	exit $$status

# Copies of the lane in which a staging notice into one entry of a group of four also sets the
# staged flag, or the bank and address, of another entry must each fail the lane's unit bench, which
# must pass on the lane as it is.
LANE_MUTANTS := address_notice_leak staged_notice_leak
LANE_MUTANTS_DIR ?= $(CHECKS)/bad/lane_mutants
LANE_UNIT_BENCH ?= tests/unit/lane/ept_lane_tb.sv
lane_unit_sources = $(1)/common/*.sv $(1)/lane/*.sv $(1)/models/fakeram_256x128.sv $(LANE_UNIT_BENCH) $(CHECKS)/cells/asap7_cells.v
.PHONY: check-lane-mutants
check-lane-mutants: $(CHECKS)/cells/asap7_cells.v
	mkdir -p $(LANE_MUTANTS_DIR)
	$(call simulate,ept_lane_tb,$(call lane_unit_sources,rtl)) > $(LANE_MUTANTS_DIR)/rtl.log 2>&1; \
	code=$$?; \
	if test $$code = 0 && tail -1 $(LANE_MUTANTS_DIR)/rtl.log | grep -q "^BENCH PASS"; then echo "ok    rtl: the unit bench passes"; \
	else echo "FAIL  rtl: the unit bench does not pass (exit $$code, see $(LANE_MUTANTS_DIR)/rtl.log)"; exit 1; fi
	status=0; \
	for name in $(LANE_MUTANTS); do \
	  copy=$(LANE_MUTANTS_DIR)/$$name; \
	  rm -rf $$copy; mkdir -p $$copy; cp -r rtl $$copy/; \
	  if ! patch -s -d $$copy -p1 < tests/cases/lane_mutants/$$name.patch; then \
	    echo "FAIL  $$name: the patch does not apply"; status=1; continue; \
	  fi; \
	  $(call simulate,ept_lane_tb,$(call lane_unit_sources,$$copy/rtl)) > $$copy/run.log 2>&1; \
	  code=$$?; \
	  if test $$code != 0 && tail -1 $$copy/run.log | grep -q "^BENCH FAIL"; then \
	    echo "ok    $$name: $$(grep -m1 -o "read of a staging word.*\|bag [0-9]* word [0-9]*: got.*\|no result for.*" $$copy/run.log)"; \
	  else echo "FAIL  $$name: the unit bench does not fail (exit $$code, see $$copy/run.log)"; status=1; fi; \
	done; \
	exit $$status

# Copies of the routed lane with routing removed (a net's whole wire, one segment of a net of three
# or more pins) must each fail the check of open nets on the net removed. A copy whose net is
# written back whole must pass, so that the rewriting alone opens nothing.
ROUTED_BAD := build/route_check_bad
ROUTED_CASES := wire_removed:fail segment_removed:fail rewritten:pass
.PHONY: check-routed-bad
check-routed-bad:
	test -f build/ept_lane/final.odb || { echo "FAIL  no routed lane in build/ept_lane/final.odb"; exit 1; }
	status=0; \
	for case in $(ROUTED_CASES); do \
	  name=$${case%%:*}; expected=$${case#*:}; copy=$(ROUTED_BAD)/$$name; \
	  rm -rf $$copy; mkdir -p $$copy; \
	  if ! ROUTED_CASE=$$name ROUTED_SOURCE=build/ept_lane/final.odb ROUTED_OUT=$$copy/final.odb \
	    $(call check_layout,$$copy/remove_routing.log,tests/cases/routed_bad/remove_routing.tcl) > /dev/null; then \
	    echo "FAIL  $$name: no copy (see $$copy/remove_routing.log)"; status=1; continue; \
	  fi; \
	  net=$$(sed -n "s/^$$name: \([^ ]*\) .*/\1/p" $$copy/remove_routing.log); \
	  if ! OPENS_DATABASE=$$copy/final.odb OPENS_REPORT=$$copy/route_opens.rpt \
	    $(call check_layout,$$copy/route_opens.log,flow/route_opens.tcl) > /dev/null; then \
	    echo "FAIL  $$name: the check did not run (see $$copy/route_opens.log)"; status=1; continue; \
	  fi; \
	  python3 scripts/check_routed.py --level ept_lane --pending /dev/null --opens $$copy/route_opens.rpt > $$copy/result.txt 2>&1; \
	  code=$$?; \
	  if test $$expected = fail && test $$code != 0 && test -n "$$net" && grep -qF "open $$net: " $$copy/result.txt \
	    && grep -q "FAIL .* nets open" $$copy/result.txt; then \
	    echo "ok    $$name: $$(grep -F "open $$net: " $$copy/result.txt | sed 's/.*  open/open/')"; \
	  elif test $$expected = pass && grep -q ": 0 of [1-9][0-9]* nets open in" $$copy/result.txt; then \
	    echo "ok    $$name: $$(grep "nets open in" $$copy/result.txt | sed 's/^ept_lane: //')"; \
	  else \
	    echo "FAIL  $$name: the check did not $$expected on $$net (exit $$code, see $$copy/result.txt)"; status=1; \
	  fi; \
	done; \
	exit $$status

check-bad: check-equiv-bad check-scan-bad check-xprop-bad check-flat-bad check-flat-gate-bad check-flat-unchecked-bad \
  check-budgets-bad check-targets-bad check-t8-bad check-lockstep-bad check-lane-mutants check-faults-bad check-routed-bad

# continuous integration: the function checks, the flow at full size through detailed routing, and
# the checks that hold the placed and routed levels to their targets
.PHONY: ci ci-function ci-flow
ci: ci-function ci-flow

ci-function:
	python3 model/test_ept_model.py
	signoff run signoff/ept_tile.toml --only lock,design,bench,mutants,coverage --out build/ci/function
	$(MAKE) check-quiesce check-lane-reset

# signal and clock nets of a level's final database that its routing leaves open
build/%/route_opens.rpt: build/%/final.odb flow/route_opens.tcl
	OPENS_DATABASE=$< OPENS_REPORT=$@ $(call check_layout,build/$*/route_opens.log,flow/route_opens.tcl)

ci-flow: lane-route tile-final build/ept_lane/route_opens.rpt build/ept_tile/route_opens.rpt
	$(MAKE) check-floorplan check-floorplan-bad
	signoff run signoff/ept_lane.toml --early build/ept_lane/6_placed.def --out build/ci/ept_lane.early
	signoff run signoff/ept_tile.toml --early build/ept_tile/6_placed.def --out build/ci/ept_tile.early
	python3 scripts/check_routed.py --level ept_lane
	python3 scripts/check_routed.py --level ept_tile
	$(MAKE) equiv
