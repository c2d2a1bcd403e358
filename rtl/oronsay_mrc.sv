module oronsay_mrc import mrc_pkg::*; (
  input  logic        clk_smp,
  input  logic        rst_n,
  input  logic [15:0] fe0_data,
  input  logic [15:0] fe1_data,
  input  logic [15:0] fe2_data,
  input  logic [15:0] fe3_data,
  output logic        dec_clk,
  output logic [23:0] dec_llr,
  output logic        dec_valid,
  output logic        dec_sob,
  input  logic        dec_ready,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic        ahb_hmastlock,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // chains are stitched in the layout
  assign scan_out = 8'h00;

  // clocks and resets
  logic clk_smp_tree;
  logic clk_half;
  logic clk_qtr;
  logic div_run;
  logic div_clear;
  logic rst_smp_n;
  logic rst_copy_n;

  mrc_clock_gen u_clkgen (
    .clk_smp     (clk_smp),
    .scan_mode   (scan_mode),
    .div_run     (div_run),
    .div_clear   (div_clear),
    .clk_smp_out (clk_smp_tree),
    .clk_half    (clk_half),
    .clk_qtr     (clk_qtr),
    .dec_clk     (dec_clk)
  );

  mrc_reset_sync u_rstsync (
    .clk_smp    (clk_smp_tree),
    .rst_n      (rst_n),
    .hresetn    (hresetn),
    .scan_mode  (scan_mode),
    .div_run    (div_run),
    .div_clear  (div_clear),
    .rst_smp_n  (rst_smp_n),
    .rst_copy_n (rst_copy_n)
  );

  // configuration
  logic               cfg_enable;
  logic [3:0]         cfg_chan_en;
  logic [7:0]         cfg_threshold;
  logic [3:0]         cfg_fly_limit;
  logic [2:0]         cfg_smooth;
  logic               cfg_weight_hold;
  logic [3:0]         cfg_qshift;
  logic [4*POS_W-1:0] cfg_delay;

  // channel partitions
  logic [63:0]        fe_data;
  logic [3:0]         mk_valid;
  logic [4*POS_W-1:0] mk_pos;
  logic [51:0]        st_corr;
  logic [99:0]        st_var;
  logic [47:0]        weight;
  logic               wt_load;
  logic               rd_start;
  logic [4*POS_W-1:0] rd_pos;
  logic [3:0]         cw_valid;
  logic [319:0]       cw_data;

  assign fe_data = {fe3_data, fe2_data, fe1_data, fe0_data};

  mrc_chan u_chan0 (
    .clk_smp       (clk_smp_tree),
    .clk_half      (clk_half),
    .rst_n         (rst_smp_n),
    .fe_data       (fe_data[15:0]),
    .cfg_threshold (cfg_threshold),
    .mk_valid      (mk_valid[0]),
    .mk_pos        (mk_pos[0*POS_W +: POS_W]),
    .st_corr       (st_corr[12:0]),
    .st_var        (st_var[24:0]),
    .wt_weight     (weight[11:0]),
    .wt_load       (wt_load),
    .rd_start      (rd_start),
    .rd_pos        (rd_pos[0*POS_W +: POS_W]),
    .cw_valid      (cw_valid[0]),
    .cw_data       (cw_data[79:0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[1:0]),
    .scan_out      ()
  );

  mrc_chan u_chan1 (
    .clk_smp       (clk_smp_tree),
    .clk_half      (clk_half),
    .rst_n         (rst_smp_n),
    .fe_data       (fe_data[31:16]),
    .cfg_threshold (cfg_threshold),
    .mk_valid      (mk_valid[1]),
    .mk_pos        (mk_pos[1*POS_W +: POS_W]),
    .st_corr       (st_corr[25:13]),
    .st_var        (st_var[49:25]),
    .wt_weight     (weight[23:12]),
    .wt_load       (wt_load),
    .rd_start      (rd_start),
    .rd_pos        (rd_pos[1*POS_W +: POS_W]),
    .cw_valid      (cw_valid[1]),
    .cw_data       (cw_data[159:80]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:2]),
    .scan_out      ()
  );

  mrc_chan u_chan2 (
    .clk_smp       (clk_smp_tree),
    .clk_half      (clk_half),
    .rst_n         (rst_smp_n),
    .fe_data       (fe_data[47:32]),
    .cfg_threshold (cfg_threshold),
    .mk_valid      (mk_valid[2]),
    .mk_pos        (mk_pos[2*POS_W +: POS_W]),
    .st_corr       (st_corr[38:26]),
    .st_var        (st_var[74:50]),
    .wt_weight     (weight[35:24]),
    .wt_load       (wt_load),
    .rd_start      (rd_start),
    .rd_pos        (rd_pos[2*POS_W +: POS_W]),
    .cw_valid      (cw_valid[2]),
    .cw_data       (cw_data[239:160]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[5:4]),
    .scan_out      ()
  );

  mrc_chan u_chan3 (
    .clk_smp       (clk_smp_tree),
    .clk_half      (clk_half),
    .rst_n         (rst_smp_n),
    .fe_data       (fe_data[63:48]),
    .cfg_threshold (cfg_threshold),
    .mk_valid      (mk_valid[3]),
    .mk_pos        (mk_pos[3*POS_W +: POS_W]),
    .st_corr       (st_corr[51:39]),
    .st_var        (st_var[99:75]),
    .wt_weight     (weight[47:36]),
    .wt_load       (wt_load),
    .rd_start      (rd_start),
    .rd_pos        (rd_pos[3*POS_W +: POS_W]),
    .cw_valid      (cw_valid[3]),
    .cw_data       (cw_data[319:240]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:6]),
    .scan_out      ()
  );

  // alignment
  logic [3:0]          ws_valid;
  logic [4*SLOT_W-1:0] ws_slot;
  logic [51:0]         ws_corr;
  logic [99:0]         ws_var;
  logic                wc_valid;
  logic [SLOT_W-1:0]   wc_slot;
  logic [3:0]          wc_lock;
  logic [3:0]          wc_accept;
  logic [7:0]          lock_state;
  logic                running;
  logic [31:0]         frames_read;
  logic [31:0]         frames_dropped;
  logic [4*POS_W-1:0]  marker_pos;
  logic                frame_tick;

  mrc_align_ctrl u_align (
    .clk_smp        (clk_smp_tree),
    .rst_n          (rst_smp_n),
    .scan_en        (scan_en),
    .cfg_enable     (cfg_enable),
    .cfg_chan_en    (cfg_chan_en),
    .cfg_delay      (cfg_delay),
    .cfg_fly_limit  (cfg_fly_limit),
    .mk_valid       (mk_valid),
    .mk_pos         (mk_pos),
    .st_corr        (st_corr),
    .st_var         (st_var),
    .rd_start       (rd_start),
    .rd_pos         (rd_pos),
    .wt_load        (wt_load),
    .ws_valid       (ws_valid),
    .ws_slot        (ws_slot),
    .ws_corr        (ws_corr),
    .ws_var         (ws_var),
    .wc_valid       (wc_valid),
    .wc_slot        (wc_slot),
    .wc_lock        (wc_lock),
    .wc_accept      (wc_accept),
    .lock_state     (lock_state),
    .running        (running),
    .frames_read    (frames_read),
    .frames_dropped (frames_dropped),
    .marker_pos     (marker_pos),
    .frame_tick     (frame_tick)
  );

  // weights
  mrc_weight_engine u_weight (
    .clk_qtr         (clk_qtr),
    .rst_n           (rst_smp_n),
    .scan_en         (scan_en),
    .cfg_smooth      (cfg_smooth),
    .cfg_weight_hold (cfg_weight_hold),
    .ws_valid        (ws_valid),
    .ws_slot         (ws_slot),
    .ws_corr         (ws_corr),
    .ws_var          (ws_var),
    .wc_valid        (wc_valid),
    .wc_slot         (wc_slot),
    .wc_lock         (wc_lock),
    .wc_accept       (wc_accept),
    .weight          (weight)
  );

  // combining and output
  logic        ob_valid;
  logic        ob_sob;
  logic [23:0] ob_data;
  logic [31:0] blocks_dropped;

  mrc_combiner u_combiner (
    .clk_half   (clk_half),
    .rst_n      (rst_smp_n),
    .cfg_qshift (cfg_qshift),
    .cw_valid   (cw_valid),
    .cw_data    (cw_data),
    .ob_valid   (ob_valid),
    .ob_sob     (ob_sob),
    .ob_data    (ob_data)
  );

  mrc_output_buffer u_outbuf (
    .clk_half       (clk_half),
    .rst_n          (rst_smp_n),
    .scan_en        (scan_en),
    .ob_valid       (ob_valid),
    .ob_sob         (ob_sob),
    .ob_data        (ob_data),
    .dec_valid      (dec_valid),
    .dec_sob        (dec_sob),
    .dec_llr        (dec_llr),
    .dec_ready      (dec_ready),
    .blocks_dropped (blocks_dropped)
  );

  // registers
  mrc_ahb_regs u_ahb (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hburst     (ahb_hburst),
    .ahb_hprot      (ahb_hprot),
    .ahb_hmastlock  (ahb_hmastlock),
    .ahb_hready     (ahb_hready),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .clk_smp        (clk_smp_tree),
    .rst_smp_n      (rst_smp_n),
    .rst_copy_n     (rst_copy_n),
    .scan_en        (scan_en),
    .cfg_enable     (cfg_enable),
    .cfg_chan_en    (cfg_chan_en),
    .cfg_threshold  (cfg_threshold),
    .cfg_fly_limit  (cfg_fly_limit),
    .cfg_smooth     (cfg_smooth),
    .cfg_weight_hold (cfg_weight_hold),
    .cfg_qshift     (cfg_qshift),
    .cfg_delay      (cfg_delay),
    .frame_tick     (frame_tick),
    .lock_state     (lock_state),
    .running        (running),
    .frames_read    (frames_read),
    .frames_dropped (frames_dropped),
    .blocks_dropped (blocks_dropped),
    .weight         (weight),
    .marker_pos     (marker_pos)
  );

endmodule
