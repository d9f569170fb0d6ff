proc sdp::write_file {path text} {
  if {[catch {
    set channel [open $path w]
    fconfigure $channel -translation lf -encoding utf-8
    puts -nonewline $channel $text
    close $channel
  } message]} {
    sdp::fail 014 "cannot write $path: $message"
  }
  variable written
  if {[file tail $path] ne "report.txt" && $path ni $written} {
    lappend written $path
  }
}

proc sdp::prepare_out {out} {
  if {[catch {file mkdir $out} message] || ![file isdirectory $out]} {
    sdp::fail 014 "cannot make the output folder $out"
  }
  set probe [file join $out .sdp-write-test]
  if {[catch {set channel [open $probe w]; close $channel; file delete $probe}]} {
    sdp::fail 014 "cannot write in the output folder $out"
  }
  foreach name {snapshot.txt plan.txt extraction.txt sdp.def changes.tcl report.txt left.tsv} {
    file delete [file join $out $name]
  }
}

# cells left to the placer: front-end reasons, then the engine's, then
# not_tried for candidate cells that have neither
proc sdp::left_cells {plan outcome} {
  set in_array {}
  foreach trial [dict get $outcome kept] {
    foreach array [dict get $plan trials $trial arrays] {
      foreach cell [dict get $plan arrays $array cells] {
        dict set in_array [lindex $cell 0] 1
      }
    }
  }
  set left {}
  dict for {trial reason} [dict get $outcome reasons] {
    foreach array [dict get $plan trials $trial arrays] {
      set datapath [dict get $plan arrays $array datapath]
      foreach cell [dict get $plan arrays $array cells] {
        set inst [lindex $cell 0]
        if {![dict exists $in_array $inst] && ![dict exists $left $inst]} {
          dict set left $inst [concat $datapath $reason]
        }
      }
    }
  }
  dict for {inst records} [dict get $plan left] {
    if {![dict exists $in_array $inst] && ![dict exists $left $inst]} {
      dict set left $inst [lindex $records 0]
    }
  }
  set ranks {}
  set rank 0
  dict for {datapath candidate} [dict get $plan candidates] {
    incr rank
    set structure [dict get $plan datapaths $datapath structure]
    if {![dict exists $ranks $structure]} {
      dict set ranks $structure $rank
    }
  }
  dict for {datapath cells} [dict get $plan datapath_cells] {
    set structure [dict get $plan datapaths $datapath structure]
    set figure [expr {[dict exists $ranks $structure] ? [dict get $ranks $structure] : 0}]
    foreach inst $cells {
      if {![dict exists $in_array $inst] && ![dict exists $left $inst]} {
        dict set left $inst [list $datapath not_tried $figure]
      }
    }
  }
  return $left
}

proc sdp::moved_cells {plan kept} {
  set cells {}
  foreach place [sdp::kept_places $plan $kept] {
    dict set cells [lindex $place 0] 1
  }
  return [dict keys $cells]
}

proc sdp::write_def {path plan kept regions {legal {}}} {
  variable orients
  set block [sdp::block]
  set units [$block getDbUnitsPerMicron]
  set text "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN [$block getName] ;\n"
  append text "UNITS DISTANCE MICRONS $units ;\n\n"
  set arrays [dict keys $regions]
  append text "REGIONS [llength $arrays] ;\n"
  dict for {array boxes} $regions {
    append text "- sdp_$array"
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      append text " ( $x0 $y0 ) ( $x1 $y1 )"
    }
    append text " ;\n"
  }
  append text "END REGIONS\n\n"
  set names [sdp::moved_cells $plan $kept]
  set listed {}
  foreach name $names {
    dict set listed $name 1
  }
  foreach move $legal {
    if {![dict exists $listed [lindex $move 0]]} {
      lappend names [lindex $move 0]
    }
  }
  append text "COMPONENTS [llength $names] ;\n"
  foreach name $names {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set status [expr {[$inst getPlacementStatus] in {FIXED FIRM LOCKED} ? "FIXED" : "PLACED"}]
    append text "- $name [[$inst getMaster] getName] + $status ( $x $y ) [dict get $orients [$inst getOrient]] ;\n"
  }
  append text "END COMPONENTS\n\n"
  append text "GROUPS [llength $arrays] ;\n"
  foreach array $arrays {
    append text "- sdp_$array"
    foreach cell [dict get $plan arrays $array cells] {
      append text " [lindex $cell 0]"
    }
    append text "\n  + REGION sdp_$array ;\n"
  }
  append text "END GROUPS\n\nEND DESIGN\n"
  sdp::write_file $path $text
}

