# Extraction of a routed stage as sign-off's parasitics check runs it, in a session of its own:
# the stage's DEF in EXTRACT_DEF, the SPEF written to EXTRACT_SPEF (flow/common.tcl, read_signoff_wires).
source flow/$::env(FLOW_LEVEL)/setup.tcl
set_thread_count 1

foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Cut resistances in ohms, the platform's via figures (setRC.tcl gives them in kilohms to the
# timer), since the technology LEF has none and the extractor would take the cuts at no resistance.
set cuts {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer ohms} $cuts {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
