namespace eval ex {}

proc ex::plain {name} {
  return [string map {\\ ""} $name]
}

# bus and index of a flop named after its register, as synthesis names it
proc ex::flop_key {name} {
  if {[regexp {^(.*)\[(\d+)\]\$_[A-Z]*DFF} [ex::plain $name] -> bus index]} {
    return [list $bus $index]
  }
  return {}
}

# ASAP7 and IHP SG13G2 flop masters
proc ex::is_flop {inst} {
  return [regexp {^(DFF|sg13g2_s?df)} [[$inst getMaster] getName]]
}

# dict of register bus to a dict of bit index to instance name
proc ex::buses {} {
  set buses {}
  foreach inst [[db::block] getInsts] {
    set key [ex::flop_key [$inst getName]]
    if {$key ne ""} {
      dict set buses [lindex $key 0] [lindex $key 1] [$inst getName]
    }
  }
  return $buses
}

# instance names of a bus in index order
proc ex::bus_insts {buses bus} {
  if {![dict exists $buses $bus]} {
    check::stop "test case: no register bus $bus in the netlist"
  }
  set bits [dict get $buses $bus]
  return [lmap index [lsort -integer [dict keys $bits]] {dict get $bits $index}]
}

# runs sdp::extract on the loaded design and the engine on its snapshot
proc ex::extract {case dir {params {}}} {
  set config [cases::config $case $dir $params]
  set before [db::dump]
  lassign [db::try [list sdp::extract -config $config -out [file join $dir out]]] outcome message
  if {$outcome ne "ok"} {
    check::stop "sdp::extract failed: $message"
  }
  db::same [db::dump] $before "sdp::extract left the design unchanged"
  set snapshot [check::need_file [file join $dir out snapshot.txt] "snapshot"]
  set records [engine::records extract $snapshot [file join $dir extract.txt] "sdp-extract 1"]
  set written [check::need_file [file join $dir out extraction.txt] "extraction.txt of sdp::extract"]
  check::equal [check::read_text $written] [check::read_text [file join $dir extract.txt]] \
      "extraction.txt against the engine on the same snapshot"
  return $records
}

# dict of word id to {kind orderedby bits}, bits a list of {inst pin}
proc ex::words {records} {
  set words {}
  foreach word [records::of $records word] {
    lassign $word id kind count ordered
    dict set words $id [dict create kind $kind ordered $ordered count $count bits {}]
  }
  set bits {}
  foreach bit [records::of $records bit] {
    lassign $bit word index inst pin
    if {![dict exists $words $word]} {
      check::fail "bit record of an unknown word $word"
      continue
    }
    dict set bits $word $index [list $inst $pin]
  }
  dict for {id word} $words {
    set count [dict get $word count]
    set list {}
    for {set index 0} {$index < $count} {incr index} {
      if {![dict exists $bits $id $index]} {
        check::fail "word $id lacks bit $index of $count"
        lappend list {? ?}
      } else {
        lappend list [dict get $bits $id $index]
      }
    }
    if {[dict exists $bits $id] && [dict size [dict get $bits $id]] != $count} {
      check::fail "word $id has [dict size [dict get $bits $id]] bit records for $count bits"
    }
    dict set words $id bits $list
  }
  return $words
}

proc ex::word_insts {words id} {
  return [lmap bit [dict get $words $id bits] {lindex $bit 0}]
}

proc ex::datapaths {records} {
  set paths {}
  foreach path [records::of $records datapath] {
    lassign $path id structure lane width cells assigned regularity anchor
    dict set paths $id [dict create structure $structure lane $lane width $width cells $cells \
        assigned $assigned regularity $regularity anchor $anchor members {} boundaries {} \
        slices {} shared {}]
  }
  foreach {type key} {member members boundary boundaries shared shared} {
    foreach record [records::of $records $type] {
      lassign $record path item
      if {![dict exists $paths $path]} {
        check::fail "$type record of an unknown datapath $path"
        continue
      }
      dict with paths $path {
        lappend $key $item
      }
    }
  }
  foreach record [records::of $records slice] {
    lassign $record path bit inst stage
    if {![dict exists $paths $path]} {
      check::fail "slice record of an unknown datapath $path"
      continue
    }
    dict with paths $path {
      lappend slices [list $bit $inst $stage]
    }
  }
  return $paths
}

