source [file join [file dirname [info script]] prologue.tcl]

# one planted cause of error per test; the database must end as it started
set error [check::env SDP_ERROR]
set case [check::env SDP_CASE]
check::begin errors_$error
set dir [check::workdir errors_$error]
cases::load $case
set block [db::block]
set config [cases::config $case $dir]
set out [file join $dir out]
set fail_at ""

proc std_cell {} {
  foreach inst [[db::block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && ![$inst isFixed]} {
      return $inst
    }
  }
  check::stop "test case: no movable standard cell"
}

proc add_row {site_name width height} {
  set lib [lindex [[ord::get_db] getLibs] 0]
  set site [odb::dbSite_create $lib $site_name]
  $site setWidth $width
  $site setHeight $height
  $site setClass CORE
  set top [lindex [lsort -integer -index 1 [lmap row [[db::block] getRows] {$row getOrigin}]] end]
  lassign $top x y
  odb::dbRow_create [db::block] ROW_ODD $site $x [expr {$y + 2000}] R0 HORIZONTAL 10 $width
}

switch $error {
  no_rows {
    foreach row [$block getRows] {
      odb::dbRow_destroy $row
    }
    set code SDP-001
  }
  unplaced {
    [std_cell] setPlacementStatus UNPLACED
    set code SDP-002
  }
  two_heights {
    add_row tall_site 54 540
    set code SDP-003
  }
  hybrid {
    add_row wide_site 108 270
    set code SDP-003
  }
  no_liberty {
    set lines [split [check::read_text $config] \n]
    set lines [lmap line $lines {
      expr {[string match "corner fast *" $line] ? [regsub {\S*INVBUF\S*} $line ""] : $line}
    }]
    check::write_text $config [join $lines \n]
    set code SDP-004
  }
  bad_sdc {
    set sdc [file join $dir broken.sdc]
    check::write_text $sdc "[check::read_text [cases::sdc $case]]set_input_delay -bogus_option 3\n"
    cases::write_config $config asap7 [list func $sdc] {} [cases::macros $case]
    set code SDP-005
  }
  sdp_groups {
    set region [odb::dbRegion_create $block sdp_a1]
    odb::dbBox_create $region 2000 2000 6000 6000
    odb::dbGroup_create $region sdp_a1
    set code SDP-013
  }
  timed_session {
    define_corners slow fast
    set code SDP-005
  }
  out_dir {
    check::write_text [file join $dir plain_file] "not a folder\n"
    set out [file join $dir plain_file out]
    set code SDP-014
  }
  default {
    if {![regexp {^fail_(snapshot|engine|trial|region|outputs)$} $error -> fail_at]} {
      check::stop "unknown error case $error"
    }
    set code SDP-099
  }
}

set start [db::dump]
db::load_frontend
if {$fail_at ne ""} {
  set ::sdp::fail_at $fail_at
}
db::expect_error [list sdp::run -config $config -out $out] $code "sdp::run with $error"
db::same [db::dump] $start "database after $code"
if {$error ne "out_dir"} {
  check_error_outputs $out $code
}
check::finish
