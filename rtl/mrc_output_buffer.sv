module mrc_output_buffer (
  input  logic        clk_half,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ob_valid,
  input  logic        ob_sob,
  input  logic [23:0] ob_data,
  output logic        dec_valid,
  output logic        dec_sob,
  output logic [23:0] dec_llr,
  input  logic        dec_ready,
  output logic [31:0] blocks_dropped
);

  // checks start at the first reset, because the state is random at power-up
  bit rst_n_seen = 1'b0;

  always @(negedge rst_n) begin
    rst_n_seen <= 1'b1;
  end

  localparam logic [9:0] READ_CREDIT = 10'd7;
  localparam int QUEUE_DEPTH = 6;

  // word indices count modulo 1024 and a word lives in ring slot index mod 512,
  // so the difference of two indices tells a full ring from an empty one.

  // input register
  logic        in_valid;
  logic        in_sob;
  logic [23:0] in_data;

  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_sob <= 1'b0;
      in_data <= '0;
    end else begin
      in_valid <= ob_valid;
      in_sob <= ob_sob;
      in_data <= ob_data;
    end
  end

  // block admission
  // held counts every word accepted and not yet transferred, wherever it is.
  // a word that finds 512 held drops its block: the write index returns to
  // the block's first word and the rest of the block is discarded.
  logic [9:0] write_index;
  logic [9:0] block_start;
  logic [9:0] transfer_index;
  logic       discarding;
  logic [9:0] held;
  logic       ring_full;
  logic       admit;
  logic       accept;
  logic       drop;
  logic [9:0] start_now;
  logic [9:0] write_index_next;

  assign held = write_index - transfer_index;
  assign ring_full = held[9];
  assign admit = in_valid & (in_sob | ~discarding);
  assign accept = admit & ~ring_full;
  assign drop = admit & ring_full;
  assign start_now = in_sob ? write_index : block_start;
  assign write_index_next = drop ? start_now : write_index + {9'd0, accept};

  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      discarding <= 1'b0;
    end else begin
      write_index <= write_index_next;
      if (admit) begin
        discarding <= drop;
      end
    end
  end

  // block start and dropped block count
  // A gate of a bank with a reset also opens while rst_n is low, so the bank takes the reset on
  // every edge, as on a free clock.
  logic block_enable;
  logic clk_block;
  logic clk_drop;

  assign block_enable = in_valid && in_sob;

  mrc_clock_gate u_gate_block (
    .clk         (clk_half),
    .enable      (block_enable || !rst_n),
    .test_enable (scan_en),
    .gclk        (clk_block)
  );

  always_ff @(posedge clk_block or negedge rst_n) begin
    if (!rst_n) begin
      block_start <= '0;
    end else begin
      block_start <= write_index;
    end
  end

  mrc_clock_gate u_gate_drop (
    .clk         (clk_half),
    .enable      (drop || !rst_n),
    .test_enable (scan_en),
    .gclk        (clk_drop)
  );

  always_ff @(posedge clk_drop or negedge rst_n) begin
    if (!rst_n) begin
      blocks_dropped <= '0;
    end else begin
      blocks_dropped <= blocks_dropped + 32'd1;
    end
  end

  // write and read cycles
  // a word waits in hold for one cycle and is then written with the word that
  // follows it, so write cycles never come back to back and every cycle
  // without a write reads. The hold word is dropped with its block unless the
  // dropping word starts a new block.
  logic        hold_valid;
  logic [24:0] hold_word;
  logic        hold_keep;
  logic [9:0]  hold_index;
  logic        write_cycle;

  assign write_cycle = hold_valid;
  assign hold_keep = hold_valid & ~(drop & ~in_sob);
  assign hold_index = write_index - 10'd1;

  logic        hold_load;
  logic        clk_hold;

  assign hold_load = ~write_cycle & accept;

  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= hold_load;
    end
  end

  // D2K loads the hold word through a gate on its load and drops the enable mux. The grade keeps
  // the free clock and the mux of its released netlists.
  if (mrc_pkg::D2K) begin : g_hold_gated
    mrc_clock_gate u_gate_hold (
      .clk         (clk_half),
      .enable      (hold_load || !rst_n),
      .test_enable (scan_en),
      .gclk        (clk_hold)
    );
  end else begin : g_hold_free
    assign clk_hold = clk_half;
  end

  always_ff @(posedge clk_hold or negedge rst_n) begin
    if (!rst_n) begin
      hold_word <= '0;
    end else if (mrc_pkg::D2K || hold_load) begin
      hold_word <= {in_sob, in_data};
    end
  end

  // readable limit
  // a word becomes readable once it sits in the bank registers, because its
  // write reaches the SRAM one edge before any read that can follow.
  logic [9:0] readable_end;

  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      readable_end <= '0;
    end else if (write_cycle || drop) begin
      readable_end <= write_index_next;
    end
  end

  // read issue
  // reads stop once READ_CREDIT words are in flight, queued or at the port.
  logic [9:0] read_index;
  logic [9:0] second_index;
  logic [9:0] readable;
  logic [9:0] issued;
  logic       read_one;
  logic       read_two;

  assign second_index = read_index + 10'd1;
  assign readable = readable_end - read_index;
  assign issued = read_index - transfer_index;
  assign read_one = ~write_cycle & (readable != 10'd0) & (issued < READ_CREDIT);
  assign read_two = read_one & (readable > 10'd1) & (issued < READ_CREDIT - 10'd1);

  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      read_index <= '0;
    end else begin
      read_index <= read_index + {8'd0, read_two, read_one & ~read_two};
    end
  end

  // bank registers
  logic [1:0]  sram_enable;
  logic [1:0]  sram_write;
  logic [7:0]  sram_address [2];
  logic [31:0] sram_wdata [2];
  logic [31:0] sram_rdata [2];

  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= '0;
      sram_write <= '0;
      sram_address[0] <= '0;
      sram_address[1] <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (write_cycle) begin
          if (write_index[0] == bank) begin
            sram_enable[bank] <= accept;
            sram_write[bank] <= accept;
            sram_address[bank] <= write_index[8:1];
          end else begin
            sram_enable[bank] <= hold_keep;
            sram_write[bank] <= hold_keep;
            sram_address[bank] <= hold_index[8:1];
          end
        end else begin
          sram_write[bank] <= 1'b0;
          if (read_index[0] == bank) begin
            sram_enable[bank] <= read_one;
            sram_address[bank] <= read_index[8:1];
          end else begin
            sram_enable[bank] <= read_two;
            sram_address[bank] <= second_index[8:1];
          end
        end
      end
    end
  end

  // write data, loaded in write cycles only
  logic clk_write;

  mrc_clock_gate u_gate_write (
    .clk         (clk_half),
    .enable      (write_cycle || !rst_n),
    .test_enable (scan_en),
    .gclk        (clk_write)
  );

  always_ff @(posedge clk_write or negedge rst_n) begin
    if (!rst_n) begin
      sram_wdata[0] <= '0;
      sram_wdata[1] <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (write_index[0] == bank) begin
          sram_wdata[bank] <= {7'd0, in_sob, in_data};
        end else begin
          sram_wdata[bank] <= {7'd0, hold_word};
        end
      end
    end
  end

  mrc_sram_1p256x32 u_bank0 (
    .clk   (clk_half),
    .en    (sram_enable[0]),
    .we    (sram_write[0]),
    .addr  (sram_address[0]),
    .wdata (sram_wdata[0]),
    .rdata (sram_rdata[0])
  );

  mrc_sram_1p256x32 u_bank1 (
    .clk   (clk_half),
    .en    (sram_enable[1]),
    .we    (sram_write[1]),
    .addr  (sram_address[1]),
    .wdata (sram_wdata[1]),
    .rdata (sram_rdata[1])
  );

  // read return
  // SRAM data is valid 5.32 ns after the read edge at the slow corner, so it
  // goes into plain registers before any logic sees it.
  logic [1:0]  issue_count;
  logic        issue_first;
  logic [1:0]  fetch_count;
  logic        fetch_first;
  logic [1:0]  capture_count;
  logic        capture_first;
  logic [24:0] capture_word [2];

  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      issue_count <= '0;
      issue_first <= 1'b0;
      fetch_count <= '0;
      fetch_first <= 1'b0;
      capture_count <= '0;
      capture_first <= 1'b0;
    end else begin
      issue_count <= {read_two, read_one & ~read_two};
      issue_first <= read_index[0];
      fetch_count <= issue_count;
      fetch_first <= issue_first;
      capture_count <= fetch_count;
      capture_first <= fetch_first;
    end
  end

  // capture clock
  // D2K captures only after a read of either bank. A capture is read only while capture_count
  // is not zero, which is fetch_count one edge later, so the gate opens on fetch_count.
  logic clk_capture;

  if (mrc_pkg::D2K) begin : g_capture_gated
    mrc_clock_gate u_gate_capture (
      .clk         (clk_half),
      .enable      (fetch_count != 2'd0),
      .test_enable (scan_en),
      .gclk        (clk_capture)
    );
  end else begin : g_capture_free
    assign clk_capture = clk_half;
  end

  always_ff @(posedge clk_capture) begin
    capture_word[0] <= sram_rdata[0][24:0];
    capture_word[1] <= sram_rdata[1][24:0];
  end

  capture_loaded: assert property (@(posedge clk_half) disable iff (rst_n !== 1'b1 || !rst_n_seen) capture_count != 2'd0 |-> capture_word[0] === $past(sram_rdata[0][24:0]) && capture_word[1] === $past(sram_rdata[1][24:0]));

  // read queue
  logic [24:0] queue_word [QUEUE_DEPTH];
  logic [2:0]  queue_head;
  logic [2:0]  queue_tail;
  logic [2:0]  queue_tail_second;
  logic [2:0]  queue_count;
  logic [24:0] push_first;
  logic [24:0] push_second;
  logic [24:0] queue_front;
  logic        pop;

  function automatic logic [2:0] queue_step(input logic [2:0] position);
    queue_step = (position == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : position + 3'd1;
  endfunction

  assign push_first = capture_word[capture_first];
  assign push_second = capture_word[~capture_first];
  assign queue_tail_second = queue_step(queue_tail);
  assign pop = (queue_count != 3'd0) & (~dec_valid | dec_ready);

  always_comb begin
    queue_front = queue_word[0];
    for (int entry = 1; entry < QUEUE_DEPTH; entry++) begin
      if (queue_head == entry) begin
        queue_front = queue_word[entry];
      end
    end
  end

  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + {1'b0, capture_count} - {2'd0, pop};
      if (capture_count == 2'd1) begin
        queue_tail <= queue_tail_second;
      end else if (capture_count == 2'd2) begin
        queue_tail <= queue_step(queue_tail_second);
      end
      if (pop) begin
        queue_head <= queue_step(queue_head);
      end
    end
  end

  // queue entries, each on the gate of its own pushes
  // Each entry is a register of its own block and the array only reads them, because an array
  // written on several clocks is taken as a memory.
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    logic        push_here;
    logic        clk_entry;
    logic [24:0] entry_word;

    assign push_here = (capture_count != 2'd0 && queue_tail == entry) || (capture_count == 2'd2 && queue_tail_second == entry);

    mrc_clock_gate u_gate_entry (
      .clk         (clk_half),
      .enable      (push_here),
      .test_enable (scan_en),
      .gclk        (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      if (queue_tail == entry) begin
        entry_word <= push_first;
      end else begin
        entry_word <= push_second;
      end
    end

    assign queue_word[entry] = entry_word;
  end

  // decoder port
  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_sob <= 1'b0;
      dec_llr <= '0;
      transfer_index <= '0;
    end else begin
      if (!dec_valid || dec_ready) begin
        dec_valid <= pop;
      end
      if (pop) begin
        dec_sob <= queue_front[24];
        dec_llr <= queue_front[23:0];
      end
      if (dec_valid && dec_ready) begin
        transfer_index <= transfer_index + 10'd1;
      end
    end
  end

  assert property (@(posedge clk_half) disable iff (rst_n !== 1'b1 || !rst_n_seen) held <= 10'd512);
  assert property (@(posedge clk_half) disable iff (rst_n !== 1'b1 || !rst_n_seen) readable <= 10'd512);
  assert property (@(posedge clk_half) disable iff (rst_n !== 1'b1 || !rst_n_seen) issued <= READ_CREDIT);
  assert property (@(posedge clk_half) disable iff (rst_n !== 1'b1 || !rst_n_seen) queue_count <= 3'(QUEUE_DEPTH));

endmodule
