// writes seen at the bank pins, kept while the bench asks for them
package sram_write_log;
  typedef struct {
    longint      time_ps;
    logic [7:0]  row;
    logic [63:0] data;
    logic [63:0] mask;
  } write_t;

  bit     enabled;
  write_t writes [$];
endpackage
