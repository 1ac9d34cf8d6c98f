source flow/$::env(FLOW_LEVEL)/setup.tcl
source flow/scan.tcl
load_stage 4_global

file delete $build/scan_chains.txt
foreach {clock first_chain chains} $scan_domains {
  stitch_scan_chains $clock $first_chain $chains $scan_band $synchronizer_first_stages
}

save_stage 5_stitch
