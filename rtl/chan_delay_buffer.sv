module chan_delay_buffer import mrc_pkg::*; (
  input  logic             clk_smp,
  input  logic             clk_half,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [15:0]      pair_data,
  input  logic             rd_start,
  input  logic [POS_W-1:0] rd_pos,
  output logic             rd_valid,
  output logic [31:0]      rd_word
);

  // checks start in the first reset of 8 clk_smp edges or more
  // The state is random at power-up, and only a reset request of four edges or more clears the
  // top's dividers, which a partition reset of 8 edges implies. A shorter pulse from the top's
  // random synchroniser state at power-up would otherwise arm the clk_half checks.
  bit rst_n_seen = 1'b0;
  int unsigned reset_edges = 0;

  always @(posedge clk_smp) begin
    reset_edges <= (rst_n === 1'b1) ? 0 : reset_edges + 1;
    if (reset_edges >= 8) begin
      rst_n_seen <= 1'b1;
    end
  end

  // clk_half phase seen from clk_smp
  logic half_phase;

  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      half_phase <= 1'b0;
    end else begin
      half_phase <= ~half_phase;
    end
  end

  // packing, two pairs per word
  // Every register that clk_half samples changes only on the clk_smp edges between clk_half
  // edges. A change on a shared edge would be caught one clk_half cycle early in a zero-delay
  // simulation, where the divided clock is derived from a clk_smp register.
  // Each packing bank loads on every other clk_smp edge, so each gets a gate on its phase. Like
  // every gate here it also opens while rst_n is low, so its bank takes the reset on every edge.
  logic        clk_pack;
  logic        clk_high;
  logic [15:0] low_pair;
  logic [15:0] high_pair;
  logic [31:0] pack_word;

  mrc_clock_gate u_gate_pack (
    .clk         (clk_smp),
    .enable      (half_phase || !rst_n),
    .test_enable (scan_en),
    .gclk        (clk_pack)
  );

  mrc_clock_gate u_gate_high (
    .clk         (clk_smp),
    .enable      (!half_phase || !rst_n),
    .test_enable (scan_en),
    .gclk        (clk_high)
  );

  always_ff @(posedge clk_pack or negedge rst_n) begin
    if (!rst_n) begin
      low_pair <= '0;
      pack_word <= '0;
    end else begin
      low_pair <= pair_data;
      pack_word <= {high_pair, low_pair};
    end
  end

  always_ff @(posedge clk_high or negedge rst_n) begin
    if (!rst_n) begin
      high_pair <= '0;
    end else begin
      high_pair <= pair_data;
    end
  end

  // read request
  // pos_smp is read only while start_smp is high, so it loads only with rd_start.
  logic             start_smp;
  logic             clk_start;
  logic [POS_W-1:0] pos_smp;

  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      start_smp <= 1'b0;
    end else begin
      start_smp <= rd_start;
    end
  end

  mrc_clock_gate u_gate_start (
    .clk         (clk_smp),
    .enable      (rd_start || !rst_n),
    .test_enable (scan_en),
    .gclk        (clk_start)
  );

  always_ff @(posedge clk_start or negedge rst_n) begin
    if (!rst_n) begin
      pos_smp <= '0;
    end else begin
      pos_smp <= rd_pos;
    end
  end

  // write side
  // Word w reaches pack_word on the edge before its write, and the first two writes after reset
  // put zeros into the last two words of the ring.
  localparam int unsigned WORD_W = ADDR_W + 1;

  logic [WORD_W-1:0] wr_word;

  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      wr_word <= WORD_W'(2 ** WORD_W - 2);
    end else begin
      wr_word <= wr_word + WORD_W'(1);
    end
  end

  // read address
  logic              rd_active;
  logic [7:0]        rd_count;
  logic [WORD_W-1:0] rd_ptr;
  logic [1:0]        rd_offset;

  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      rd_active <= 1'b0;
      rd_count <= '0;
      rd_ptr <= '0;
      rd_offset <= '0;
    end else if (start_smp) begin
      rd_active <= 1'b1;
      rd_count <= '0;
      rd_ptr <= pos_smp[POS_W-1:2];
      rd_offset <= pos_smp[1:0];
    end else if (rd_active) begin
      rd_active <= (rd_count != 8'd255);
      rd_count <= rd_count + 8'd1;
      rd_ptr <= rd_ptr + WORD_W'(1);
    end
  end

  // words w and w+1 sit in opposite banks
  logic [ADDR_W-1:0] even_addr;
  logic [ADDR_W-1:0] odd_addr;

  assign odd_addr = rd_ptr[WORD_W-1:1];
  assign even_addr = rd_ptr[WORD_W-1:1] + ADDR_W'(rd_ptr[0]);

  // one bank per step
  // From one word to the next only the bank that holds the word after the pointer is read, the
  // even bank for an odd pointer and the odd bank for an even one. The word at the pointer came
  // in the cycle before, and the first cycle of a read fetches both.
  logic rd_first;
  logic even_read;
  logic odd_read;

  assign rd_first = rd_count == 8'd0;
  assign even_read = rd_active && (rd_first || rd_ptr[0]);
  assign odd_read = rd_active && (rd_first || !rd_ptr[0]);

  // memories
  logic [31:0] even_dout;
  logic [31:0] odd_dout;
  logic        even_write;
  logic        odd_write;

  assign even_write = ~wr_word[0];
  assign odd_write = wr_word[0];

  mrc_sram_2p u_bank0 (
    .clk     (clk_half),
    .wr_en   (even_write),
    .wr_addr (wr_word[WORD_W-1:1]),
    .wr_data (pack_word),
    .rd_en   (even_read),
    .rd_addr (even_addr),
    .rd_data (even_dout)
  );

  mrc_sram_2p u_bank1 (
    .clk     (clk_half),
    .wr_en   (odd_write),
    .wr_addr (wr_word[WORD_W-1:1]),
    .wr_data (pack_word),
    .rd_en   (odd_read),
    .rd_addr (odd_addr),
    .rd_data (odd_dout)
  );

  // memory read cycle
  logic       issue_valid;
  logic       issue_first;
  logic       issue_swap;
  logic [1:0] issue_offset;

  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_first <= 1'b0;
      issue_swap <= 1'b0;
      issue_offset <= '0;
    end else begin
      issue_valid <= rd_active;
      issue_first <= rd_first;
      issue_swap <= rd_ptr[0];
      issue_offset <= rd_offset;
    end
  end

  // memory output registers, words w and w + 1
  // After the first cycle the word read is w + 1, and word w moves over from next_q. Both load
  // only behind a read, so a bank's output is never taken in a cycle that did not read it.
  logic [31:0] pointer_dout;
  logic [31:0] following_dout;
  logic        clk_fetch;
  logic [31:0] first_q;
  logic [31:0] next_q;
  logic        fetch_valid;
  logic [1:0]  fetch_offset;

  assign pointer_dout = issue_swap ? odd_dout : even_dout;
  assign following_dout = issue_swap ? even_dout : odd_dout;

  mrc_clock_gate u_gate_fetch (
    .clk         (clk_half),
    .enable      (issue_valid || !rst_n),
    .test_enable (scan_en),
    .gclk        (clk_fetch)
  );

  always_ff @(posedge clk_fetch or negedge rst_n) begin
    if (!rst_n) begin
      first_q <= '0;
      next_q <= '0;
    end else begin
      first_q <= issue_first ? pointer_dout : next_q;
      next_q <= following_dout;
    end
  end

  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_offset <= '0;
    end else begin
      fetch_valid <= issue_valid;
      fetch_offset <= issue_offset;
    end
  end

  // symbol alignment
  logic [55:0] word_pair;
  logic [31:0] aligned;

  assign word_pair = {next_q[23:0], first_q};

  always_comb begin
    case (fetch_offset)
      2'd0: aligned = word_pair[31:0];
      2'd1: aligned = word_pair[39:8];
      2'd2: aligned = word_pair[47:16];
      default: aligned = word_pair[55:24];
    endcase
  end

  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_word <= '0;
    end else begin
      rd_valid <= fetch_valid;
      rd_word <= aligned;
    end
  end

  // crossing checks
  phase_matches_clock: assert property (@(posedge clk_smp) disable iff (rst_n !== 1'b1 || !rst_n_seen) half_phase == clk_half);

  pack_word_held: assert property (@(posedge clk_smp) disable iff (rst_n !== 1'b1 || !rst_n_seen) !$stable(pack_word) |-> !half_phase);

  start_smp_held: assert property (@(posedge clk_smp) disable iff (rst_n !== 1'b1 || !rst_n_seen) !$stable(start_smp) |-> !half_phase);

  rd_start_aligned: assert property (@(posedge clk_smp) disable iff (rst_n !== 1'b1 || !rst_n_seen) $rose(rd_start) |-> half_phase);

  rd_start_held: assert property (@(posedge clk_smp) disable iff (rst_n !== 1'b1 || !rst_n_seen) $fell(rd_start) |-> $past(rd_start, 2) && !$past(rd_start, 3));

  pos_smp_loaded: assert property (@(posedge clk_smp) disable iff (rst_n !== 1'b1 || !rst_n_seen) start_smp |-> pos_smp == $past(rd_pos));

  rd_pos_held: assert property (@(posedge clk_smp) disable iff (rst_n !== 1'b1 || !rst_n_seen) (rd_start && $past(rd_start)) || $fell(rd_start) |-> $stable(rd_pos));

endmodule