# the word whose bits are exactly INSTS, or "" with a failure that says why
proc ex::find_word {words insts label} {
  set want [lsort $insts]
  set partial {}
  dict for {id word} $words {
    set got [lsort [ex::word_insts $words $id]]
    if {$got eq $want} {
      return $id
    }
    set shared 0
    foreach inst $got {
      if {[lsearch -exact -sorted $want $inst] >= 0} {
        incr shared
      }
    }
    if {$shared > 0} {
      lappend partial "word $id ([dict get $word kind], [llength $got] bits) holds $shared"
    }
  }
  check::fail "$label: no word holds exactly its [llength $want] bits; [join [lrange $partial 0 5] {, }]"
  return ""
}

# a register bus must be one word; ORDERED demands index order
proc ex::check_bus {words buses bus {ordered 1}} {
  set insts [ex::bus_insts $buses $bus]
  set id [ex::find_word $words $insts "register $bus"]
  if {$id eq ""} {
    return ""
  }
  set got [ex::word_insts $words $id]
  set how [dict get $words $id ordered]
  if {$ordered} {
    check::that {$how ne "placement"} "register $bus is ordered by placement, expected an order from the logic"
  }
  if {$ordered || $how ne "placement"} {
    check::equal [lmap inst $got {ex::plain $inst}] [lmap inst $insts {ex::plain $inst}] \
        "bit order of register $bus (ordered by $how)"
  }
  return $id
}

# datapaths that hold WORD as a member
proc ex::paths_with_member {paths word} {
  set result {}
  dict for {id path} $paths {
    if {$word in [dict get $path members]} {
      lappend result $id
    }
  }
  return $result
}

# the one datapath that holds WORD, or "" with a failure
proc ex::sole_path {paths word label} {
  if {$word eq ""} {
    return ""
  }
  set holders [ex::paths_with_member $paths $word]
  if {![check::equal [llength $holders] 1 "datapaths holding $label"]} {
    return ""
  }
  return [lindex $holders 0]
}

# the flops of register BUS whose D is driven by a slice cell of PATH
proc ex::fed_from_path {paths path buses bus} {
  set cells {}
  foreach slice [dict get $paths $path slices] {
    dict set cells [lindex $slice 1] 1
  }
  set fed 0
  foreach flop [ex::bus_insts $buses $bus] {
    set d [[db::inst $flop] findITerm D]
    foreach iterm [[$d getNet] getITerms] {
      if {[$iterm isOutputSignal] && [dict exists $cells [[$iterm getInst] getName]]} {
        incr fed
      }
    }
  }
  return $fed
}

# the entry words MEM[0] to MEM[COUNT-1], each one word in bit order
proc ex::entry_words {words buses count} {
  set entries {}
  for {set entry 0} {$entry < $count} {incr entry} {
    set id [ex::check_bus $words $buses mem\[$entry\]]
    if {$id ne ""} {
      lappend entries $id
    }
  }
  check::equal [llength $entries] $count "entry words found"
  return $entries
}

# fanout of each instance through signal nets; a top-level pin is port:NAME
proc ex::graph {} {
  set fanout {}
  foreach net [[db::block] getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set drivers {}
    set sinks {}
    foreach iterm [$net getITerms] {
      set inst [[$iterm getInst] getName]
      if {[$iterm isOutputSignal]} {
        lappend drivers $inst
      } elseif {[$iterm isInputSignal]} {
        lappend sinks $inst
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend sinks port:[$bterm getName]
      }
    }
    foreach driver $drivers {
      dict lappend fanout $driver {*}$sinks
    }
  }
  return $fanout
}

# lowest bit of DEST (dict of flop name to bit) that INST reaches within DEPTH levels
proc ex::lowest_destination {fanout inst dest depth} {
  set lowest ""
  set frontier [list $inst]
  set seen [dict create $inst 1]
  for {set level 0} {$level < $depth && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach cell $frontier {
      if {![dict exists $fanout $cell]} {
        continue
      }
      foreach sink [dict get $fanout $cell] {
        if {[dict exists $seen $sink]} {
          continue
        }
        dict set seen $sink 1
        if {[dict exists $dest $sink]} {
          set bit [dict get $dest $sink]
          if {$lowest eq "" || $bit < $lowest} {
            set lowest $bit
          }
          continue
        }
        if {[string match port:* $sink] || [ex::is_flop [db::inst $sink]]} {
          continue
        }
        lappend next $sink
      }
    }
    set frontier $next
  }
  return $lowest
}

