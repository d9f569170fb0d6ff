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
  check::begin $name
  set dir [check::workdir $name]
  cases::load $case
  db::load_frontend
  set records [ex::extract $case $dir]
  set words [ex::words $records]
  set paths [ex::datapaths $records]
  set buses [ex::buses]
}
