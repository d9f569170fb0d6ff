namespace eval snap {
  variable order {
    design digest units grid die param liberty layer site row blockage master
    mpin mrect halo inst port net via clock scene slack islack
  }
  variable records
  array set records {}

  variable defaults {
    candidate_fraction 0.05 hold_floor_fraction 0.05 padding_fraction 0.20
    trial_budget_s 30 max_trials 40 min_width 4 min_regularity 0.6
    cone_depth 12 search_rows 40 search_sites 400 scratch_repair 1
  }
}

proc snap::reset {} {
  variable records
  array unset records
  array set records {}
}

proc snap::add {type args} {
  variable order
  variable records
  if {$type ni $order} {
    error "unknown snapshot record $type"
  }
  lappend records($type) [join [concat $type $args] " "]
}

proc snap::remove {type} {
  variable records
  unset -nocomplain records($type)
}

proc snap::params {{overrides {}}} {
  variable defaults
  set values [dict merge $defaults $overrides]
  dict for {key value} $values {
    snap::add param $key $value
  }
}

# lines in the order of the format table; SHUFFLE mixes each record type
proc snap::text {{shuffle 0}} {
  variable order
  variable records
  set lines [list "sdp-snapshot 1"]
  foreach type $order {
    if {![info exists records($type)]} {
      continue
    }
    set group $records($type)
    if {$shuffle} {
      set group [check::shuffled $group]
    }
    lappend lines {*}$group
  }
  lappend lines end
  return "[join $lines \n]\n"
}

proc snap::write {path {shuffle 0}} {
  check::write_text $path [snap::text $shuffle]
  return $path
}

# LEF reading, enough for technology layers and cell masters

