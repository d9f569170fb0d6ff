namespace eval sdp {
  variable param_defaults {
    candidate_fraction 0.05
    hold_floor_fraction 0.05
    padding_fraction 0.20
    trial_budget_s 30
    max_trials 40
    min_width 4
    min_regularity 0.6
    cone_depth 12
    search_rows 40
    search_sites 400
    scratch_repair 1
    stage_split 0
    wire_guard 0
    array_method derived
    wire_share 0.10
    track_margin 4
    packed_shape 0
    confirm route
    slice_tiers 1
    hold_reserve 1
    handoff_legalize 0
    setup_target_fraction 0
  }
  # kind, lowest and highest value of each setting, or the words it takes
  variable param_ranges {
    candidate_fraction {double 0 1}
    hold_floor_fraction {double 0 1}
    padding_fraction {double 0 1}
    trial_budget_s {double 0.001 1e6}
    max_trials {integer 0 100000}
    min_width {integer 1 100000}
    min_regularity {double 0 1}
    cone_depth {integer 1 1000}
    search_rows {integer 0 1000000}
    search_sites {integer 0 10000000}
    scratch_repair {integer 0 1}
    stage_split {integer 0 1}
    wire_guard {integer 0 1}
    array_method {word derived grid}
    wire_share {double 0 100}
    track_margin {integer 0 100000}
    packed_shape {integer 0 1}
    confirm {word none route tree}
    slice_tiers {integer 0 1}
    hold_reserve {integer 0 1}
    handoff_legalize {integer 0 1}
    setup_target_fraction {double 0 0.5}
  }
}

proc sdp::config_error {file line cause} {
  if {$line > 0} {
    sdp::fail 006 "$file:$line: $cause"
  }
  sdp::fail 006 "$file: $cause"
}

