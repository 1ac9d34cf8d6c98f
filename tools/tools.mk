# synthesis: gatesyn
SYNTH := gatesyn
synthesize = $(SYNTH) tools/synth.tcl $(1) $(2) $(3)

# placement and routing: laypnr, which takes OpenROAD's commands
PNR := laypnr
PNR_THREADS := 8
layout = FLOW_LEVEL=$(1) FLOW_HOOKS=tools/layout_hooks.tcl FLOW_EXTRACTOR=$(OPENROAD) $(PNR) -no_init -no_splash -threads $(PNR_THREADS) -log build/$(1)/$(2).log -exit $(3)

# pictures and the extraction that sign-off runs: the open OpenROAD, since laypnr draws none
OPENROAD := openroad
picture = FLOW_HOOKS=tools/layout_hooks.tcl QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -gui $(1)

# simulation: Poppy
SIM := poppy
simulate = $(SIM) sim --top $(1) --timescale 1ns/1ps --threads 8 $(2)

# equivalence: eqcheck
EQUIV := eqcheck
