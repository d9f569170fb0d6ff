source [file join [file dirname [info script]] prologue.tcl]

check::begin extract_macpipe
set dir [check::workdir extract_macpipe]
cases::load macpipe
db::load_frontend
set buses [ex::buses]

# signal graph both ways
set fanout [ex::graph]
set fanin {}
dict for {driver sinks} $fanout {
  foreach sink [lsort -unique $sinks] {
    dict lappend fanin $sink $driver
  }
}
set flops {}
foreach inst [[db::block] getInsts] {
  if {[ex::is_flop $inst]} {
    dict set flops [$inst getName] 1
  }
}

proc is_end {cell} {
  global flops
  return [expr {[string match port:* $cell] || [dict exists $flops $cell]}]
}

# flops and ports that CELL reaches forward through logic
proc ends {cell} {
  global fanout ends_of
  if {[info exists ends_of($cell)]} {
    return $ends_of($cell)
  }
  set result {}
  if {[dict exists $fanout $cell]} {
    foreach sink [lsort -unique [dict get $fanout $cell]] {
      if {[is_end $sink]} {
        lappend result $sink
      } else {
        lappend result {*}[ends $sink]
      }
    }
  }
  set ends_of($cell) [lsort -unique $result]
  return $ends_of($cell)
}

# longest logic depth of CELL from the flops that it reads, and those flops
proc sources {cell} {
  global fanin sources_of
  if {[info exists sources_of($cell)]} {
    return $sources_of($cell)
  }
  set found {}
  set depth 0
  if {[dict exists $fanin $cell]} {
    foreach driver [lsort -unique [dict get $fanin $cell]] {
      if {[is_end $driver]} {
        lappend found $driver
      } else {
        lassign [sources $driver] level from
        lappend found {*}$from
        set depth [expr {max($depth, $level)}]
      }
    }
  }
  set sources_of($cell) [list [expr {$depth + 1}] [lsort -unique $found]]
  return $sources_of($cell)
}

proc any_in {items set} {
  foreach item $items {
    if {[dict exists $set $item]} {
      return 1
    }
  }
  return 0
}

proc all_in {items set} {
  foreach item $items {
    if {![dict exists $set $item]} {
      return 0
    }
  }
  return [expr {[llength $items] > 0}]
}

proc flop_set {args} {
  global buses
  set result {}
  foreach bus $args {
    foreach inst [ex::bus_insts $buses $bus] {
      dict set result $inst 1
    }
  }
  return $result
}

# slice and shared cells of a datapath
proc path_cells {paths path} {
  set cells {}
  foreach slice [dict get $paths $path slices] {
    dict set cells [lindex $slice 1] 1
  }
  foreach inst [dict get $paths $path shared] {
    dict set cells $inst 1
  }
  return $cells
}

# a failure that names the first few of CELLS
proc none_of {cells message} {
  if {[llength $cells] > 0} {
    check::fail "$message: [llength $cells] cells ([join [lmap inst [lrange $cells 0 4] {ex::plain $inst}] {, }])"
  }
}

# the cells of CELLS that are in SET when INSIDE is 1, or outside it when 0
proc select_cells {cells set inside} {
  set result {}
  foreach inst $cells {
    if {[dict exists $set $inst] == $inside} {
      lappend result $inst
    }
  }
  return $result
}

# the multiplier feeds only the product register, the adder only the
# accumulator from the product register
set operand_flops [flop_set a_q b_q]
set product_flops [flop_set prod_q]
set accumulator_flops [flop_set acc_q]
set multiplier {}
set adder {}
foreach inst [[db::block] getInsts] {
  set name [$inst getName]
  if {[dict exists $flops $name]} continue
  set reached [ends $name]
  set read [lindex [sources $name] 1]
  if {[all_in $reached $product_flops] && [any_in $read $operand_flops]} {
    lappend multiplier $name
  } elseif {[all_in $reached $accumulator_flops] && [any_in $read $product_flops]} {
    lappend adder $name
  }
}
check::note "[llength $multiplier] multiplier cells, [llength $adder] adder cells"
check::that {[llength $multiplier] >= 100} "test case: only [llength $multiplier] multiplier cells found"
check::that {[llength $adder] >= 20} "test case: only [llength $adder] adder cells found"

