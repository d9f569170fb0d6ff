namespace eval sdp {
  variable timing_key ""
  variable timing_block ""
  variable period_cache {}
}

# libraries read from FILES, matched by file name
proc sdp::corner_libraries {files} {
  set loaded {}
  foreach library [get_libs -quiet *] {
    dict set loaded [file normalize [get_property $library filename]] $library
  }
  set libraries {}
  foreach file $files {
    set key [file normalize $file]
    if {[dict exists $loaded $key]} {
      lappend libraries [dict get $loaded $key]
    }
  }
  return $libraries
}

# Liberty of each corner and the SDC of each mode as scenes MODE_CORNER; a
# session timed by these same files is used as it stands
proc sdp::setup_timing {config} {
  variable timing_key
  variable timing_block
  set key [list [dict get $config corners] [dict get $config modes] [dict get $config rc]]
  if {$key eq $timing_key} {
    if {[sdp::block] ne $timing_block} {
      sdp::fail 005 "the design was read again after this session was timed; start a new openroad process"
    }
    return
  }
  if {$timing_key ne ""} {
    sdp::fail 005 "this session is timed by another configuration; start a new openroad process"
  }

  # define_corners scenes point at the default mode, which the first named
  # mode deletes, so such a session is refused rather than timed wrongly
  set scenes [sta::get_scenes]
  if {$scenes ne {default}} {
    sdp::fail 005 "this session already has timing scenes ([join $scenes {, }]); run sdp after read_db in a fresh openroad process"
  }

  set loaded {}
  foreach library [get_libs -quiet *] {
    dict set loaded [file normalize [get_property $library filename]] 1
  }
  dict for {corner spec} [dict get $config corners] {
    foreach file [dict get $spec files] {
      if {[dict exists $loaded $file]} continue
      if {[catch {read_liberty $file} message]} {
        sdp::fail 005 "corner $corner: Liberty $file does not read: $message"
      }
      dict set loaded $file 1
    }
  }
  dict for {mode sdc} [dict get $config modes] {
    if {[catch {read_sdc -mode $mode $sdc} message]} {
      sdp::fail 005 "mode $mode: SDC $sdc does not read: $message"
    }
  }
  dict for {scene spec} [dict get $config scenes] {
    lassign $spec mode corner
    set files [dict get $config corners $corner files]
    if {[llength [sdp::corner_libraries $files]] != [llength $files]} {
      sdp::fail 005 "scene $scene: not every Liberty file of corner $corner is loaded"
    }
    if {[catch {define_scene $scene -mode $mode -liberty $files} message]} {
      sdp::fail 005 "scene $scene does not define: $message"
    }
  }
  set rc [dict get $config rc]
  if {$rc ne "" && [catch {uplevel #0 [list source $rc]} message]} {
    sdp::fail 005 "rc file $rc fails: $message"
  }

  sta::set_cmd_scene [sta::find_scene [lindex [dict keys [dict get $config scenes]] 0]]
  set timing_key $key
  set timing_block [sdp::block]
}

proc sdp::seconds_to_ps {value} {
  if {![string is double -strict $value] || abs($value) >= 1e29} {
    return inf
  }
  return [format %.3f [expr {$value * 1e12}]]
}

proc sdp::scene_of {config mode role} {
  return ${mode}_[dict get $config $role]
}

proc sdp::clock_period {clock} {
  variable period_cache
  if {![dict exists $period_cache $clock]} {
    dict set period_cache $clock [expr {[sta::Clock_period $clock] * 1e12}]
  }
  return [dict get $period_cache $clock]
}

# without wire parasitics a move changes no slack, so no trial could be judged
proc sdp::check_wire_rc {config} {
  dict for {scene spec} [dict get $config scenes] {
    set object [sta::find_scene $scene]
    if {[est::wire_signal_resistance $object] <= 0 || [est::wire_signal_capacitance $object] <= 0} {
      sdp::fail 005 "scene $scene has no wire resistance or capacitance; name the kit's wire RC script in an rc statement"
    }
  }
}

# db names of an endpoint pin: {INST PIN} or {- PORT}
proc sdp::pin_names {pin} {
  if {[sta::Pin_is_top_level_port $pin]} {
    return [list - [[sta::sta_to_db_port [sta::Pin_port $pin]] getName]]
  }
  set iterm [sta::sta_to_db_pin $pin]
  return [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
}

# worst path end of every endpoint of a scene: pin to {slack clock}
proc sdp::path_ends {scene delay {slack_max ""}} {
  set options [list -scenes $scene -path_delay $delay -group_path_count 100000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {$slack_max ne ""} {
    lappend options -slack_max $slack_max
  }
  set ends {}
  foreach end [find_timing_paths {*}$options] {
    set pin [$end pin]
    set slack [$end slack]
    if {![dict exists $ends $pin] || $slack < [lindex [dict get $ends $pin] 0]} {
      dict set ends $pin [list $slack [$end target_clk]]
    }
  }
  return $ends
}

# placement parasitics of the nets on INSTS only. A new net parasitic does
# not invalidate the timer, so the instances that drive those nets are
# disabled and enabled again, which marks their pins alone for delay
# calculation. A net driven by a port has no such instance, and then every
# delay is calculated again.
proc sdp::estimate_nets {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      dict set nets $net 1
    }
  }
  set drivers {}
  set by_port 0
  foreach net [dict keys $nets] {
    set name [$net getName]
    set object [sta::find_net $name]
    if {$object eq "NULL" || $object eq ""} {
      error "net $name is not in the timer's network"
    }
    est::estimate_parasitic_net $object
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] in {OUTPUT INOUT}} {
        dict set drivers [[$iterm getInst] getName] 1
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] in {INPUT INOUT}} {
        set by_port 1
      }
    }
  }
  if {$by_port} {
    sta::delays_invalid
  } else {
    foreach name [dict keys $drivers] {
      set object [sta::find_instance $name]
      if {$object eq "NULL" || $object eq ""} {
        error "instance $name is not in the timer's network"
      }
      sta::disable_instance $object NULL NULL
      sta::unset_disable_instance $object NULL NULL
    }
  }
  return [dict size $nets]
}

