# Negative slack of each level's latest stage must stand in the pending list
# usage: tclsh slack_gate.tcl BUILD PENDING "BLOCKS" "STAGES"

lassign $argv build pending blocks stages

# pending rows: a key without a colon, then the figure and reason
set listed {}
if {[file exists $pending]} {
  set file [open $pending]
  foreach line [split [read $file] \n] {
    set key [lindex [split [string trim $line]] 0]
    if {$key ne "" && ![string match #* $key] && [string first : $key] < 0} {
      lappend listed $key
    }
  }
  close $file
}

# Worst slack of a stage as its report prints it. slack.txt holds only
# min(0, worst), so the messages take the figure from the report.
proc report_worst {file label} {
  if {![file exists $file]} {
    error "$file is missing"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line "^$label (-?\\d+(\\.\\d+)?) ps\$" $text -> worst]} {
    error "no line \"$label ... ps\" in $file"
  }
  return $worst
}

set failed 0
foreach block $blocks {
  set latest ""
  foreach stage $stages {
    if {[file exists $build/$block/$stage/slack.txt]} {
      set latest $stage
    }
  }
  if {$latest eq ""} {
    puts "slack-gate: $block FAIL, no stage has written slack figures"
    incr failed
    continue
  }
  set figures {}
  set file [open $build/$block/$latest/slack.txt]
  foreach line [split [read $file] \n] {
    if {[llength $line] == 2} {
      dict set figures {*}$line
    }
  }
  close $file
  set labels {setup "worst slack" hold "worst hold slack"}
  foreach check {setup hold} {
    if {$check eq "hold" && ![dict exists $figures hold_wns_ps]} {
      continue
    }
    set key flow-$block-$latest-$check
    set missing {}
    foreach name [list ${check}_wns_ps ${check}_tns_ps] {
      if {![dict exists $figures $name] || ![string is double -strict [dict get $figures $name]]} {
        lappend missing $name
      }
    }
    if {[llength $missing] > 0} {
      puts "slack-gate: $key FAIL, no figure for [join $missing { or }] in $build/$block/$latest/slack.txt"
      incr failed
      continue
    }
    set wns [dict get $figures ${check}_wns_ps]
    set tns [dict get $figures ${check}_tns_ps]
    if {[catch {report_worst $build/$block/$latest/report.txt [dict get $labels $check]} worst]} {
      puts "slack-gate: $key FAIL, $worst"
      incr failed
      continue
    }

    # a report left from an earlier run of the stage
    if {min(0.0, $worst) != $wns} {
      puts "slack-gate: $key FAIL, report.txt has worst $worst ps and slack.txt $wns ps"
      incr failed
      continue
    }

    if {$wns >= 0} {
      puts "slack-gate: $key PASS, worst $worst ps"
    } elseif {$key in $listed} {
      puts "slack-gate: $key PENDING, worst $worst ps, total $tns ps"
    } else {
      puts "slack-gate: $key FAIL, worst $worst ps, total $tns ps, and no row in $pending"
      incr failed
    }
  }
}
exit [expr {$failed > 0}]
