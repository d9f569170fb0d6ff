source [file join [file dirname [info script]] prologue.tcl]

set case [check::env SDP_CASE]
setup $case extract_rename_$case
set first $records
set units [[db::block] getDbUnitsPerMicron]
set site_width [[[lindex [[db::block] getRows] 0] getSite] getWidth]
set die_x1 [[[db::block] getDieArea] xMax]

# rename every instance and net at random
expr {srand([clock milliseconds] % 100000)}
proc fresh_name {used_name} {
  upvar $used_name used
  while 1 {
    set name n[format %08x [expr {int(rand() * 0xffffffff)}]]
    if {![dict exists $used $name]} {
      dict set used $name 1
      return $name
    }
  }
}
set used {}
set original {}
foreach inst [[db::block] getInsts] {
  set name [fresh_name used]
  dict set original $name [$inst getName]
  $inst rename $name
}
foreach net [[db::block] getNets] {
  if {[$net isSpecial]} continue
  set name [fresh_name used]
  dict set original $name [$net getName]
  $net rename $name
}
write_def [file join $dir renamed.def]

# shuffle components and nets, and move each placed cell one to three sites
# towards the middle of the die
proc section {text name} {
  if {![regexp -indices "\n$name \\d+ ;\n(.*?)\nEND $name\n" $text -> body]} {
    check::stop "test case: no $name section in the written DEF"
  }
  set items [regexp -all -inline {\s*- [^;]*;} [string range $text {*}$body]]
  return [list $body [lmap item $items {string trim $item}]]
}
set text [check::read_text [file join $dir renamed.def]]
lassign [section $text COMPONENTS] body components
set moved {}
foreach item $components {
  if {[regexp {\+ PLACED \( (-?\d+) (-?\d+) \)} $item -> x y]} {
    set step [expr {1 + int(rand() * 3)}]
    if {$x > $die_x1 / 2} {
      set step [expr {-$step}]
    }
    set x [expr {$x + $site_width * $step}]
    regsub {\+ PLACED \( -?\d+ -?\d+ \)} $item "+ PLACED ( $x $y )" item
  }
  lappend moved $item
}
lassign $body start end
set text "[string range $text 0 [expr {$start - 1}]][join [check::shuffled $moved] \n][string range $text [expr {$end + 1}] end]"
lassign [section $text NETS] body nets
lassign $body start end
set text "[string range $text 0 [expr {$start - 1}]][join [check::shuffled $nets] \n][string range $text [expr {$end + 1}] end]"
set shuffled [file join $dir shuffled.def]
check::write_text $shuffled $text

# extract again in a fresh session that reads the shuffled database
set platform [file join [check::env FLOW_HOME] platforms asap7 lef]
set lefs [list [file join $platform asap7_tech_1x_201209.lef] [file join $platform asap7sc7p5t_28_R_1x_220121a.lef]]
foreach macro [cases::macros $case] {
  lappend lefs [file join $platform $macro.lef]
}
set config [cases::config $case $dir]
set script [file join $dir second.tcl]
check::write_text $script [join [list \
  "foreach lef [list $lefs] { read_lef \$lef }" \
  "read_def [list $shuffled]" \
  "source [list [file join [check::env SDP_REPO] tcl sdp.tcl]]" \
  "sdp::extract -config [list $config] -out [list [file join $dir second]]"] \n]
if {[catch {exec openroad -no_init -exit $script > [file join $dir second.log] 2>@1} message]} {
  check::stop "extraction of the shuffled database failed: $message (see [file join $dir second.log])"
}
set second [engine::records extract [check::need_file [file join $dir second snapshot.txt] "second snapshot"] \
    [file join $dir second.extract] "sdp-extract 1"]

# both extractions in the names of the first
proc back {name} {
  global original
  return [expr {[dict exists $original $name] ? [dict get $original $name] : $name}]
}
proc canonical {records rename} {
  set words [ex::words $records]
  set keys {}
  dict for {id word} $words {
    set bits [lmap bit [dict get $word bits] {
      lassign $bit inst pin
      expr {$rename ? "[back $inst]/$pin" : "$inst/$pin"}
    }]
    dict set keys $id "[dict get $word kind] [dict get $word ordered] {$bits}"
  }
  set paths {}
  dict for {id path} [ex::datapaths $records] {
    set members [lsort [lmap word [dict get $path members] {dict get $keys $word}]]
    set bounds [lsort [lmap word [dict get $path boundaries] {dict get $keys $word}]]
    set slices [lsort [lmap slice [dict get $path slices] {
      lassign $slice bit inst stage
      expr {$rename ? "[back $inst] $bit $stage" : "$inst $bit $stage"}
    }]]
    set shared [lsort [lmap inst [dict get $path shared] {expr {$rename ? [back $inst] : $inst}}]]
    set anchor [dict get $path anchor]
    if {$rename && $anchor ne "-"} {
      set anchor [back $anchor]
    }
    lappend paths "width [dict get $path width] cells [dict get $path cells] anchor $anchor members {$members} bounds {$bounds} slices {$slices} shared {$shared}"
  }
  set controls [lmap control [records::of $records control] {
    lassign $control net kind
    expr {$rename ? "[back $net] $kind" : "$net $kind"}
  }]
  return [dict create words [dict values $keys] paths $paths controls $controls]
}
set before [canonical $first 0]
set after [canonical $second 1]
check::that {[llength [dict get $before words]] > 0} "the first extraction found no word"
foreach part {controls words paths} {
  check::same_set [dict get $after $part] [dict get $before $part] "$part after renaming, shuffling and moving"
}
check::finish
