namespace eval sdp {
  variable guard_locked {}
}

proc sdp::array_groups {} {
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    return {}
  }
  return [lmap group [$block getGroups] {
    expr {[string match sdp_* [$group getName]] ? $group : [continue]}
  }]
}

proc sdp::property_value {object key} {
  set property [odb::dbStringProperty_find $object $key]
  if {$property eq "NULL"} {
    return ""
  }
  return [$property getValue]
}

# before a detailed placement: array cells that repair left alone are
# locked, and new buffers on array nets join the group of a fenced array
proc sdp::guard_begin {} {
  variable guard_locked
  set guard_locked {}
  foreach group [sdp::array_groups] {
    set members [$group getInsts]
    set region [$group getRegion]

    # a buffer adopted into a full inclusive region cannot be legalized
    # (DPL-0017), while outside one it stays legal, so only fences adopt
    if {$region eq "NULL" || [$region getRegionType] ne "EXCLUSIVE"} {
      sdp::lock_unresized $members
      continue
    }
    set known {}
    foreach name [sdp::property_value $group sdp_known] {
      dict set known $name 1
    }
    foreach inst $members {
      foreach net [sdp::array_nets $inst] {
        foreach iterm [$net getITerms] {
          set other [$iterm getInst]
          if {[$other getGroup] ne "NULL" || [dict exists $known [$other getName]]} continue
          if {[$other getPlacementStatus] ni {PLACED SUGGESTED}} continue
          if {[sdp::is_buffer_like [$other getMaster]]} {
            $group addInst $other
          }
        }
      }
    }
    sdp::lock_unresized $members
  }
  return [llength $guard_locked]
}

proc sdp::lock_unresized {members} {
  variable guard_locked
  foreach inst $members {
    if {[$inst getPlacementStatus] eq "PLACED"
        && [[$inst getMaster] getName] eq [sdp::property_value $inst sdp_master]} {
      $inst setPlacementStatus LOCKED
      lappend guard_locked [$inst getName]
    }
  }
}

# after it: the cells that guard_begin locked are placed again; in a process
# that did not run guard_begin, every locked array cell is
proc sdp::guard_end {} {
  variable guard_locked
  set block [ord::get_db_block]
  if {[info exists guard_locked] && [llength $guard_locked] > 0} {
    set cells [lmap name $guard_locked {$block findInst $name}]
  } else {
    set cells {}
    foreach group [sdp::array_groups] {
      lappend cells {*}[$group getInsts]
    }
  }
  set count 0
  foreach inst $cells {
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
      incr count
    }
  }
  set guard_locked {}
  return $count
}

# share of array cells on their planned sites
proc sdp::integrity {args} {
  variable orients
  set out ""
  if {[llength $args] == 2 && [lindex $args 0] eq "-out"} {
    set out [lindex $args 1]
  } elseif {[llength $args] != 0} {
    error "usage: sdp::integrity \[-out FILE\]"
  }
  set lines {}
  set total 0
  set on_site 0
  foreach group [sdp::array_groups] {
    set count 0
    set good 0
    foreach inst [$group getInsts] {
      set site [sdp::property_value $inst sdp_site]
      if {$site eq ""} continue
      incr count
      lassign [$inst getLocation] x y
      if {"$x $y [dict get $orients [$inst getOrient]]" eq $site} {
        incr good
      }
    }
    set part -
    if {$count} {
      set part [format %.4f [expr {double($good) / $count}]]
    }
    lappend lines [format "%-12s %6d %6d %s" [$group getName] $count $good $part]
    incr total $count
    incr on_site $good
  }
  set share [expr {$total ? double($on_site) / $total : 0.0}]
  set text [format "%-12s %6s %6s %s\n" array cells on_site share]
  append text [join $lines \n] [expr {[llength $lines] ? "\n" : ""}]
  append text [format "%-12s %6d %6d %.4f\n" all $total $on_site $share]
  if {$out ne ""} {
    set channel [open $out w]
    puts -nonewline $channel $text
    close $channel
  }
  puts -nonewline $text
  return [format %.6f $share]
}