# The hold cell stands for what hold repair inserts. It is the buffer or
# delay cell of both corners with the largest fast-corner delay per area, and
# its delay is the lesser of the timer's intrinsic rise and fall delays.
proc sdp::hold_cell {config} {
  variable hold_cell
  if {[info exists hold_cell]} {
    return $hold_cell
  }
  set found {}
  foreach role {fast slow} {
    set files [dict get $config corners [dict get $config $role] files]
    foreach library [sdp::corner_libraries $files] {
      foreach cell [$library find_liberty_cells_matching * 0 0] {
        if {![$cell is_buffer]} continue
        set name [get_name $cell]
        if {[dict exists $found $role $name]} continue
        set least inf
        foreach pin [get_lib_pins -of_objects $cell] {
          if {[get_property $pin direction] ne "output"} continue
          foreach edge {rise fall} {
            set value [get_property $pin intrinsic_delay_min_$edge]
            if {[string is double -strict $value] && $value > 0} {
              set least [expr {min($least, $value)}]
            }
          }
        }
        if {$least eq "inf"} continue
        dict set found $role $name [list [expr {[sta::time_ui_sta $least] * 1e12}] [get_property $cell area]]
      }
    }
  }

  set best ""
  if {[dict exists $found fast]} {
    dict for {name figures} [dict get $found fast] {
      lassign $figures delay area
      if {$area <= 0 || ![dict exists $found slow $name]} continue
      if {$best ne ""} {
        set metric [expr {$delay / $area}]
        set best_metric [expr {$best_delay / $best_area}]
        if {$metric < $best_metric} continue
        if {$metric == $best_metric && ($area > $best_area || ($area == $best_area && $name > $best))} continue
      }
      lassign [list $name $delay $area] best best_delay best_area
    }
  }
  if {$best eq ""} {
    error "no buffer or delay cell in both the fast and the slow corner's Liberty"
  }

  # Liberty area is in square microns
  set block [sdp::block]
  set site [[lindex [$block getRows] 0] getSite]
  set units [$block getDbUnitsPerMicron]
  set site_area [expr {double([$site getHeight]) * [$site getWidth] / $units / $units}]
  set sites [expr {max(1, int(ceil($best_area / $site_area - 1e-6)))}]
  set hold_cell [dict create name $best fast $best_delay sites $sites \
      slow [lindex [dict get $found slow $best] 0]]
  return $hold_cell
}

