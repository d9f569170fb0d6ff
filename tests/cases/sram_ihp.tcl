# IHP SG13G2 cases beside RM_IHPSG13_1P_256x64_c2_bm_bist banks; sizes in
# microns, periods in ps, macros placed R0 at the top of the core with their
# pins facing down
set sram_ihp_cases {
  sram_write_ihp {
    top sram_write_ihp rtl sram_write_ihp.sv params {-G BANKS=2 -G W=64} period 3000
    die {0 0 1720 320} density 0.6
    macros {{bank_g[0].ram RM_IHPSG13_1P_256x64_c2_bm_bist 40.32 180.18 R0}
            {bank_g[1].ram RM_IHPSG13_1P_256x64_c2_bm_bist 864.96 180.18 R0}}
  }
  sram_read_ihp {
    top sram_read_ihp rtl sram_read_ihp.sv params {-G MASK_BITS=16} period 5800
    die {0 0 880 320} density 0.6
    macros {{ram RM_IHPSG13_1P_256x64_c2_bm_bist 40.32 180.18 R0}}
  }
}
