namespace eval derived {}

# engine session over a pipe

proc derived::open_session {snapshot} {
  set engine [engine::path]
  set errors [file join [file dirname $snapshot] session.stderr]
  set channel [open [list | $engine session $snapshot 2> $errors] r+]
  fconfigure $channel -buffering line -blocking 0 -translation lf
  return [dict create channel $channel errors $errors closed 0]
}

# lines up to and including one that matches LAST, or an error line, or the
# end of the output; each line must come within SECONDS of the one before
proc derived::read_until {session last {seconds 120}} {
  set channel [dict get $session channel]
  set lines {}
  while 1 {
    set line ""
    set deadline [expr {[clock milliseconds] + 1000 * $seconds}]
    while {[gets $channel line] < 0} {
      if {[eof $channel]} {
        return [list $lines eof]
      }
      if {[clock milliseconds] > $deadline} {
        return [list $lines timeout]
      }
      after 20
    }
    lappend lines $line
    if {[string match "error *" $line]} {
      return [list $lines error]
    }
    if {[regexp -- $last $line]} {
      return [list $lines ok]
    }
  }
}

# sends one command and returns its answer without the `end` line; stops
# the test when the engine gives no complete answer
proc derived::ask {session command label} {
  set channel [dict get $session channel]
  puts $channel $command
  flush $channel
  lassign [derived::read_until $session {^end$}] lines how
  if {$how ne "ok"} {
    check::stop "$label: '$command' answered $how after [llength $lines] lines: [lrange $lines end-2 end]"
  }
  return [lrange $lines 0 end-1]
}

# the exit status of the engine once its input is closed
proc derived::close_session {session} {
  set channel [dict get $session channel]
  fconfigure $channel -blocking 1
  catch {close $channel w}
  set rest [read $channel]
  set status 0
  if {[catch {close $channel} message options]} {
    set code [dict get $options -errorcode]
    set status [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : -1}]
  }
  return [list $status $rest]
}

proc derived::records {lines} {
  return [lmap line $lines {split $line " "}]
}

# the snapshot as dicts of masters, instances, rows, obstacles, ports and nets

proc derived::model {path} {
  set records [records::read $path "sdp-snapshot 1"]
  set masters {}
  foreach master [records::of $records master] {
    lassign $master name class width height symmetry site
    dict set masters $name [dict create class $class width $width height $height symmetry $symmetry pins {}]
  }
  foreach rect [records::of $records mrect] {
    lassign $rect master pin layer x0 y0 x1 y1
    if {![dict exists $masters $master pins $pin]} {
      dict set masters $master pins $pin [list $x0 $y0 $x1 $y1]
    }
  }
  set insts {}
  foreach inst [records::of $records inst] {
    lassign $inst name master x y orient status
    dict set insts $name [list $master $x $y $orient $status]
  }
  set halos {}
  foreach halo [records::of $records halo] {
    dict set halos [lindex $halo 0] [lrange $halo 1 end]
  }
  set site_width 54
  foreach site [records::of $records site] {
    set site_width [lindex $site 1]
  }
  set rows {}
  foreach row [records::of $records row] {
    lassign $row name site x y orient count step
    lappend rows [list $y $x [expr {$x + $count * $step}] $orient $step]
  }
  set rows [lsort -integer -index 0 $rows]
  set row_height 0
  foreach master [records::of $records master] {
    if {[lindex $master 1] eq "CORE"} {
      set row_height [lindex $master 3]
      break
    }
  }

  # boxes that take no cell: fixed and physical-only cells, macros with
  # their halos, hard blockages
  set obstacles {}
  dict for {name data} $insts {
    lassign $data master x y orient status
    set class [dict get $masters $master class]
    if {$class eq "BLOCK"} {
      set width [dict get $masters $master width]
      set height [dict get $masters $master height]
      if {$orient in {E W FE FW}} {
        lassign [list $height $width] width height
      }
      lassign {0 0 0 0} left bottom right top
      if {[dict exists $halos $name]} {
        lassign [dict get $halos $name] left bottom right top
      }
      lappend obstacles [list "macro $name" [list [expr {$x - $left}] [expr {$y - $bottom}] \
          [expr {$x + $width + $right}] [expr {$y + $height + $top}]]]
    } elseif {$status ne "placed" || [sites::physical_only $class]} {
      lappend obstacles [list "$status $name" [list $x $y [expr {$x + [dict get $masters $master width]}] \
          [expr {$y + [dict get $masters $master height]}]]]
    }
  }
  foreach blockage [records::of $records blockage] {
    lassign $blockage x0 y0 x1 y1 kind
    if {$kind eq "hard"} {
      lappend obstacles [list blockage [list $x0 $y0 $x1 $y1]]
    }
  }
  set ports {}
  foreach port [records::of $records port] {
    lassign $port name direction x y
    dict set ports $name [list $x $y]
  }
  set nets {}
  foreach net [records::of $records net] {
    dict set nets [lindex $net 0] [list [lindex $net 1] [lrange $net 2 end]]
  }
  set params {}
  foreach param [records::of $records param] {
    dict set params {*}$param
  }
  return [dict create masters $masters insts $insts rows $rows obstacles $obstacles \
      ports $ports nets $nets params $params site_width $site_width row_height $row_height]
}

