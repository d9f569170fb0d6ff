set tests [file dirname [file dirname [file normalize [info script]]]]
foreach library {check db cases extract} {
  source [file join $tests lib $library.tcl]
}

# the usual start: extraction of a built case, with its words and datapaths
proc setup {case {name ""}} {
  global dir records words paths buses
  if {$name eq ""} {
    set name extract_$case
  }
  set params {}
  if {[info exists ::env(SDP_STAGE_SPLIT)]} {
    set params [list stage_split $::env(SDP_STAGE_SPLIT)]
    append name _split
  }
  check::begin $name
  set dir [check::workdir $name]
  cases::load $case
  db::load_frontend
  set records [ex::extract $case $dir $params]
  dict for {key value} $params {
    set snapshot [split [check::read_text [file join $dir out snapshot.txt]] \n]
    check::that {"param $key $value" in $snapshot} "snapshot lacks 'param $key $value'"
  }
  set words [ex::words $records]
  set paths [ex::datapaths $records]
  set buses [ex::buses]
}
