namespace eval sdp {
  variable orients {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW}
  variable db_orients {N R0 W R90 S R180 E R270 FN MY FE MYR90 FS MX FW MXR90}
  variable statuses {NONE unplaced UNPLACED unplaced SUGGESTED placed PLACED placed
                     FIXED fixed FIRM firm LOCKED locked COVER cover}
  variable physical_only {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL CORE_FEEDTHRU
                          ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT
                          ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
}

proc sdp::fail {code message} {
  return -code error -errorcode [list SDP $code] "SDP-$code: $message"
}

proc sdp::block {} {
  set db [ord::get_db]
  if {$db eq "NULL" || [$db getChip] eq "NULL"} {
    sdp::fail 001 "the database has no block"
  }
  set block [[$db getChip] getBlock]
  if {$block eq "NULL"} {
    sdp::fail 001 "the database has no block"
  }
  return $block
}

proc sdp::is_null {object} {
  return [expr {$object eq "NULL" || $object eq ""}]
}

proc sdp::def_orient {inst} {
  variable orients
  return [dict get $orients [$inst getOrient]]
}

proc sdp::physical_only {master} {
  variable physical_only
  set type [$master getType]
  return [expr {$type in $physical_only || [string match ENDCAP* $type]
                || ([string match CORE* $type] && [llength [sdp::signal_mterms $master]] == 0)}]
}

proc sdp::signal_mterms {master} {
  return [lmap mterm [$master getMTerms] {
    expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : $mterm}
  }]
}

# checks before any edit, in the order of the error table's causes
proc sdp::check_design {} {
  set block [sdp::block]
  set rows [$block getRows]
  if {[llength $rows] == 0} {
    sdp::fail 001 "the block [$block getName] has no rows"
  }
  sdp::check_names $block

  set heights {}
  foreach row $rows {
    set site [$row getSite]
    if {[$site isHybrid]} {
      sdp::fail 003 "row [$row getName] is a hybrid row"
    }
    dict set heights [$site getHeight] [$row getName]
    if {[$row getOrient] ni {R0 MX}} {
      sdp::fail 013 "row [$row getName] has orientation [sdp::row_orient $row], neither N nor FS"
    }
    if {[$row getDirection] ne "HORIZONTAL"} {
      sdp::fail 013 "row [$row getName] is not horizontal"
    }
  }
  if {[dict size $heights] > 1} {
    sdp::fail 003 "rows of [dict size $heights] heights ([join [dict keys $heights] {, }] database units)"
  }

  set unplaced {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      lappend unplaced [$inst getName]
    }
  }
  if {[llength $unplaced] > 0} {
    sdp::fail 002 "[llength $unplaced] instances are unplaced, the first [lindex [lsort $unplaced] 0]"
  }

  foreach region [$block getRegions] {
    if {[string match sdp_* [$region getName]]} {
      sdp::fail 013 "the database already holds region [$region getName]"
    }
  }
  foreach group [$block getGroups] {
    if {[string match sdp_* [$group getName]]} {
      sdp::fail 013 "the database already holds group [$group getName]"
    }
  }
}

proc sdp::row_orient {row} {
  variable orients
  return [dict get $orients [$row getOrient]]
}

# names go into space-separated records
proc sdp::check_names {block} {
  set kinds [list instance [$block getInsts] net [$block getNets] port [$block getBTerms]]
  foreach {kind objects} $kinds {
    foreach object $objects {
      set name [$object getName]
      if {[regexp {\s} $name] || [string index $name 0] eq "#" || $name eq ""} {
        sdp::fail 013 "$kind name '$name' holds white space or starts with #"
      }
    }
  }
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getMaster] 1
  }
  foreach master [dict keys $masters] {
    foreach name [concat [$master getName] [lmap mterm [$master getMTerms] {$mterm getName}]] {
      if {[regexp {\s} $name] || [string index $name 0] eq "#"} {
        sdp::fail 013 "master or pin name '$name' holds white space or starts with #"
      }
    }
  }
}

# masters that need Liberty and have none in a corner's libraries
proc sdp::check_liberty {config} {
  set block [sdp::block]
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getMaster] 1
  }
  dict for {corner spec} [dict get $config corners] {
    set cells {}
    foreach library [sdp::corner_libraries [dict get $spec files]] {
      foreach cell [$library find_liberty_cells_matching * 0 0] {
        dict set cells [get_name $cell] 1
      }
    }
    foreach master [lsort [dict keys $masters]] {
      if {![sdp::physical_only $master] && ![dict exists $cells [$master getName]]} {
        sdp::fail 004 "master [$master getName] has no Liberty cell in corner $corner"
      }
    }
  }
}

# the lines of the digest, one pass over instances and terminals
proc sdp::digest_lines {block} {
  variable orients
  variable statuses
  set lines {}
  set net_names {}
  set mterm_names {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    lappend lines "inst $name [[$inst getMaster] getName] $x $y [dict get $orients [$inst getOrient]] [dict get $statuses [$inst getPlacementStatus]]"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {![dict exists $net_names $net]} {
        dict set net_names $net [$net getName]
      }
      set mterm [$iterm getMTerm]
      if {![dict exists $mterm_names $mterm]} {
        dict set mterm_names $mterm [$mterm getName]
      }
      lappend lines "conn [dict get $net_names $net] $name [dict get $mterm_names $mterm]"
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL"} {
      lappend lines "conn [$net getName] - [$bterm getName]"
    }
  }
  return $lines
}

proc sdp::digest {{block ""}} {
  if {$block eq ""} {
    set block [sdp::block]
  }
  set text "[join [lsort [sdp::digest_lines $block]] \n]\n"
  set path [sdp::temp_file digest]
  set channel [open $path w]
  fconfigure $channel -translation binary -encoding utf-8
  puts -nonewline $channel $text
  close $channel
  set status [catch {exec sha256sum $path} result]
  file delete $path
  if {$status} {
    error "sha256sum failed: $result"
  }
  return [lindex $result 0]
}

proc sdp::temp_file {tag} {
  set folder [expr {[info exists ::env(TMPDIR)] && [file isdirectory $::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}]
  return [file join $folder sdp.$tag.[pid].[clock microseconds]]
}
