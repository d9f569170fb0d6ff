source [file join [file dirname [info script]] prologue.tcl]

# the check that the CI flows run on 5_1_grt.odb, here on the run's result
set case [check::env SDP_CASE]
check::begin integrity_check_$case
set dir [check::workdir integrity_check_$case]
set result [check::need_file [file join [run_dir $case] result.odb] "database after the run"]
read_db $result
db::load_frontend
set block [db::block]

set members {}
foreach group [lsort [lmap group [$block getGroups] {$group getName}]] {
  if {[string match sdp_* $group]} {
    lappend members {*}[lsort [lmap inst [[$block findGroup $group] getInsts] {$inst getName}]]
  }
}
set count [llength $members]
if {$count == 0} {
  check::stop "test case: no array cell in the database after the run"
}
check::note "$count array cells"

# the line of the table that sums every array
proc total_line {table} {
  foreach line [split [check::read_text $table] \n] {
    if {[lindex $line 0] eq "all"} {
      return [lrange $line 1 end]
    }
  }
  return ""
}

# unmoved
set table [file join $dir whole.txt]
lassign [db::try [list sdp::integrity -out $table -check]] outcome share
check::equal "$outcome $share" "ok 1.000000" "sdp::integrity -check on the run's result"
check::equal [total_line $table] [list $count $count 1.0000] "total line of the table"

# one array cell one site east
set inst [db::inst [lindex $members 0]]
lassign [$inst getLocation] x y
set width [[[$inst getMaster] getSite] getWidth]
$inst setLocation [expr {$x + $width}] $y
check::note "[ex::plain [$inst getName]] moved by $width from $x $y"
set part [format %.6f [expr {($count - 1) / double($count)}]]
set table [file join $dir moved.txt]
lassign [db::try [list sdp::integrity -out $table -check]] outcome message
check::equal $outcome error "sdp::integrity -check with one array cell moved by one site"
check::equal $message "sdp::integrity: share $part below 1 ([expr {$count - 1}] of $count array cells on their planned sites)" \
    "message of sdp::integrity -check with one cell moved"
check::equal [total_line $table] [list $count [expr {$count - 1}] [format %.4f $part]] "total line of the table with one cell moved"
lassign [db::try sdp::integrity] outcome share
check::equal "$outcome $share" "ok $part" "sdp::integrity without -check with one cell moved"

# the same in a fresh session, as the CI flows call it, fails the process
set moved [file join $dir moved.odb]
write_db $moved
set script [file join $dir check.tcl]
set log [file join $dir check.log]
check::write_text $script [join [list "source [list [file join [check::env SDP_REPO] tcl sdp.tcl]]" \
    "read_db [list $moved]" \
    "puts \"integrity: \[sdp::integrity -out [list [file join $dir fresh.txt]] -check\]\""] \n]\n
set failed [catch {exec openroad -no_init -no_splash -exit $script > $log 2>@1}]
set text [check::read_text $log]
check::that {$failed} "openroad on the moved database exited without error"
check::that {[string match "*sdp::integrity: share $part below 1*" $text]} "no integrity error in $log"
check::that {![string match "*integrity: 1.000000*" $text]} "integrity line printed for the moved database"

# back on its site
$inst setLocation $x $y
lassign [db::try [list sdp::integrity -check]] outcome share
check::equal "$outcome $share" "ok 1.000000" "sdp::integrity -check with the cell back on its site"
write_db $moved
set failed [catch {exec openroad -no_init -no_splash -exit $script > $log 2>@1} message]
check::that {!$failed} "openroad on the unmoved database: $message"
check::that {[regexp -line {^integrity: 1\.000000$} [check::read_text $log]]} "no integrity line of 1.000000 in $log"

# options
foreach arguments {{-check extra} {-out} {-check -out} {-whole}} {
  db::expect_error [list sdp::integrity {*}$arguments] "usage: sdp::integrity" "sdp::integrity $arguments"
}

# no array left to count
foreach group [$block getGroups] {
  if {[string match sdp_* [$group getName]]} {
    odb::dbGroup_destroy $group
  }
}
lassign [db::try [list sdp::integrity -check]] outcome message
check::equal "$outcome $message" "error sdp::integrity: no array cell counted (0 cells, share 0.000000)" \
    "sdp::integrity -check without sdp groups"
lassign [db::try sdp::integrity] outcome share
check::equal "$outcome $share" "ok 0.000000" "sdp::integrity without sdp groups"
check::finish
