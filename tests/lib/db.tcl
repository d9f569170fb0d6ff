namespace eval db {
  variable orients {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW}
  variable statuses {NONE unplaced UNPLACED unplaced SUGGESTED placed PLACED placed
                     FIRM firm LOCKED locked COVER cover}
}

proc db::block {} {
  set block [ord::get_db_block]
  if {$block eq "NULL" || $block eq ""} {
    check::stop "no block loaded"
  }
  return $block
}

proc db::orient {inst} {
  variable orients
  return [dict get $orients [$inst getOrient]]
}

proc db::status {inst} {
  variable statuses
  return [dict get $statuses [$inst getPlacementStatus]]
}

proc db::box {box} {
  return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# inst and conn lines of the digest: placement and connectivity
proc db::inst_line {inst} {
  lassign [$inst getLocation] x y
  return "inst [$inst getName] [[$inst getMaster] getName] $x $y [db::orient $inst] [db::status $inst]"
}

proc db::conn_lines {} {
  set block [db::block]
  set lines {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && $net ne ""} {
        lappend lines "conn [$net getName] [$inst getName] [[$iterm getMTerm] getName]"
      }
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && $net ne ""} {
      lappend lines "conn [$net getName] - [$bterm getName]"
    }
  }
  return $lines
}

# every part of the database that a run may change, as sorted text lines
proc db::dump {} {
  set block [db::block]
  set lines [db::conn_lines]
  foreach inst [$block getInsts] {
    set line [db::inst_line $inst]
    set group [$inst getGroup]
    if {$group ne "NULL" && $group ne ""} {
      append line " group=[$group getName]"
    }
    set region [$inst getRegion]
    if {$region ne "NULL" && $region ne ""} {
      append line " region=[$region getName]"
    }
    foreach key {sdp_master sdp_site} {
      set property [odb::dbStringProperty_find $inst $key]
      if {$property ne "NULL" && $property ne ""} {
        append line " $key=[$property getValue]"
      }
    }
    lappend lines $line
  }
  foreach region [$block getRegions] {
    set boxes [lmap box [$region getBoundaries] {db::box $box}]
    lappend lines [list region [$region getName] [$region getRegionType] [lsort $boxes]]
  }
  foreach group [$block getGroups] {
    set region [$group getRegion]
    set region_name [expr {$region eq "NULL" || $region eq "" ? "-" : [$region getName]}]
    set members [lsort [lmap inst [$group getInsts] {$inst getName}]]
    lappend lines "group [$group getName] $region_name [llength $members] $members"
  }
  foreach blockage [$block getBlockages] {
    lappend lines "blockage [db::box [$blockage getBBox]] soft=[$blockage isSoft]"
  }
  foreach obstruction [$block getObstructions] {
    lappend lines "obstruction [[[$obstruction getBBox] getTechLayer] getName] [db::box [$obstruction getBBox]]"
  }
  foreach row [$block getRows] {
    lappend lines "row [$row getName] [$row getOrigin] [$row getOrient] [$row getSiteCount]"
  }
  return [lsort $lines]
}

proc db::write_dump {path} {
  check::write_text $path "[join [db::dump] \n]\n"
}

proc db::read_dump {path} {
  return [split [string trimright [check::read_text $path] \n] \n]
}

# equal dumps, or a failure that shows the first differences
proc db::same {got want label} {
  if {$got eq $want} {
    return 1
  }
  set only_got {}
  set only_want {}
  set want_set {}
  foreach line $want {
    dict set want_set $line 1
  }
  set got_set {}
  foreach line $got {
    dict set got_set $line 1
    if {![dict exists $want_set $line]} {
      lappend only_got $line
    }
  }
  foreach line $want {
    if {![dict exists $got_set $line]} {
      lappend only_want $line
    }
  }
  check::fail "$label: [llength $only_want] lines of the start missing, [llength $only_got] new"
  foreach line [lrange $only_want 0 4] {
    check::note "start: $line"
  }
  foreach line [lrange $only_got 0 4] {
    check::note "now:   $line"
  }
  return 0
}

# the start digest as the change-list header defines it
proc db::digest {} {
  set lines [db::conn_lines]
  foreach inst [[db::block] getInsts] {
    lappend lines [db::inst_line $inst]
  }
  set text "[join [lsort $lines] \n]\n"
  set path [file join [check::env SDP_TEST_WORK] digest.[pid].txt]
  set channel [open $path w]
  fconfigure $channel -translation binary -encoding utf-8
  puts -nonewline $channel $text
  close $channel
  set sum [lindex [exec sha256sum $path] 0]
  file delete $path
  return $sum
}

# the front end, found in the checkout that holds the tests
proc db::load_frontend {} {
  set script [file join [check::env SDP_REPO] tcl sdp.tcl]
  if {![file isfile $script]} {
    check::stop "front end missing: $script"
  }
  if {[catch {uplevel #0 [list source $script]} message]} {
    check::stop "front end failed to load: $message"
  }
  if {[info commands ::sdp::run] eq ""} {
    check::stop "front end loaded but defines no sdp::run"
  }
}

# runs a front-end command; returns {ok RESULT} or {error MESSAGE}
proc db::try {command} {
  if {[catch {uplevel #0 $command} message]} {
    return [list error $message]
  }
  return [list ok $message]
}

# a Tcl error whose message starts with CODE
proc db::expect_error {command code label} {
  lassign [db::try $command] outcome message
  if {$outcome ne "error"} {
    check::fail "$label: expected $code, the command succeeded"
    return 0
  }
  if {![string match "$code*" $message]} {
    check::fail "$label: expected a message starting with $code, got '$message'"
    return 0
  }
  return 1
}

proc db::inst {name} {
  set inst [[db::block] findInst $name]
  if {$inst eq "NULL" || $inst eq ""} {
    check::stop "no instance $name"
  }
  return $inst
}