proc derived::width {model inst} {
  return [dict get $model masters [lindex [dict get $model insts $inst] 0] width]
}

proc derived::sites_of {model inst} {
  return [expr {int(ceil([derived::width $model $inst] / double([dict get $model site_width])))}]
}

# padding sites to the right of an array cell
proc derived::reserve {model inst} {
  set fraction [dict get $model params padding_fraction]
  return [expr {max(1, int(ceil($fraction * [derived::sites_of $model $inst] - 1e-9)))}]
}

# the row of a cell at y, or "" when no row starts there
proc derived::row_at {model y} {
  set index 0
  foreach row [dict get $model rows] {
    if {[lindex $row 0] == $y} {
      return [list $index $row]
    }
    incr index
  }
  return ""
}

# every cell and displaced cell on a site of a row, in an orientation of
# the row, off every obstacle and off one another, with the padding of
# array cells free of other planned cells. Returns the number of failures.
proc derived::check_legal {model records label} {
  set placed {}
  foreach type {cell displace} {
    foreach record [records::of $records $type] {
      lassign $record owner inst x y orient
      lappend placed [list $type $owner $inst $x $y $orient]
    }
  }
  set failures 0
  set taken {}
  set site_width [dict get $model site_width]
  set row_height [dict get $model row_height]
  foreach item $placed {
    lassign $item type owner inst x y orient
    set problems {}
    if {![dict exists $model insts $inst]} {
      check::fail "$label: $type record of unknown instance $inst"
      incr failures
      continue
    }
    set master [lindex [dict get $model insts $inst] 0]
    set data [dict get $model masters $master]
    set width [dict get $data width]
    set found [derived::row_at $model $y]
    if {$found eq ""} {
      lappend problems "on no row"
    } else {
      lassign $found index row
      lassign $row row_y row_x0 row_x1 row_orient step
      if {($x - $row_x0) % $step != 0 || $x < $row_x0 || $x + $width > $row_x1} {
        lappend problems "off the sites of row $index"
      }
      if {$orient ni [sites::orients $row_orient [dict get $data symmetry]]} {
        lappend problems "$orient in a $row_orient row"
      }
      set box [list $x $y [expr {$x + $width}] [expr {$y + [dict get $data height]}]]
      foreach obstacle [dict get $model obstacles] {
        lassign $obstacle what outline
        if {[sites::overlap $box $outline]} {
          lappend problems "over $what"
          break
        }
      }
      set first [expr {($x - $row_x0) / $step}]
      set count [expr {int(ceil(double($width) / $step))}]
      for {set site $first} {$site < $first + $count} {incr site} {
        if {[dict exists $taken "$index $site"]} {
          lappend problems "on site $site of row $index, which [dict get $taken "$index $site"] holds"
          break
        }
      }
      set end [expr {$first + $count}]
      if {$type eq "cell"} {
        incr end [derived::reserve $model $inst]
      }
      for {set site $first} {$site < $end} {incr site} {
        if {![dict exists $taken "$index $site"]} {
          dict set taken "$index $site" [expr {$site < $first + $count ? $inst : "the padding of $inst"}]
        }
      }
    }
    if {[llength $problems] > 0} {
      incr failures
      if {$failures <= 8} {
        check::fail "$label: $type $inst at $x $y $orient: [join $problems {, }]"
      }
    }
  }
  if {$failures > 8} {
    check::fail "$label: [expr {$failures - 8}] more illegal cells"
  }
  return $failures
}