# a configuration as a dict: corners (name to role and files), modes (name to
# sdc, in file order), params, rc and route (a file or empty), tree (the
# arguments of the scratch clock tree) and file
proc sdp::read_config {file} {
  variable param_defaults
  variable param_ranges

  if {![file isfile $file] || [catch {open $file r} channel]} {
    sdp::config_error $file 0 "cannot read the configuration"
  }
  set text [read $channel]
  close $channel
  set folder [file dirname [file normalize $file]]

  set corners {}
  set modes {}
  set params $param_defaults
  set given {}
  set rc ""
  set route ""
  set tree {}
  set tree_given 0
  set roles {}
  set number 0
  set seen_version 0
  foreach line [split $text \n] {
    incr number
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 0 || [string index [lindex $words 0] 0] eq "#"} {
      continue
    }
    set statement [lindex $words 0]
    if {!$seen_version} {
      if {$words ne {sdp-config 1}} {
        sdp::config_error $file $number "the first statement must be 'sdp-config 1'"
      }
      set seen_version 1
      continue
    }
    switch -- $statement {
      corner {
        if {[llength $words] < 4} {
          sdp::config_error $file $number "corner needs a name, a role and Liberty files"
        }
        lassign $words - name role
        if {$role ni {slow fast}} {
          sdp::config_error $file $number "corner role '$role' is neither slow nor fast"
        }
        if {[dict exists $roles $role]} {
          sdp::config_error $file $number "a second corner with role $role"
        }
        if {[dict exists $corners $name]} {
          sdp::config_error $file $number "corner $name given twice"
        }
        sdp::check_name $file $number $name
        set files {}
        foreach pattern [lrange $words 3 end] {
          lappend files {*}[sdp::config_paths $file $number $folder $pattern]
        }
        dict set roles $role $name
        dict set corners $name [dict create role $role files $files]
      }
      mode {
        if {[llength $words] != 3} {
          sdp::config_error $file $number "mode needs a name and one SDC file"
        }
        lassign $words - name sdc
        if {[dict exists $modes $name]} {
          sdp::config_error $file $number "mode $name given twice"
        }
        sdp::check_name $file $number $name
        set paths [sdp::config_paths $file $number $folder $sdc]
        if {[llength $paths] != 1} {
          sdp::config_error $file $number "mode $name matches [llength $paths] SDC files"
        }
        dict set modes $name [lindex $paths 0]
      }
      param {
        if {[llength $words] != 3} {
          sdp::config_error $file $number "param needs a key and a value"
        }
        lassign $words - key value
        if {![dict exists $param_ranges $key]} {
          sdp::config_error $file $number "unknown setting '$key'"
        }
        if {[dict exists $given $key]} {
          sdp::config_error $file $number "setting $key given twice"
        }
        lassign [dict get $param_ranges $key] kind low high
        if {$kind eq "word"} {
          set words [lrange [dict get $param_ranges $key] 1 end]
          if {$value ni $words} {
            sdp::config_error $file $number "$key $value is not one of [join $words {, }]"
          }
        } elseif {![string is $kind -strict $value] || $value < $low || $value > $high} {
          sdp::config_error $file $number "$key $value is not $kind from $low to $high"
        }
        dict set given $key 1
        dict set params $key $value
      }
      rc - route {
        if {[llength $words] != 2} {
          sdp::config_error $file $number "$statement needs one Tcl file"
        }
        if {[set $statement] ne ""} {
          sdp::config_error $file $number "$statement given twice"
        }
        set paths [sdp::config_paths $file $number $folder [lindex $words 1]]
        if {[llength $paths] != 1} {
          sdp::config_error $file $number "$statement matches [llength $paths] files"
        }
        set $statement [lindex $paths 0]
      }
      tree {
        if {$tree_given} {
          sdp::config_error $file $number "tree given twice"
        }
        set tree [lrange $words 1 end]
        set tree_given 1
      }
      default {
        sdp::config_error $file $number "unknown statement '$statement'"
      }
    }
  }

  if {!$seen_version} {
    sdp::config_error $file 0 "empty configuration"
  }
  foreach role {slow fast} {
    if {![dict exists $roles $role]} {
      sdp::config_error $file 0 "no corner with role $role"
    }
  }
  if {[dict size $modes] == 0} {
    sdp::config_error $file 0 "no mode"
  }
  set scenes {}
  dict for {mode sdc} $modes {
    dict for {corner spec} $corners {
      set scene ${mode}_$corner
      if {[dict exists $scenes $scene]} {
        sdp::config_error $file 0 "scene name $scene is made twice"
      }
      dict set scenes $scene [list $mode $corner [dict get $spec role]]
    }
  }
  return [dict create file $file corners $corners modes $modes params $params \
      rc $rc route $route tree $tree scenes $scenes slow [dict get $roles slow] fast [dict get $roles fast]]
}

proc sdp::check_name {file number name} {
  if {![regexp {^[A-Za-z0-9_.-]+$} $name]} {
    sdp::config_error $file $number "name '$name' is not letters, digits, '_', '.' or '-'"
  }
}

# environment variables, the configuration's folder and wildcards
proc sdp::config_paths {file number folder pattern} {
  set path ""
  set rest $pattern
  while {[regexp {^(.*?)\$(\{([A-Za-z_][A-Za-z0-9_]*)\}|([A-Za-z_][A-Za-z0-9_]*))(.*)$} $rest \
      -> head - braced plain rest]} {
    set name [expr {$braced ne "" ? $braced : $plain}]
    if {![info exists ::env($name)]} {
      sdp::config_error $file $number "environment variable $name is not set"
    }
    append path $head $::env($name)
  }
  append path $rest
  set path [file join $folder $path]
  if {[string first * $path] >= 0 || [string first ? $path] >= 0} {
    set found [lsort [glob -nocomplain -types f -- $path]]
  } else {
    set found [expr {[file isfile $path] ? [list $path] : {}}]
  }
  if {[llength $found] == 0} {
    sdp::config_error $file $number "'$pattern' matches no file"
  }
  return [lmap path $found {file normalize $path}]
}