# Setup TNS and WNS of a scene against a target slack of FRACTION of the
# period of each endpoint's capturing clock, in ps: every endpoint whose
# slack lies below its target adds the difference, and WNS is the most
# negative difference or 0. An endpoint without a capturing clock is held
# to zero.
proc sdp::target_figures {scene fraction} {
  set longest 0.0
  foreach clock [all_clocks] {
    set longest [expr {max($longest, [sdp::clock_period $clock])}]
  }
  set slack_max [sta::time_sta_ui [expr {$fraction * $longest * 1e-12}]]
  set tns 0.0
  set wns 0.0
  dict for {pin end} [sdp::path_ends $scene max $slack_max] {
    lassign $end slack clock
    set slack [sdp::seconds_to_ps $slack]
    if {$slack eq "inf"} continue
    set goal [expr {$clock eq "NULL" ? 0.0 : $fraction * [sdp::clock_period $clock]}]
    set short [expr {$slack - $goal}]
    if {$short < 0} {
      set tns [expr {$tns + $short}]
      set wns [expr {min($wns, $short)}]
    }
  }
  return [list [format %.3f $tns] [format %.3f $wns]]
}

# Setup figures of the slow corner (against the setup target when
# setup_target_fraction is set), and every endpoint with negative hold at
# either corner as {fast floor slow need}, slacks the worst over modes in ps,
# on the parasitics as they stand. The floor comes from the capturing clock
# of the endpoint's worst hold slack.
proc sdp::figures {config} {
  set fraction [dict get $config params hold_floor_fraction]
  set target [dict get $config params setup_target_fraction]
  set cell [sdp::hold_cell $config]
  set tns {}
  set wns {}
  set short {}
  set names {}
  dict for {mode sdc} [dict get $config modes] {
    set scene [sta::find_scene [sdp::scene_of $config $mode slow]]
    if {$target > 0} {
      lassign [sdp::target_figures [sdp::scene_of $config $mode slow] $target] mode_tns mode_wns
      dict set tns $mode $mode_tns
      dict set wns $mode $mode_wns
    } else {
      dict set tns $mode [sdp::seconds_to_ps [sta::total_negative_slack_scene_cmd $scene max]]
      dict set wns $mode [sdp::seconds_to_ps [expr {min(0.0, [sta::worst_slack_scene $scene max])}]]
    }

    foreach role {fast slow} {
      dict for {pin end} [sdp::path_ends [sdp::scene_of $config $mode $role] min 0] {
        lassign $end slack clock
        set slack [sdp::seconds_to_ps $slack]
        if {![dict exists $names $pin]} {
          dict set names $pin [join [sdp::pin_names $pin] /]
        }
        set endpoint [dict get $names $pin]
        if {![dict exists $short $endpoint]} {
          dict set short $endpoint [dict create fast inf slow inf worst inf floor 0.000]
        }
        if {$slack < [dict get $short $endpoint $role]} {
          dict set short $endpoint $role $slack
        }
        if {$slack < [dict get $short $endpoint worst]} {
          set floor [expr {$clock eq "NULL" ? 0.0 : -$fraction * [sdp::clock_period $clock]}]
          dict set short $endpoint worst $slack
          dict set short $endpoint floor [format %.3f $floor]
        }
      }
    }
  }

  set hold {}
  dict for {endpoint figures} $short {
    set need 0
    foreach role {fast slow} {
      set slack [dict get $figures $role]
      if {$slack < 0} {
        set need [expr {max($need, int(ceil(-$slack / [dict get $cell $role] - 1e-9)))}]
      }
    }
    dict set hold $endpoint [list [dict get $figures fast] [dict get $figures floor] \
        [dict get $figures slow] $need]
  }

  set scenes {}
  dict for {scene spec} [dict get $config scenes] {
    set object [sta::find_scene $scene]
    dict set scenes $scene [list [sdp::seconds_to_ps [sta::worst_slack_scene $object max]] \
        [sdp::seconds_to_ps [sta::total_negative_slack_scene_cmd $object max]] \
        [sdp::seconds_to_ps [sta::worst_slack_scene $object min]]]
  }
  return [dict create tns $tns wns $wns hold $hold scenes $scenes]
}

