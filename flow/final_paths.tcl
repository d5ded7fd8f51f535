# ----------------------------------------------------------------------------
# final_paths.tcl      Endpoint groups on the routed database at SS
# ----------------------------------------------------------------------------
# Runs in the flow's environment (make final-paths). FINAL_SPEF names the
# slow corner's parasitics of a full sign-off run, and FINAL_PATHS the report.

foreach library [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

if {![file exists $::env(FINAL_SPEF)]} {
  utl::error FLW 1101 "Sign-off parasitics $::env(FINAL_SPEF) are missing; run the full sign-off first."
}
read_spef $::env(FINAL_SPEF)

# Sign-off's functional constraints, derates included, are read once the
# parasitics give the clock arrivals that the port budgets count from.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

source flow/path_groups.tcl
set channel [open $::env(FINAL_PATHS) w]
puts $channel [format "%-22s %14s  worst setup %+7.1f ps, worst hold %+7.1f ps" all "" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
::report_endpoint_groups $channel
close $channel

foreach {label patterns} $::endpoint_groups {
  if {[string match "* read eligibility" $label]} {
    puts "\n$label"
    report_checks -path_delay max -to [get_pins -quiet [lmap cell [get_cells $patterns] {
      expr {[string match SDF* [get_property $cell ref_name]] ? "[get_full_name $cell]/D" : [continue]}
    }]] -format full_clock_expanded -fields {slew cap fanout} -digits 1
  }
}
