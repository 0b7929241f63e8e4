source [file join [file dirname [info script]] setup.tcl]

# Extraction drops the router's patches, so this session writes no database.
load_design $::env(DATABASE)
set out $::env(OUT)
file mkdir $out

# PARASITICS
# The kit's rules for maximum and minimum RC, as at sign-off.
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
define_process_corner -ext_model_index 0 X
foreach {corner extraction} {slow max fast min} {
  extract_parasitics -ext_model_file $rules.$extraction.calibre
  write_spef $out/$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $out/$corner.spef
}

# TIMING
set ::clock_tree_built 1
read_constraints constraints/func.sdc
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  foreach side {max min} {
    puts [format "extracted, %s %s: worst slack %.3f ns, tns %.3f ns" $corner $side \
      [expr {[sta::worst_slack_scene $scene $side] * 1e9}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]]
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} > $out/setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 > $out/hold_fast.rpt

# CLEAN RESULT
# The last extraction of the ECO stage must show no violation left.
if {[info exists ::env(REQUIRE_CLEAN)]} {
  set misses {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      set slack [expr {[sta::worst_slack_scene $scene $side] * 1e9}]
      if {$slack < 0} { lappend misses [format "%s %s slack %.3f ns" $corner $side $slack] }
    }
  }
  set report [open $out/electrical.rpt]
  set text [read $report]
  close $report
  set violators [regexp -all -line {\(VIOLATED\)} $text]
  if {$violators} { lappend misses "$violators electrical violations in $out/electrical.rpt" }
  if {[llength $misses]} { error "ECO stage leaves violations: [join $misses {, }]" }
  puts "ECO stage leaves no violation"
}
