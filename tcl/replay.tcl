namespace eval sdp {
  variable replay_commands {}
}

# the change list runs in a safe interpreter that only collects the five
# commands; nothing is applied until the whole file has been read and checked
proc sdp::replay {file} {
  variable replay_commands
  variable db_orients
  if {[catch {open $file r} channel]} {
    sdp::fail 008 "cannot read $file"
  }
  set text [read $channel]
  close $channel

  set replay_commands {}
  set child [interp create -safe]
  $child eval {namespace eval ::sdp {}}
  foreach command {replay_header replay_region replay_group replay_place replay_legalize} {
    interp alias $child ::sdp::$command {} ::sdp::replay_collect $command
  }
  set commands [$child eval {info commands ::*}]
  foreach namespace [$child eval {namespace children ::}] {
    if {$namespace ne "::sdp"} {
      catch {$child eval [list namespace delete $namespace]}
    }
  }
  foreach command $commands {
    if {$command ni {rename ::rename}} {
      catch {$child eval [list rename $command {}]}
    }
  }
  $child eval {rename rename {}}
  set status [catch {$child eval $text} message]
  interp delete $child
  if {$status} {
    sdp::fail 008 "$file is not a change list: $message"
  }

  set block [sdp::block]
  set commands $replay_commands
  set header [lindex $commands 0]
  if {[lindex $header 0] ne "replay_header"} {
    sdp::fail 008 "$file does not start with sdp::replay_header"
  }
  if {[llength $header] != 5 || [lindex $header 1] ne "-digest" || [lindex $header 3] ne "-version"} {
    sdp::fail 008 "$file: the header is not '-digest HEX -version 1'"
  }
  if {[lindex $header 4] ne "1"} {
    sdp::fail 008 "$file: change-list version [lindex $header 4] is not 1"
  }
  set digest [sdp::digest $block]
  if {[lindex $header 2] ne $digest} {
    sdp::fail 008 "$file is for database [lindex $header 2], this one is $digest"
  }

  set regions {}
  set groups {}
  set grouped {}
  set legalized {}
  foreach command [lrange $commands 1 end] {
    set values [lrange $command 1 end]
    switch -- [lindex $command 0] {
      replay_region {
        if {[llength $values] != 5 || ![sdp::all_integers [lrange $values 1 4]]} {
          sdp::fail 008 "$file: bad replay_region $values"
        }
        dict lappend regions [lindex $values 0] [lrange $values 1 4]
      }
      replay_group {
        if {[llength $values] != 2 || ![dict exists $regions [lindex $values 1]]} {
          sdp::fail 008 "$file: replay_group $values names no region of the file"
        }
        dict set groups [lindex $values 0] [lindex $values 1]
      }
      replay_place {
        lassign $values inst x y orient group
        if {[llength $values] != 5 || ![sdp::all_integers [list $x $y]]
            || ![dict exists $db_orients $orient]} {
          sdp::fail 008 "$file: bad replay_place $values"
        }
        if {[$block findInst $inst] eq "NULL"} {
          sdp::fail 008 "$file: no instance $inst"
        }
        if {$group ne "-" && ![dict exists $groups $group]} {
          sdp::fail 008 "$file: replay_place of $inst names no group of the file"
        }
        if {$group ne "-"} {
          dict set grouped $inst 1
        }
      }
      replay_legalize {
        lassign $values inst x y orient
        if {[llength $values] != 4 || ![sdp::all_integers [list $x $y]]
            || ![dict exists $db_orients $orient]} {
          sdp::fail 008 "$file: bad replay_legalize $values"
        }
        if {[$block findInst $inst] eq "NULL"} {
          sdp::fail 008 "$file: no instance $inst"
        }
        if {[dict exists $grouped $inst]} {
          sdp::fail 008 "$file: replay_legalize moves $inst, a cell of an array"
        }
        if {[dict exists $legalized $inst]} {
          sdp::fail 008 "$file: replay_legalize of $inst given twice"
        }
        dict set legalized $inst 1
      }
      replay_header {
        sdp::fail 008 "$file: a second header"
      }
    }
  }
  foreach name [concat [dict keys $regions] [dict keys $groups]] {
    if {[$block findRegion $name] ne "NULL" || [$block findGroup $name] ne "NULL"} {
      sdp::fail 008 "$file: region or group $name already exists"
    }
  }

  # apply, with the start saved in case odb refuses an edit
  variable saved
  variable marked
  set marked {}
  sdp::save_state
  if {[catch {sdp::replay_apply $commands $regions $groups} message]} {
    catch {sdp::restore_state}
    sdp::fail 008 "$file: replay stopped and was undone: $message"
  }
  set saved {}
  return "sdp: replayed [llength $commands] commands from $file"
}

proc sdp::replay_collect {command args} {
  lappend ::sdp::replay_commands [concat $command $args]
  return
}

proc sdp::all_integers {values} {
  foreach value $values {
    if {![string is entier -strict $value]} {
      return 0
    }
  }
  return 1
}

proc sdp::replay_apply {commands regions groups} {
  set block [sdp::block]
  set members {}
  foreach command [lrange $commands 1 end] {
    if {[lindex $command 0] ne "replay_place"} continue
    lassign [lrange $command 1 end] inst x y orient group
    sdp::move_cells [list [list $inst $x $y $orient]]
    if {$group ne "-"} {
      dict lappend members $group [list $inst $x $y $orient]
    }
  }
  dict for {group region} $groups {
    set cells [expr {[dict exists $members $group] ? [dict get $members $group] : {}}]
    set made [sdp::make_group $group $region [dict get $regions $region] $cells]
    sdp::note_neighbours $made
  }

  # the hand-off legalization last, as in the run
  set moves {}
  foreach command [lrange $commands 1 end] {
    if {[lindex $command 0] eq "replay_legalize"} {
      lappend moves [lrange $command 1 end]
    }
  }
  sdp::move_cells $moves
}