# a padding site that a later cell takes is found only when that cell comes
# first, so the check runs over the cells in both orders
proc derived::check_padding {model records label} {
  set reversed [lreverse [lmap record $records {
    expr {[lindex $record 0] in {cell displace} ? $record : [continue]}
  }]]
  set failures 0
  set holders {}
  set site_width [dict get $model site_width]
  foreach record $reversed {
    lassign $record type owner inst x y
    set found [derived::row_at $model $y]
    if {$found eq ""} continue
    lassign $found index row
    set first [expr {($x - [lindex $row 1]) / [lindex $row 4]}]
    set count [derived::sites_of $model $inst]
    for {set site $first} {$site < $first + $count} {incr site} {
      dict set holders "$index $site" $inst
    }
  }
  foreach record [records::of $records cell] {
    lassign $record owner inst x y
    set found [derived::row_at $model $y]
    if {$found eq ""} continue
    lassign $found index row
    set first [expr {($x - [lindex $row 1]) / [lindex $row 4]}]
    set start [expr {$first + [derived::sites_of $model $inst]}]
    for {set site $start} {$site < $start + [derived::reserve $model $inst]} {incr site} {
      if {[dict exists $holders "$index $site"] && [dict get $holders "$index $site"] ne $inst} {
        incr failures
        if {$failures <= 5} {
          check::fail "$label: padding site $site of row $index right of $inst holds [dict get $holders "$index $site"]"
        }
        break
      }
    }
  }
  return $failures
}

# dict of datapath to a dict of inst to bit, from the slice records
proc derived::slice_bits {records} {
  set bits {}
  foreach slice [records::of $records slice] {
    lassign $slice path bit inst
    dict set bits $path $inst $bit
  }
  return $bits
}

# the datapath whose slices hold every cell of CELLS, or ""
proc derived::path_of {records cells label} {
  set found {}
  dict for {path bits} [derived::slice_bits $records] {
    foreach inst $cells {
      if {[dict exists $bits $inst]} {
        dict set found $path 1
      }
    }
  }
  if {![check::equal [dict size $found] 1 "$label: datapaths that hold the lane's cells"]} {
    return ""
  }
  return [lindex [dict keys $found] 0]
}

# dict of array id to {datapath band box mirror parts cells}, parts a list
# of {index band box bitlo bithi} and cells a list of {inst x y orient}
proc derived::arrays {records} {
  set arrays {}
  foreach array [records::of $records array] {
    lassign $array id path band x0 y0 x1 y1 axis pitch mirror
    dict set arrays $id [dict create datapath $path band $band box [list $x0 $y0 $x1 $y1] \
        axis $axis pitch $pitch mirror $mirror parts {} cells {}]
  }
  foreach part [records::of $records part] {
    lassign $part id index band x0 y0 x1 y1 low high
    if {![dict exists $arrays $id]} {
      check::fail "part record of unknown array $id"
      continue
    }
    set parts [dict get $arrays $id parts]
    lappend parts [list $index $band [list $x0 $y0 $x1 $y1] $low $high]
    dict set arrays $id parts $parts
  }
  foreach cell [records::of $records cell] {
    lassign $cell id inst x y orient
    if {![dict exists $arrays $id]} {
      check::fail "cell record of unknown array $id"
      continue
    }
    set cells [dict get $arrays $id cells]
    lappend cells [list $inst $x $y $orient]
    dict set arrays $id cells $cells
  }
  return $arrays
}

# arrays of one datapath
proc derived::arrays_of {records path} {
  return [dict filter [derived::arrays $records] script {id data} {
    expr {[dict get $data datapath] eq $path}
  }]
}

# bands by id as {x0 x1 rowlo rowhi}
proc derived::bands {records} {
  set bands {}
  foreach band [records::of $records band] {
    dict set bands [lindex $band 0] [lrange $band 1 end]
  }
  return $bands
}

# y extent of a band's rows
proc derived::band_box {model band} {
  lassign $band x0 x1 low high
  set rows [dict get $model rows]
  return [list $x0 [lindex $rows $low 0] $x1 [expr {[lindex $rows $high 0] + [dict get $model row_height]}]]
}

proc derived::inside {inner outer} {
  lassign $inner ix0 iy0 ix1 iy1
  lassign $outer ox0 oy0 ox1 oy1
  return [expr {$ox0 <= $ix0 && $ix1 <= $ox1 && $oy0 <= $iy0 && $iy1 <= $oy1}]
}

proc derived::cell_box {model inst x y} {
  set data [dict get $model masters [lindex [dict get $model insts $inst] 0]]
  return [list $x $y [expr {$x + [dict get $data width]}] [expr {$y + [dict get $data height]}]]
}