proc sdp::write_changes {path digest plan kept regions {legal {}}} {
  set lines [list [list sdp::replay_header -digest $digest -version 1]]
  dict for {array boxes} $regions {
    foreach box $boxes {
      lappend lines [list sdp::replay_region sdp_$array {*}$box]
    }
    lappend lines [list sdp::replay_group sdp_$array sdp_$array]
  }
  foreach place [sdp::kept_places $plan $kept] {
    lappend lines [list sdp::replay_place {*}$place]
  }
  foreach move $legal {
    lappend lines [list sdp::replay_legalize {*}$move]
  }
  sdp::write_file $path "[join $lines \n]\n"
}

proc sdp::write_left {path left} {
  set text "cell\tdatapath\treason\tfigure\n"
  foreach inst [lsort [dict keys $left]] {
    append text "$inst\t[join [dict get $left $inst] \t]\n"
  }
  sdp::write_file $path $text
}

# every answered array with its trial, outcome, parts and bands, then the
# wire figures of every lane that got a derived array
proc sdp::array_table {plan outcome} {
  set kept {}
  foreach trial [dict get $outcome kept] {
    dict set kept $trial 1
  }
  set text "\narrays\n"
  append text [format "%-8s %-8s %-6s %-16s %-6s %-12s %s\n" id datapath trial outcome cells bands parts]
  dict for {trial spec} [dict get $plan trials] {
    if {[dict exists $kept $trial]} {
      set result kept
    } elseif {[dict exists $outcome reasons $trial]} {
      set result [lindex [dict get $outcome reasons $trial] 0]
    } else {
      set result undecided
    }
    foreach array [dict get $spec arrays] {
      set parts [dict get $plan arrays $array parts]
      set bands [lsort -unique -integer [lmap part $parts {dict get $part band}]]
      set boxes [lmap part $parts {
        lassign [dict get $part box] x0 y0 x1 y1
        lassign [dict get $part bits] low high
        format "%s:%s-%s(%s,%s %s,%s)" [dict get $part band] $low $high $x0 $y0 $x1 $y1
      }]
      append text [format "%-8s %-8s %-6s %-16s %-6s %-12s %s\n" $array \
          [dict get $plan arrays $array datapath] $trial $result \
          [llength [dict get $plan arrays $array cells]] [join $bands ,] [join $boxes " "]]
    }
  }
  append text "\nwire (weighted, um)\n"
  append text [format "%-8s %12s %12s %7s\n" datapath derived global ratio]
  dict for {datapath figures} [dict get $plan wires] {
    lassign $figures derived global
    set ratio -
    if {$global > 0} {
      set ratio [format %.3f [expr {$derived / $global}]]
    }
    append text [format "%-8s %12s %12s %7s\n" $datapath $derived $global $ratio]
  }
  return $text
}

# worst setup, tns and worst hold of each scene, before and after
proc sdp::figure_table {before after} {
  set text [format "  %-16s %11s %11s %13s %13s %11s %11s\n" scene setup setup_after tns tns_after hold hold_after]
  dict for {scene values} [dict get $before scenes] {
    lassign $values setup tns hold
    lassign {- - -} setup_after tns_after hold_after
    if {$after ne "" && [dict exists $after scenes $scene]} {
      lassign [dict get $after scenes $scene] setup_after tns_after hold_after
    }
    append text [format "  %-16s %11s %11s %13s %13s %11s %11s\n" $scene $setup $setup_after $tns $tns_after $hold $hold_after]
  }
  return $text
}

