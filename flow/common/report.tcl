# Placed timing and area reports

# Report setup timing, the worst paths and the area of a placed stage
proc report_stage {stage} {
  set report $::env(BUILD)/$stage.timing.rpt
  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  puts "$stage: WNS [format %.1f $wns] ps, TNS [format %.1f $tns] ps"

  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 > $report
  report_checks -path_delay max -group_path_count 200 -format end -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_design_area >> $report
  report_design_area

  # Share of SLVT cells among the logic cells
  set logic 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    incr logic
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  puts [format "$stage: %d cells, SLVT %.1f%%" $logic [expr {100.0 * $slvt / max(1, $logic)}]]
  puts "$stage: paths in $report"
}