# the parts of one array as the plan format gives them: indices from 0,
# bits in order without gap over the whole word, each part in one band,
# holding exactly the cells of its bits inside its box, and the array
# record naming the band of part 0 and the box of all parts
proc derived::check_parts {model records id bits width label} {
  set array [dict get [derived::arrays $records] $id]
  set bands [derived::bands $records]
  set parts [lsort -integer -index 0 [dict get $array parts]]
  if {![check::that {[llength $parts] > 0} "$label: array $id has no part record"]} {
    return {}
  }
  set expected_low 0
  set union {}
  set index 0
  foreach part $parts {
    lassign $part number band box low high
    check::equal $number $index "$label: index of part $index of $id"
    check::equal $low $expected_low "$label: first bit of part $number of $id"
    check::that {$high >= $low} "$label: part $number of $id holds bits $low to $high"
    set expected_low [expr {$high + 1}]
    if {[check::that {[dict exists $bands $band]} "$label: part $number of $id names unknown band $band"]} {
      set band_box [derived::band_box $model [dict get $bands $band]]
      check::that {[derived::inside $box $band_box]} \
          "$label: part $number of $id, box $box, leaves band $band ($band_box)"
    }
    if {$union eq ""} {
      set union $box
    } else {
      lassign $union ux0 uy0 ux1 uy1
      lassign $box bx0 by0 bx1 by1
      set union [list [expr {min($ux0, $bx0)}] [expr {min($uy0, $by0)}] [expr {max($ux1, $bx1)}] [expr {max($uy1, $by1)}]]
    }
    incr index
  }
  check::equal $expected_low $width "$label: bits held by the parts of $id"
  check::equal [dict get $array band] [lindex $parts 0 1] "$label: band of array $id against its part 0"
  check::equal [dict get $array box] $union "$label: box of array $id against the union of its parts"

  foreach cell [dict get $array cells] {
    lassign $cell inst x y
    if {![dict exists $bits $inst]} continue
    set bit [dict get $bits $inst]
    set part ""
    foreach candidate $parts {
      if {[lindex $candidate 3] <= $bit && $bit <= [lindex $candidate 4]} {
        set part $candidate
      }
    }
    if {$part eq ""} {
      check::fail "$label: $inst of bit $bit is in no part of $id"
      continue
    }
    set box [derived::cell_box $model $inst $x $y]
    lassign $box cx0 cy0 cx1 cy1
    set padded [list $cx0 $cy0 [expr {$cx1 + [derived::reserve $model $inst] * [dict get $model site_width]}] $cy1]
    check::that {[derived::inside $padded [lindex $part 2]]} \
        "$label: $inst of bit $bit with its padding ($padded) lies outside part [lindex $part 0] of $id ([lindex $part 2])"
  }
  return $parts
}

# rows (by index) that the cells of each bit take, as a dict of bit to a
# sorted list of row indices
proc derived::rows_by_bit {model array bits} {
  set result {}
  foreach cell [dict get $array cells] {
    lassign $cell inst x y
    if {![dict exists $bits $inst]} continue
    set found [derived::row_at $model $y]
    if {$found eq ""} continue
    dict lappend result [dict get $bits $inst] [lindex $found 0]
  }
  dict for {bit rows} $result {
    dict set result $bit [lsort -integer -unique $rows]
  }
  return $result
}

