# worst and total negative slack of one scene, over every endpoint
proc scene_slack { scene delay } {
  set scratch [file join $::env(REPORTS_DIR) slack_scratch.txt]
  report_checks -path_delay $delay -scenes $scene -format end -group_path_count 1000000 \
    -endpoint_path_count 1 -digits 2 > $scratch
  set stream [open $scratch]
  set lines [split [read $stream] "\n"]
  close $stream
  file delete $scratch

  set worst ""
  set total 0.0
  set failing 0
  foreach line $lines {
    if { ![regexp {(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack] } {
      continue
    }
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
    if { $slack < 0 } {
      set total [expr { $total + $slack }]
      incr failing
    }
  }
  return [list $worst $total $failing]
}

# setup at the slow corner and hold at both, in func and in shift, written beside the stage's reports
proc report_stage_slack { stage } {
  set lines {}
  set checks { slow max setup slow min hold fast min hold shift_slow max setup shift_slow min hold shift_fast min hold }
  foreach { scene delay check } $checks {
    lassign [scene_slack $scene $delay] worst total failing
    lappend lines [format "%s %s %s: worst %s ps, total %.2f ps, %d endpoints failing" \
      $stage $scene $check $worst $total $failing]
  }
  set stream [open [file join $::env(REPORTS_DIR) ${stage}_slack.txt] w]
  foreach line $lines {
    puts $line
    puts $stream $line
  }
  close $stream
}