proc sdp::write_report {path status digest seconds {plan {}} {outcome {}} {start {}} {left {}}} {
  set text "sdp: $status\n"
  append text "digest $digest\n"
  append text "time [format %.1f $seconds] s\n"
  if {[dict size $plan] > 0} {
    append text "\ndatapaths\n"
    append text [format "%-8s %-9s %-5s %-6s %-6s %-10s %-8s %-9s %-9s %s\n" \
        id structure lane width cells regularity wns tns_share anchor ordered-by]
    dict for {id datapath} [dict get $plan datapaths] {
      lassign {- -} wns share
      if {[dict exists $plan candidates $id]} {
        lassign [dict get $plan candidates $id] wns share
      }
      set ordered [lsort -unique [lmap word [expr {[dict exists $plan members $id] ? [dict get $plan members $id] : {}}] {
        expr {[dict exists $plan words $word] ? [dict get $plan words $word] : [continue]}
      }]]
      append text [format "%-8s %-9s %-5s %-6s %-6s %-10s %-8s %-9s %-9s %s\n" $id \
          [dict get $datapath structure] [dict get $datapath lane] [dict get $datapath width] \
          [dict get $datapath cells] [dict get $datapath regularity] $wns $share \
          [dict get $datapath anchor] [expr {[llength $ordered] ? [join $ordered ,] : "-"}]]
    }
  }
  if {[dict size $outcome] > 0} {
    append text "\ntrials (slack and tns in ps)\n"
    set target [expr {[dict exists $outcome target] ? [dict get $outcome target] : 0}]
    if {$target > 0} {
      append text "setup judged against a target slack of $target of the period:\
          the table gives slack against zero, the target lines against the target\n"
    }
    foreach entry [dict get $outcome log] {
      set trial [dict get $entry trial]
      append text "trial $trial arrays [join [dict get $entry arrays] ,]: "
      if {[dict exists $entry final]} {
        append text "dropped at the final timing, [lrange [dict get $entry verdict] 1 end]\n"
        continue
      }
      if {[dict exists $entry confirm]} {
        append text "dropped at the confirmation, [lrange [dict get $entry verdict] 1 end]\n"
        append text [sdp::figure_table [dict get $outcome confirm reference] [dict get $entry after]]
        continue
      }
      set verdict [dict get $entry verdict]
      append text "[expr {$verdict eq "keep" ? "kept" : "undone, [lrange $verdict 1 end]"}], [format %.1f [dict get $entry seconds]] s"
      if {[dict get $entry over]} {
        append text " (over the trial budget)"
      }
      append text " (plan [format %.1f [dict get $entry planned]] s, [dict get $entry moved] cells moved,\
          [dict get $entry nets] nets estimated again), reserve [dict get $entry reserve] hold cells, "
      append text "[dict size [dict get $entry after hold]] endpoints with negative hold\n"
      append text [sdp::figure_table [dict get $entry before] [dict get $entry after]]
      if {$target > 0} {
        dict for {mode tns} [dict get $entry before tns] {
          append text [format "  target %-15s tns %12s -> %-12s wns %10s -> %s\n" $mode $tns \
              [dict get $entry after tns $mode] [dict get $entry before wns $mode] [dict get $entry after wns $mode]]
        }
      }
    }
    if {[dict get $outcome stopped]} {
      append text "max_trials reached after [dict get $outcome answered] trials, later candidates not tried\n"
    }
    append text "\nfinal timing against the start, placement parasitics\n"
    if {[dict size [dict get $outcome final]] > 0} {
      append text [sdp::figure_table $start [dict get $outcome final]]
    } else {
      append text "  no array kept, the start stands\n"
      append text [sdp::figure_table $start ""]
    }
    append text "\nconfirmation\n"
    if {[dict exists $outcome confirm]} {
      set confirm [dict get $outcome confirm]
      append text "  [dict get $confirm mode], [dict get $confirm passes] passes, [format %.1f [dict get $confirm seconds]] s\n"
      if {[dict size [dict get $confirm final]] > 0} {
        append text [sdp::figure_table [dict get $confirm reference] [dict get $confirm final]]
      } else {
        append text "  every array dropped, the start stands\n"
        append text [sdp::figure_table [dict get $confirm reference] ""]
      }
    } else {
      append text "  none, [expr {[dict get $outcome kept] eq "" ? "no array kept" : "confirm none"}]\n"
    }
    if {[dict exists $outcome handoff]} {
      append text [sdp::handoff_report [dict get $outcome handoff]]
    }
    append text [sdp::array_table $plan $outcome]
  }
  if {[dict size $outcome] > 0} {
    set counts {}
    dict for {inst record} $left {
      dict incr counts [lindex $record 1]
    }
    append text "\ncells left to the placer\n"
    if {[dict size $counts] == 0} {
      append text "  none\n"
    }
    dict for {reason count} $counts {
      append text [format "  %-15s %d\n" $reason $count]
    }
  }
  sdp::write_file $path $text
}