# weighted wire in the sense of the plan format, computed by the test:
# signal nets of the lane's cells, nets of more than 64 pins left out, each
# net's half-perimeter over cell centres, macro pin centres and ports,
# times the largest weight of the lane's cells on it. PLACES maps inst to
# {x y orient} over the global placement, WEIGHTS inst to weight.
proc derived::point {model inst pin places} {
  if {$inst eq "-"} {
    return [dict get $model ports $pin]
  }
  lassign [dict get $model insts $inst] master x y orient
  if {[dict exists $places $inst]} {
    lassign [dict get $places $inst] x y orient
  }
  set data [dict get $model masters $master]
  set width [dict get $data width]
  set height [dict get $data height]
  if {[dict get $data class] ne "BLOCK"} {
    return [list [expr {$x + $width / 2.0}] [expr {$y + $height / 2.0}]]
  }
  if {![dict exists $data pins $pin]} {
    check::stop "test case: master $master has no shape for pin $pin"
  }
  lassign [sites::place_rect [dict get $data pins $pin] $width $height $x $y $orient] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

proc derived::wire {model weights places} {
  set total 0.0
  dict for {net data} [dict get $model nets] {
    lassign $data type pins
    if {$type ne "signal" || [llength $pins] > 128} continue
    set weight 0
    foreach {inst pin} $pins {
      if {[dict exists $weights $inst]} {
        set weight [expr {max($weight, [dict get $weights $inst])}]
      }
    }
    if {$weight == 0} continue
    set xs {}
    set ys {}
    foreach {inst pin} $pins {
      lassign [derived::point $model $inst $pin $places] x y
      lappend xs $x
      lappend ys $y
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set total [expr {$total + $weight * ([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0])}]
  }
  return [expr {$total / 1000.0}]
}

# cells of an array as a dict of inst to {x y orient}
proc derived::places {array} {
  set places {}
  foreach cell [dict get $array cells] {
    lassign $cell inst x y orient
    dict set places $inst [list $x $y $orient]
  }
  return $places
}

# hand-written lanes

# one lane of WIDTH bits: registers a and c into a NAND per bit, a ripple
# chain of NANDs across the bits into register b, ports on the west edge.
# PLACE is a command prefix called with {prefix cell bit} that returns
# {x y orient} of the cell at global placement, PORT_Y with {bit} the y of
# the bit's ports. SLACK is the setup slack of the lane's failing paths,
# which run through every cell but b, whose output path has 100 ps to spare.
proc derived::add_lane {prefix width place port_y slack} {
  set masters {a DFFHQNx1_ASAP7_75t_R c DFFHQNx1_ASAP7_75t_R n NAND2xp5_ASAP7_75t_R
               x NAND2xp5_ASAP7_75t_R b DFFHQNx1_ASAP7_75t_R}
  set lane {}
  set clock {}
  for {set bit 0} {$bit < $width} {incr bit} {
    set p $prefix
    set y [{*}$port_y $bit]
    snap::add port ${p}da\[$bit\] input 0 $y W
    snap::add port ${p}dc\[$bit\] input 0 [expr {$y + 60}] W
    snap::add port ${p}q\[$bit\] output 0 [expr {$y + 120}] W
    foreach {cell master} $masters {
      if {$cell eq "x" && $bit == 0} {
        set master INVx1_ASAP7_75t_R
      }
      lassign [{*}$place $prefix $cell $bit] x cell_y orient
      snap::add inst ${p}${cell}_$bit $master $x $cell_y $orient placed
      lappend lane ${p}${cell}_$bit
    }
    snap::add net ${p}da$bit signal - ${p}da\[$bit\] ${p}a_$bit D
    snap::add net ${p}dc$bit signal - ${p}dc\[$bit\] ${p}c_$bit D
    snap::add net ${p}aq$bit signal ${p}a_$bit QN ${p}n_$bit A
    snap::add net ${p}cq$bit signal ${p}c_$bit QN ${p}n_$bit B
    snap::add net ${p}n$bit signal ${p}n_$bit Y ${p}x_$bit A
    set sinks [list ${p}b_$bit D]
    if {$bit < $width - 1} {
      lappend sinks ${p}x_[expr {$bit + 1}] B
    }
    snap::add net ${p}x$bit signal ${p}x_$bit Y {*}$sinks
    snap::add net ${p}q$bit signal ${p}b_$bit QN - ${p}q\[$bit\]
    lappend clock ${p}a_$bit CLK ${p}c_$bit CLK ${p}b_$bit CLK
    snap::add slack func_slow ${p}b_$bit D $slack 12 core_clock
    snap::add slack func_fast ${p}b_$bit D 35 8 core_clock
    foreach source {a c} {
      snap::add slack func_slow ${p}${source}_$bit D 60 20 core_clock
      snap::add slack func_fast ${p}${source}_$bit D 120 15 core_clock
    }
    snap::add slack func_slow - ${p}q\[$bit\] 100 30 core_clock
    snap::add slack func_fast - ${p}q\[$bit\] 150 25 core_clock
    foreach cell {a c n x} {
      snap::add islack func_slow ${p}${cell}_$bit $slack
    }
    snap::add islack func_slow ${p}b_$bit 100
  }
  return [list $lane $clock]
}

# the clock of hand-written lanes, 300 ps, and its two scenes
proc derived::add_clock {pins} {
  snap::add port clk input 0 1080 W
  snap::add net clk clock - clk {*}$pins
  snap::add clock func core_clock 300
  snap::add scene func_slow func slow slow
  snap::add scene func_fast func fast fast
}
