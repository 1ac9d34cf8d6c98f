# the project's own checks run their tools on four threads
CHECK_THREADS := 4

# layout tool: a script on one level's database, or the flat timing session
check_layout = FLOW_HOOKS=tools/layout_hooks.tcl FLOW_EXTRACTOR=$(OPENROAD) $(PNR) -no_init -no_splash -threads $(CHECK_THREADS) -log $(1) -exit $(2)

# simulator: a netlist with the kit's cell models, four-state, without specify blocks
simulate_gates = $(SIM) sim --top $(1) --timescale 1ns/1ps --threads $(CHECK_THREADS) -nospecify $(2)

# simulator: whether a run's log reports a failure of the assertion with this label (a count, so
# that the first grep reads to the end under pipefail)
assertion_failed = grep -A1 "\[ProcAssertFail\]" $(2) | grep -c "Scope: .*[.]$(1)$$" > /dev/null

# equivalence: reference and job file written by tools/equiv.py, checked by eqcheck
equivalence = python3 tools/equiv.py --threads $(CHECK_THREADS) --budget 3600 $(1)
