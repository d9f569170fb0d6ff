# small placed cases; sizes in microns, periods in ps, kit asap7 unless given
set cases {
  adder {
    top adder rtl adder.sv params {-G W=16} period 180
    die {0 0 24 24} density 0.6
  }
  mult16 {
    top mult rtl mult.sv params {-G W=16} period 450
    die {0 0 40 40} density 0.6
  }
  mac8 {
    top mac rtl mac.sv params {-G W=8} period 300
    die {0 0 30 30} density 0.6
  }
  muxtree {
    top muxtree rtl muxtree.sv params {-G W=16} period 150
    die {0 0 30 30} density 0.6
  }
  regfile32 {
    top regfile rtl regfile.sv params {-G ENTRIES=32 -G W=32 -G READ_PORTS=1} period 250
    die {0 0 64 64} density 0.6
  }
  regfile2p {
    top regfile rtl regfile.sv params {-G ENTRIES=8 -G W=16 -G READ_PORTS=2} period 200
    die {0 0 34 34} density 0.6
  }
  lanes4 {
    top lanes rtl lanes.sv params {-G W=8 -G LANES=4} period 160
    die {0 0 30 30} density 0.6
  }
  lanes4_drop {
    top lanes rtl lanes.sv params {-G W=10 -G LANES=4} period 160 abc area
    die {0 0 30 30} density 0.6
  }
  macpipe {
    top macpipe rtl macpipe.sv params {-G W=8} period 300
    die {0 0 30 30} density 0.6
  }
  accumulators {
    top accumulators rtl accumulators.sv params {-G W=8 -G LANES=8} period 160
    die {0 0 36 36} density 0.6
  }
  adder_cin {
    top adder_cin rtl adder_cin.sv params {-G W=16} period 180
    die {0 0 24 24} density 0.6
  }
  adder_cinport {
    top adder_cin rtl adder_cin.sv params {-G W=16 -G CARRY_PORT=1} period 180
    die {0 0 24 24} density 0.6
  }
  adder_cinport_en {
    top adder_cin rtl adder_cin.sv params {-G W=16 -G CARRY_PORT=1 -G ENABLE=1} period 180
    die {0 0 26 26} density 0.6
  }
  decode_adders {
    top decode_adders rtl decode_adders.sv params {-G W=8 -G N=6} period 180
    die {0 0 24 24} density 0.6
  }
  two_files {
    top two_files rtl two_files.sv params {-G W=16 -G ENTRIES=8 -G PROG_ENTRIES=4} period 220
    die {0 0 36 36} density 0.6
  }
  lanes3 {
    top lanes rtl lanes.sv params {-G W=8 -G LANES=3} period 160
    die {0 0 26 26} density 0.6
  }
  lanes6_area {
    top lanes rtl lanes.sv params {-G W=12 -G LANES=6} period 160 abc area
    die {0 0 44 44} density 0.6
  }
  accumulators6_area {
    top accumulators rtl accumulators.sv params {-G W=10 -G LANES=6} period 160 abc area
    die {0 0 36 36} density 0.6
  }
  mac6_area {
    top mac rtl mac.sv params {-G W=6} period 300 abc area
    die {0 0 26 26} density 0.6
  }
  regfile2p_area {
    top regfile rtl regfile.sv params {-G ENTRIES=8 -G W=12 -G READ_PORTS=2} period 200 abc area
    die {0 0 30 30} density 0.6
  }
  lanes_read {
    top lanes_read rtl lanes_read.sv params {-G W=8} period 160
    die {0 0 28 28} density 0.6
  }
  lanes_read_scalar {
    top lanes_read rtl lanes_read.sv params {-G W=8 -G SCALAR=1} period 160
    die {0 0 26 26} density 0.6
  }
  sram1 {
    top sram_path rtl sram_path.sv params {-G LANES=1} period 280
    die {0 0 60 56} density 0.6
    macros {{lane_g[0].ram fakeram7_256x32 45.036 7.02 R0}}
  }
  sram2 {
    top sram_path rtl sram_path.sv params {-G LANES=2} period 280
    die {0 0 110 56} density 0.6
    macros {{lane_g[0].ram fakeram7_256x32 5.076 7.02 R180}
            {lane_g[1].ram fakeram7_256x32 95.04 7.02 R0}}
  }
  select {
    top select_path rtl {select_path.sv} params {-G W=8 -G ENTRIES=32 -G RW=16} period 950 abc area
    die {0 0 50 50} density 0.6
  }
  adder_ihp {
    kit ihp top adder rtl adder.sv params {-G W=16} period 3800
    die {0 0 115 115} density 0.6
  }
  lanes4_ihp {
    kit ihp top lanes rtl lanes.sv params {-G W=8 -G LANES=4} period 2400
    die {0 0 145 145} density 0.6
  }
}
