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
  foreach check {setup hold} {
    if {![dict exists $figures ${check}_wns_ps]} {
      continue
    }
    set wns [dict get $figures ${check}_wns_ps]
    set tns [dict get $figures ${check}_tns_ps]
    set key flow-$block-$latest-$check
    if {$wns >= 0} {
      puts "slack-gate: $key PASS, worst $wns ps"
    } elseif {$key in $listed} {
      puts "slack-gate: $key PENDING, worst $wns ps, total $tns ps"
    } else {
      puts "slack-gate: $key FAIL, worst $wns ps, total $tns ps, and no row in $pending"
      incr failed
    }
  }
}
exit [expr {$failed > 0}]
