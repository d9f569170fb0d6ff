yosys -import

# slow-corner Liberty, cells to avoid, tie cells and the buffer of each kit
switch $::env(SDP_KIT) {
  asap7 {
    set libs {}
    foreach name {SEQ INVBUF SIMPLE AO OA} {
      lappend libs {*}[glob $::env(SDP_LIBDIR)/asap7sc7p5t_${name}_RVT_SS_nldm_2*.lib]
    }
    set avoid {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
    set ties {-hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L}
    set buffer {BUFx2_ASAP7_75t_R A Y}
  }
  ihp {
    set libs [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
    set avoid {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
    set ties {-hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO}
    set buffer {sg13g2_buf_1 A X}
  }
  default { error "unknown kit $::env(SDP_KIT)" }
}
set libs [lsort -unique $libs]
set macro_libs {}
if {[info exists ::env(SDP_MACRO_LIBS)]} {
  set macro_libs $::env(SDP_MACRO_LIBS)
}
foreach lib [concat $libs $macro_libs] {
  read_liberty -lib $lib
}

read_slang --top $::env(SDP_TOP) {*}$::env(SDP_PARAMS) {*}$::env(SDP_RTL)
hierarchy -top $::env(SDP_TOP)
synth -top $::env(SDP_TOP) -flatten

# flops take the name of the register that they drive, as in the stock flow
yosys rename -wire

set dont_use {}
foreach pattern $avoid {
  lappend dont_use -dont_use $pattern
}
set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}
dfflibmap {*}$dont_use {*}$liberty_args
opt_clean

# the second ABC script stands for a netlist drop from another synthesis run
switch $::env(SDP_ABC) {
  speed { abc {*}$dont_use {*}$liberty_args -D $::env(SDP_PERIOD) }
  area  { abc {*}$dont_use {*}$liberty_args -script {+strash;dch;map,-a;topo} }
  default { error "unknown ABC script $::env(SDP_ABC)" }
}
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton {*}$ties
insbuf -buf {*}$buffer
opt_clean -purge
stat
write_verilog -noattr -noexpr -nohex -nodec $::env(SDP_OUT)
