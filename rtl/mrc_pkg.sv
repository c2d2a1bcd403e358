// Product parameters. The design files of the long-delay derivative D2K name the define
// MRC_D2K; the 150 MHz grade names none. Every unit takes its widths and slot count from here
// (specification, Long-delay derivative (D2K)).
package mrc_pkg;

`ifdef MRC_D2K
  localparam int unsigned POS_W = 12;            // symbol index, modulo 4,096
  localparam int unsigned SLOTS = 3;             // frame slots of the alignment controller
  localparam logic [31:0] ID_VALUE = 32'h4D524332;
`else
  localparam int unsigned POS_W = 11;            // symbol index, modulo 2,048
  localparam int unsigned SLOTS = 2;
  localparam logic [31:0] ID_VALUE = 32'h4D524331;
`endif

  localparam bit          D2K = (POS_W == 12);
  localparam int unsigned SLOT_W = (SLOTS > 2) ? 2 : 1;
  localparam int unsigned ADDR_W = POS_W - 3;    // bank address: word index div 2

endpackage