# clock, scene, slack and islack records of the snapshot; STARTS holds the
# names of the start's instances, since the scratch repair adds its own
proc sdp::timing_records {config starts {estimate 1}} {
  if {$estimate} {
    estimate_parasitics -placement
  }
  sta::find_requireds
  set records {}
  dict for {mode sdc} [dict get $config modes] {
    sta::set_cmd_scene [sta::find_scene [sdp::scene_of $config $mode slow]]
    foreach clock [all_clocks] {
      lappend records "clock $mode [get_name $clock] [format %.3f [sdp::clock_period $clock]]"
    }
  }
  sta::set_cmd_scene [sta::find_scene [lindex [dict keys [dict get $config scenes]] 0]]
  dict for {scene spec} [dict get $config scenes] {
    lappend records "scene $scene $spec"
  }

  set names {}
  dict for {scene spec} [dict get $config scenes] {
    set setup [sdp::path_ends $scene max]
    set hold [sdp::path_ends $scene min]
    foreach pin [sta::endpoints] {
      if {![dict exists $names $pin]} {
        dict set names $pin [sdp::pin_names $pin]
      }
      set owner [lindex [dict get $names $pin] 0]
      if {$owner ne "-" && ![dict exists $starts $owner]} continue
      set slacks {}
      set clock -
      foreach ends [list $hold $setup] {
        if {[dict exists $ends $pin]} {
          lassign [dict get $ends $pin] value capture
          lappend slacks [sdp::seconds_to_ps $value]
          if {$capture ne "NULL"} {
            set clock [get_name $capture]
          }
        } else {
          lappend slacks inf
        }
      }
      lappend records "slack $scene [join [dict get $names $pin]] [lindex $slacks 1] [lindex $slacks 0] $clock"
    }
  }
  lappend records {*}[sdp::instance_slacks $config $starts]
  return $records
}

# worst setup slack through each instance, over its output pins, per scene
proc sdp::instance_slacks {config starts} {
  set scenes [dict keys [dict get $config scenes]]
  set records {}
  foreach instance [sta::network_leaf_instances] {
    set worst {}
    set iterator [$instance pin_iterator]
    while {[$iterator has_next]} {
      set pin [$iterator next]
      if {[sta::pin_direction $pin] ni {output tristate bidirect}} continue
      foreach vertex [sta::Pin_vertices $pin] {
        if {$vertex eq "NULL"} continue
        foreach edge {rise fall} {
          set paths [sta::Vertex_path_iterator $vertex $edge max]
          while {[$paths has_next]} {
            set path [$paths next]
            set scene [lindex [sta::Path_tag $path] 1]
            set slack [sta::Path_slack $path]
            if {![dict exists $worst $scene] || $slack < [dict get $worst $scene]} {
              dict set worst $scene $slack
            }
          }
          $paths finish
        }
      }
    }
    $iterator finish
    if {[dict size $worst] == 0} continue
    set name [[sta::sta_to_db_inst $instance] getName]
    if {![dict exists $starts $name]} continue
    foreach scene $scenes {
      set slack inf
      if {[dict exists $worst $scene]} {
        set slack [sdp::seconds_to_ps [dict get $worst $scene]]
      }
      lappend records "islack $scene $name $slack"
    }
  }
  return $records
}