# dict of each instance of word ID to its bit index
proc ex::bit_index {words id} {
  set result {}
  set index 0
  foreach inst [ex::word_insts $words $id] {
    dict set result $inst $index
    incr index
  }
  return $result
}

# every slice cell of PATH sits in the lowest bit of the datapath's words
# that its forward cone reaches. A cell whose answer changes with one level
# more or less of search is not judged, so that the way levels are counted
# cannot decide the result.
proc ex::check_slices {words paths path {depth 12}} {
  set fanout [ex::graph]
  set dest {}
  foreach word [dict get $paths $path members] {
    set index 0
    foreach bit [dict get $words $word bits] {
      lassign $bit inst pin
      dict set dest [expr {$inst eq "-" ? "port:$pin" : $inst}] $index
      incr index
    }
  }
  set checked 0
  set skipped 0
  foreach slice [dict get $paths $path slices] {
    lassign $slice bit inst stage
    if {[dict exists $dest $inst] || [ex::is_flop [db::inst $inst]]} {
      continue
    }
    set want [ex::lowest_destination $fanout $inst $dest $depth]
    set shallow [ex::lowest_destination $fanout $inst $dest [expr {$depth - 1}]]
    set deep [ex::lowest_destination $fanout $inst $dest [expr {$depth + 1}]]
    if {$want eq "" && $deep eq ""} {
      check::fail "slice cell [ex::plain $inst] reaches no bit of its datapath within $depth levels"
      continue
    }
    if {$shallow ne $want || $deep ne $want} {
      incr skipped
      continue
    }
    check::equal $bit $want "slice bit of [ex::plain $inst]"
    incr checked
  }
  check::note "$checked slice cells checked against their cones, $skipped at the depth limit"
  return $checked
}

# cells with two signal inputs, one from a flop of bus A and one of bus B
proc ex::partial_products {buses a b} {
  set source {}
  foreach {bus} [list $a $b] {
    dict for {index name} [dict get $buses $bus] {
      foreach iterm [[db::inst $name] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          dict set source [[$iterm getNet] getName] [list $bus $index]
        }
      }
    }
  }
  set result {}
  foreach inst [[db::block] getInsts] {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [[$iterm getNet] getName]
      }
    }
    if {[llength $inputs] != 2} {
      continue
    }
    lassign $inputs first second
    if {![dict exists $source $first] || ![dict exists $source $second]} {
      continue
    }
    lassign [dict get $source $first] bus_one index_one
    lassign [dict get $source $second] bus_two index_two
    if {($bus_one eq $a && $bus_two eq $b) || ($bus_one eq $b && $bus_two eq $a)} {
      lappend result [list [$inst getName] [expr {$index_one + $index_two}]]
    }
  }
  return $result
}

# the slice bit of every cell of PATH
proc ex::slice_bits {paths path} {
  set result {}
  foreach slice [dict get $paths $path slices] {
    dict set result [lindex $slice 1] [lindex $slice 0]
  }
  return $result
}

# a product term of operands A and B whose cone starts at the column of its
# weight must sit in that column of PATH; returns how many were judged
proc ex::check_partial_products {words paths path buses a b dest_word} {
  set fanout [ex::graph]
  set dest [ex::bit_index $words $dest_word]
  set bits [ex::slice_bits $paths $path]
  set shared [dict get $paths $path shared]
  set judged 0
  foreach item [ex::partial_products $buses $a $b] {
    lassign $item inst weight
    if {[ex::lowest_destination $fanout $inst $dest 12] != $weight} {
      continue
    }
    incr judged
    if {[dict exists $bits $inst]} {
      check::equal [dict get $bits $inst] $weight "column of partial product [ex::plain $inst]"
    } elseif {$inst in $shared} {
      check::fail "partial product [ex::plain $inst] of weight $weight is a shared cell"
    } else {
      check::fail "partial product [ex::plain $inst] of weight $weight is in no slice"
    }
  }
  check::note "$judged partial products judged"
  return $judged
}