proc snap::lef_tokens {path} {
  set text [check::read_text $path]
  regsub -all {#[^\n]*} $text "" text
  regsub -all {"[^"]*"} $text "\"\"" text
  regsub -all {PROPERTYDEFINITIONS.*?END PROPERTYDEFINITIONS} $text "" text
  return [regexp -all -inline {\S+} $text]
}

proc snap::lef_layers {path} {
  set tokens [snap::lef_tokens $path]
  set layers {}
  set count [llength $tokens]
  set i 0
  while {$i < $count} {
    set token [lindex $tokens $i]
    set name [lindex $tokens $i+1]
    if {$token in {UNITS SPACING}} {
      set name $token
    }
    if {$token in {LAYER VIA VIARULE SITE MACRO NONDEFAULTRULE UNITS SPACING}} {
      set type other
      set j [expr {$i + 2}]
      while {$j < $count && !([lindex $tokens $j] eq "END" && [lindex $tokens $j+1] eq $name)} {
        if {$token eq "LAYER" && [lindex $tokens $j] eq "TYPE"} {
          switch [lindex $tokens $j+1] {
            ROUTING { set type routing }
            CUT { set type cut }
          }
        }
        incr j
      }
      if {$token eq "LAYER"} {
        lappend layers [list $name $type]
      }
      set i [expr {$j + 2}]
      continue
    }
    incr i
  }
  return $layers
}

# the words of a statement up to its semicolon; INDEX_NAME ends on the semicolon
proc snap::statement {tokens index_name} {
  upvar $index_name i
  set words {}
  incr i
  while {[lindex $tokens $i] ne ";"} {
    lappend words [lindex $tokens $i]
    incr i
  }
  return $words
}

# dict of master name to {class width height symmetry site pins}; pins map a
# name to {direction use rects}, each rect {layer x0 y0 x1 y1} in microns
proc snap::lef_masters {path} {
  set tokens [snap::lef_tokens $path]
  set masters {}
  set count [llength $tokens]
  set i 0
  while {$i < $count} {
    if {[lindex $tokens $i] ne "MACRO"} {
      incr i
      continue
    }
    set name [lindex $tokens $i+1]
    set master [dict create class CORE width 0 height 0 symmetry - site - pins {}]
    incr i 2
    while {$i < $count && !([lindex $tokens $i] eq "END" && [lindex $tokens $i+1] eq $name)} {
      set token [lindex $tokens $i]
      switch -- $token {
        CLASS {
          dict set master class [join [snap::statement $tokens i] _]
        }
        SIZE {
          dict set master width [lindex $tokens $i+1]
          dict set master height [lindex $tokens $i+3]
          incr i 4
        }
        SYMMETRY {
          dict set master symmetry [join [snap::statement $tokens i] +]
        }
        SITE {
          dict set master site [lindex $tokens $i+1]
          incr i 2
        }
        PIN {
          set pin [lindex $tokens $i+1]
          set direction input
          set use signal
          set rects {}
          set layer ""
          incr i 2
          while {!([lindex $tokens $i] eq "END" && [lindex $tokens $i+1] eq $pin)} {
            switch -- [lindex $tokens $i] {
              DIRECTION { set direction [string tolower [lindex $tokens $i+1]] }
              USE { set use [string tolower [lindex $tokens $i+1]] }
              LAYER { set layer [lindex $tokens $i+1] }
              RECT {
                lappend rects [list $layer {*}[lrange $tokens $i+1 $i+4]]
                incr i 4
              }
              OBS { break }
            }
            incr i
          }
          incr i 2
          dict set master pins $pin [list $direction $use $rects]
          continue
        }
        OBS {
          while {[lindex $tokens $i] ne "END"} {
            incr i
          }
        }
      }
      incr i
    }
    dict set masters $name $master
    incr i 2
  }
  return $masters
}

proc snap::dbu {microns {units 1000}} {
  return [expr {round($microns * $units)}]
}

# master, mpin and mrect records of one LEF master
proc snap::add_master {masters name {units 1000}} {
  set master [dict get $masters $name]
  snap::add master $name [dict get $master class] \
      [snap::dbu [dict get $master width] $units] [snap::dbu [dict get $master height] $units] \
      [dict get $master symmetry] [dict get $master site]
  dict for {pin data} [dict get $master pins] {
    lassign $data direction use rects
    snap::add mpin $name $pin $direction $use
    foreach rect $rects {
      lassign $rect layer x0 y0 x1 y1
      snap::add mrect $name $pin $layer [snap::dbu $x0 $units] [snap::dbu $y0 $units] \
          [snap::dbu $x1 $units] [snap::dbu $y1 $units]
    }
  }
}

# ASAP7 kit paths from the installed flow

proc snap::asap7_dir {} {
  return [file join [check::env FLOW_HOME] platforms asap7]
}

proc snap::asap7_liberty {corner} {
  set dir [file join [snap::asap7_dir] lib NLDM]
  set files {}
  foreach group {AO INVBUF OA SIMPLE} {
    lappend files {*}[glob [file join $dir asap7sc7p5t_${group}_RVT_${corner}_nldm_211120.lib.gz] \
        [file join $dir asap7sc7p5t_${group}_RVT_${corner}_nldm_220122.lib.gz]]
  }
  lappend files [file join $dir asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib]
  return [lsort -unique $files]
}

proc snap::asap7_cells {} {
  return [snap::lef_masters [file join [snap::asap7_dir] lef asap7sc7p5t_28_R_1x_220121a.lef]]
}

proc snap::asap7_layers {} {
  return [snap::lef_layers [file join [snap::asap7_dir] lef asap7_tech_1x_201209.lef]]
}

# header records shared by every ASAP7 hand-written case
proc snap::asap7_header {design die {params {}}} {
  snap::reset
  snap::add design $design
  snap::add digest [string repeat 5a 32]
  snap::add units 1000
  snap::add grid 1
  snap::add die {*}$die
  snap::params $params
  foreach file [snap::asap7_liberty SS] {
    snap::add liberty slow slow $file
  }
  foreach file [snap::asap7_liberty FF] {
    snap::add liberty fast fast $file
  }
  set index 0
  foreach layer [snap::asap7_layers] {
    snap::add layer [lindex $layer 0] $index [lindex $layer 1]
    incr index
  }
  snap::add site asap7sc7p5t 54 270 CORE Y
}

# alternating N and FS rows of the ASAP7 site starting at X Y
proc snap::asap7_rows {count x y sites} {
  for {set row 0} {$row < $count} {incr row} {
    set orient [expr {$row % 2 ? "FS" : "N"}]
    snap::add row ROW_$row asap7sc7p5t $x [expr {$y + 270 * $row}] $orient $sites 54
  }
}

# y, x and orientation in rows of snap::asap7_rows laid from X0 Y0
proc snap::row_y {row {y0 1080}} {
  return [expr {$y0 + 270 * $row}]
}

proc snap::site_x {site {x0 1080}} {
  return [expr {$x0 + 54 * $site}]
}

proc snap::row_orient {row} {
  return [expr {$row % 2 ? "FS" : "N"}]
}
