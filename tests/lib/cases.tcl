namespace eval cases {}

proc cases::liberty {kit corner} {
  switch $kit {
    asap7 {
      set dir {$FLOW_HOME/platforms/asap7/lib/NLDM}
      set files {}
      foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        lappend files "$dir/asap7sc7p5t_${group}_RVT_${corner}_nldm_$version.lib.gz"
      }
      lappend files "$dir/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib"
      return $files
    }
    ihp {
      set dir {$FLOW_HOME/platforms/ihp-sg13g2/lib}
      return [expr {$corner eq "SS" ? "$dir/sg13g2_stdcell_slow_1p08V_125C.lib"
                                    : "$dir/sg13g2_stdcell_fast_1p32V_m40C.lib"}]
    }
  }
  error "unknown kit $kit"
}

# a run configuration; MODES is a list of name and SDC path pairs
proc cases::write_config {path kit modes {params {}} {macros {}}} {
  set lines [list "sdp-config 1"]
  set macro_files {}
  foreach macro $macros {
    lappend macro_files "\$FLOW_HOME/platforms/asap7/lib/NLDM/$macro.lib"
  }
  lappend lines "corner slow slow [join [concat [cases::liberty $kit SS] $macro_files] { }]"
  lappend lines "corner fast fast [join [concat [cases::liberty $kit FF] $macro_files] { }]"
  foreach {name sdc} $modes {
    lappend lines "mode $name $sdc"
  }

  # the specification names no source of wire RC; the front end asks for the
  # kit's script in an rc statement
  set platform [dict get {asap7 asap7 ihp ihp-sg13g2} $kit]
  lappend lines "rc \$FLOW_HOME/platforms/$platform/setRC.tcl"
  dict for {key value} $params {
    lappend lines "param $key $value"
  }
  check::write_text $path "[join $lines \n]\n"
  return $path
}

# a placed case built by the case fixtures
proc cases::db {name} {
  return [check::need_file [file join [check::env SDP_CASES_WORK] $name $name.odb] "placed case $name"]
}

proc cases::sdc {name} {
  return [check::need_file [file join [check::env SDP_CASES_WORK] $name $name.sdc] "constraints of case $name"]
}

proc cases::macros {name} {
  set path [file join [check::env SDP_CASES_WORK] $name macros.txt]
  if {![file exists $path]} {
    return {}
  }
  return [string trim [check::read_text $path]]
}

proc cases::kit {name} {
  set path [check::need_file [file join [check::env SDP_CASES_WORK] $name kit.txt] "kit of case $name"]
  return [string trim [check::read_text $path]]
}

proc cases::load {name} {
  read_db [cases::db $name]
}

# the configuration of a built case, with every scene of its constraints
proc cases::config {name dir {params {}}} {
  return [cases::write_config [file join $dir sdp.cfg] [cases::kit $name] [list func [cases::sdc $name]] \
      $params [cases::macros $name]]
}