# one extraction for each configuration; the snapshot must carry the setting
proc extraction {name params value} {
  global dir buses
  set folder [file join $dir $name]
  set records [ex::extract macpipe $folder $params]
  set snapshot [check::read_text [file join $folder out snapshot.txt]]
  check::that {[lsearch -exact [split $snapshot \n] "param stage_split $value"] >= 0} \
      "$name: snapshot lacks 'param stage_split $value'"
  set words [ex::words $records]
  set paths [ex::datapaths $records]
  set found {}
  foreach {bus ordered} {a_q 0 b_q 0 prod_q 1 acc_q 1} {
    dict set found $bus [ex::check_bus $words $buses $bus $ordered]
  }
  return [list $words $paths $found]
}

# default: operands, product and accumulator in one datapath
lassign [extraction default {} 0] words paths found
set default_paths $paths
set accumulator [dict get $found acc_q]
set path [ex::sole_path $paths $accumulator "the accumulator (default)"]
if {$path ne ""} {
  foreach bus {a_q b_q prod_q} {
    set word [dict get $found $bus]
    check::that {$word ne "" && $word in [dict get $paths $path members]} \
        "default: register $bus is not a member of the accumulator's datapath $path"
  }
}

# split: one datapath per register stage
lassign [extraction split {stage_split 1} 1] words paths found
set product [dict get $found prod_q]
set accumulator [dict get $found acc_q]
set product_path [ex::sole_path $paths $product "the product (split)"]
set accumulator_path [ex::sole_path $paths $accumulator "the accumulator (split)"]
if {$product_path eq "" || $accumulator_path eq ""} {
  check::finish
}
check::that {$product_path ne $accumulator_path} \
    "split: product and accumulator share datapath $product_path"
check::that {$product in [dict get $paths $accumulator_path boundaries]} \
    "split: the product does not bound the accumulator's datapath"

foreach word [dict get $paths $product_path members] {
  set held [ex::word_insts $words $word]
  check::that {![any_in $held $operand_flops]} \
      "split: member word $word of the product's datapath holds operand flops"
}
foreach bus {a_q b_q} {
  set word [dict get $found $bus]
  check::that {$word ne "" && $word in [dict get $paths $product_path boundaries]} \
      "split: register $bus does not bound the product's datapath"
}

# each stage owns the logic in front of its register
set product_cells [path_cells $paths $product_path]
set accumulator_cells [path_cells $paths $accumulator_path]
set product_slices [ex::slice_bits $paths $product_path]
none_of [select_cells $multiplier $accumulator_cells 1] "split: multiplier cells in the accumulator's datapath"
none_of [select_cells $multiplier $product_cells 0] "split: multiplier cells outside the product's datapath"
none_of [select_cells $adder $product_slices 1] "split: adder cells that are slices of the product's datapath"
none_of [select_cells $adder $accumulator_cells 0] "split: adder cells outside the accumulator's datapath"

# stages count the logic levels of their own stage only
foreach path [list $product_path $accumulator_path] {
  set deeper {}
  foreach slice [dict get $paths $path slices] {
    lassign $slice bit inst stage
    if {![dict exists $flops $inst] && $stage > [lindex [sources $inst] 0]} {
      lappend deeper $inst
    }
  }
  none_of $deeper "split: cells of datapath $path whose stage exceeds their logic depth from the nearest registers"
}

# the specification does not say that the split keeps every cell in some
# datapath, so the two counts are only shown
set covered {}
foreach {name list} [list default $default_paths split $paths] {
  set cells {}
  dict for {id data} $list {
    set cells [dict merge $cells [path_cells $list $id]]
  }
  dict set covered $name [dict size $cells]
}
check::note "cells in datapaths: [dict get $covered default] by default, [dict get $covered split] with the split"
check::finish
