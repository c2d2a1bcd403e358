`timescale 1ns/1ps
module status_reset_tb;

  localparam int STIM_DEPTH = 1 << 16;
  localparam int RESET_SMP_CYCLES = 16;
  localparam int RESET_HCLK_CYCLES = 4;
  localparam int HRESETN_SMP_CYCLES = 8;
  localparam int REPORT_LIMIT = 40;
  localparam int POS_W = mrc_pkg::POS_W;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_THRESH = 12'h008;
  localparam logic [11:0] ADDR_FLYWHEEL = 12'h00C;
  localparam logic [11:0] ADDR_SMOOTH = 12'h010;
  localparam logic [11:0] ADDR_QSHIFT = 12'h014;
  localparam logic [11:0] ADDR_DELAY0 = 12'h020;
  localparam logic [11:0] ADDR_STATUS = 12'h100;
  localparam logic [11:0] ADDR_FRAMES_READ = 12'h104;
  localparam logic [11:0] ADDR_MARKER0 = 12'h120;

  // FRAMES_READ and STATUS twice in every sweep of the ten registers
  localparam logic [11:0] READ_ORDER [12] = '{
    12'h104, 12'h100, 12'h110, 12'h114, 12'h118, 12'h11C,
    12'h104, 12'h100, 12'h120, 12'h124, 12'h128, 12'h12C
  };

  // ports
  logic        clk_smp = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic [63:0] fe_bus = '0;
  logic        dec_ready = 1'b1;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [2:0]  ahb_hburst = 3'd0;
  logic [3:0]  ahb_hprot = 4'b0011;
  logic        ahb_hmastlock = 1'b0;
  logic        ahb_hready = 1'b1;
  logic [31:0] ahb_hwdata = '0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;

  wire        dec_clk;
  wire [23:0] dec_llr;
  wire        dec_valid;
  wire        dec_sob;
  wire [31:0] ahb_hrdata;
  wire        ahb_hreadyout;
  wire        ahb_hresp;
  wire [7:0]  scan_out;

  oronsay_mrc dut (
    .clk_smp       (clk_smp),
    .rst_n         (rst_n),
    .fe0_data      (fe_bus[15:0]),
    .fe1_data      (fe_bus[31:16]),
    .fe2_data      (fe_bus[47:32]),
    .fe3_data      (fe_bus[63:48]),
    .dec_clk       (dec_clk),
    .dec_llr       (dec_llr),
    .dec_valid     (dec_valid),
    .dec_sob       (dec_sob),
    .dec_ready     (dec_ready),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run settings
  string   case_name = mrc_pkg::D2K ? "d2k_workload" : "workload";
  realtime smp_period = 6.667;
  realtime hclk_period = 20.0;
  int      phases = 4;
  int      misses = 0;
  int      round = 0;
  int      round_misses = 0;

  function automatic void miss(string message);
    misses++;
    round_misses++;
    if (misses <= REPORT_LIMIT)
      $display("MISS %0.3f ns, round %0d: %s", $realtime, round, message);
  endfunction

  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value))
      smp_period = value;
    if ($value$plusargs("hclk_ns=%f", value))
      hclk_period = value;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("phases=%d", phases));
  end

  // case data
  logic [63:0] stim_mem [0:STIM_DEPTH-1];
  logic [31:0] params [0:31];
  int          stim_lines = 0;

  // ends the run at once
  task automatic give_up(string message);
    miss(message);
    $display("status reset: FAIL, %0d misses", misses);
    $error("status reset: FAIL");
    $finish;
  endtask

  task automatic load_case();
    string folder;
    int    handle;
    folder = {"tests/cases/", case_name};
    handle = $fopen({folder, "/params.hex"}, "r");
    if (handle == 0)
      give_up({"no case ", folder});
    $fclose(handle);
    for (int i = 0; i < 32; i++)
      params[i] = '0;
    $readmemh({folder, "/params.hex"}, params);
    stim_lines = int'(params[0]);
    if (stim_lines > STIM_DEPTH || params[11] < 4 || params[20] != 0)
      give_up($sformatf("case %s not usable: %0d stimulus lines, %0d frames read, timed writes %0s", case_name,
                        stim_lines, params[11], params[20] != 0 ? "given" : "none"));
    $readmemh({folder, "/stim.hex"}, stim_mem);
  endtask

  // clocks
  // Each round stretches one low phase of hclk, so that the rounds meet the frame decisions
  // at different hclk phases even where hclk is close to a multiple of clk_smp.
  realtime hclk_stretch = 0.0;
  realtime hclk_rises [$];

  initial begin
    #0.001;
    forever begin
      #(smp_period / 2.0);
      clk_smp = !clk_smp;
    end
  end

  initial begin
    #3.1;
    forever begin
      #(hclk_period / 2.0);
      hclk = 1'b1;
      #(hclk_period / 2.0);
      hclk = 1'b0;
      if (hclk_stretch > 0.0) begin
        #(hclk_stretch);
        hclk_stretch = 0.0;
      end
    end
  end

  always @(posedge hclk) begin
    hclk_rises.push_back($realtime);
  end

  // index of the first hclk rise strictly after time t, or the count so far if none yet
  function automatic int rise_after(realtime t);
    int index;
    index = hclk_rises.size();
    while (index > 0 && hclk_rises[index - 1] > t + 0.0005)
      index--;
    return index;
  endfunction

  // front-end stimulus, line i at edge e(i+1) = a1 + 3 + i
  logic traffic = 1'b0;
  int   since_release = 0;

  always @(posedge clk_smp) begin
    if (traffic && rst_n) begin
      since_release++;
      if (since_release >= 3) begin
        if (since_release - 3 < stim_lines)
          fe_bus <= stim_mem[since_release - 3];
        else
          fe_bus <= '0;
      end
    end
  end

  // sample-side status, as a copy on the next clk_smp edge would take it
  typedef struct packed {
    logic               in_reset;
    logic [7:0]         lock_state;
    logic               running;
    logic [31:0]        frames_read;
    logic [47:0]        weight;
    logic [4*POS_W-1:0] marker_pos;
  } entry_t;

  entry_t  history [$];
  logic    recording = 1'b0;
  int      reset_entry = -1;
  int      release_entry = -1;
  realtime smp_reset_fall = -1.0;
  realtime smp_reset_rise = -1.0;
  realtime rst_fall = 0.0;
  realtime rst_rise = 0.0;
  int      assert_entry = 0;

  always @(negedge clk_smp) begin
    if (recording) begin
      entry_t entry;
      entry.in_reset = !dut.rst_smp_n;
      entry.lock_state = dut.u_ahb.lock_state;
      entry.running = dut.u_ahb.running;
      entry.frames_read = dut.u_ahb.frames_read;
      entry.weight = dut.u_ahb.weight;
      entry.marker_pos = dut.u_ahb.marker_pos;
      if ($isunknown(entry))
        miss($sformatf("status at the sample side has unknown bits: %h", entry));
      if (history.size() > 0 && entry.in_reset && !history[history.size() - 1].in_reset)
        reset_entry = history.size();
      if (history.size() > 0 && !entry.in_reset && history[history.size() - 1].in_reset)
        release_entry = history.size();
      history.push_back(entry);
    end
  end

  always @(negedge dut.rst_smp_n) begin
    smp_reset_fall = $realtime;
  end

  always @(posedge dut.rst_smp_n) begin
    smp_reset_rise = $realtime;
  end

  // the sample logic has entered reset since rst_n fell, and has left it since rst_n rose
  function automatic logic smp_reset_entered();
    return reset_entry >= assert_entry && smp_reset_fall >= rst_fall;
  endfunction

  function automatic logic smp_reset_left();
    return rst_n && smp_reset_entered() && smp_reset_rise > rst_rise && release_entry > reset_entry;
  endfunction

  // STATUS.smp_reset reads 1 from the third hclk edge after the sample logic enters reset
  // until the second after it leaves
  function automatic logic smp_reset_due(int rise);
    if (!smp_reset_entered() || rise < rise_after(smp_reset_fall) + 2)
      return 1'b0;
    if (smp_reset_left() && rise >= rise_after(smp_reset_rise) + 1)
      return 1'b0;
    return 1'b1;
  endfunction

  // registers against one entry
  function automatic string register_name(logic [11:0] address);
    case (address)
      ADDR_STATUS: return "STATUS";
      ADDR_FRAMES_READ: return "FRAMES_READ";
      default: return $sformatf("%s%0d", address >= ADDR_MARKER0 ? "MARKER" : "WEIGHT", address[3:2]);
    endcase
  endfunction

  function automatic logic [31:0] unused_bits(logic [11:0] address);
    case (address)
      ADDR_STATUS: return 32'hFFFF_00FC;
      ADDR_FRAMES_READ: return 32'h0;
      default: return address >= ADDR_MARKER0 ? ~((32'd1 << POS_W) - 32'd1) : 32'hFFFF_F000;
    endcase
  endfunction

  // STATUS bit 0 is live and is checked on its own
  function automatic logic [31:0] register_value(entry_t entry, logic [11:0] address);
    case (address)
      ADDR_STATUS: return {16'd0, entry.lock_state, 6'd0, entry.running, 1'b0};
      ADDR_FRAMES_READ: return entry.frames_read;
      default:
        if (address >= ADDR_MARKER0)
          return 32'(entry.marker_pos[address[3:2] * POS_W +: POS_W]);
        else
          return 32'(entry.weight[address[3:2] * 12 +: 12]);
    endcase
  endfunction

  function automatic logic field_match(entry_t entry, logic [11:0] address, logic [31:0] value);
    if (address == ADDR_STATUS)
      value[0] = 1'b0;
    return register_value(entry, address) === value;
  endfunction

  // reads and their copies
  // Every read comes from one copy, which took one entry. candidates holds the entries that
  // agree with every read since the copy last changed. A read that agrees with none of them
  // shows a newer copy, which took a later entry of the pool in force: this round's entries
  // while it runs, those before the sample logic entered reset while rst_n holds the copy,
  // and those after it left reset for the copy that follows.
  typedef enum {START, RUN, HELD} phase_t;

  phase_t  phase = START;
  int      candidates [$];
  int      round_low = 0;
  logic    frames_armed = 1'b0;
  realtime post_deadline = 0.0;
  int      held_reads = 0;
  int      held_copies = 0;
  int      held_registers = 0;
  realtime copy_after_reset = -1.0;
  int      total_held_reads = 0;
  int      rounds_with_copy = 0;

  function automatic void search(int low, int high, logic [11:0] address, logic [31:0] value,
                                 ref int found [$]);
    found.delete();
    for (int i = (low < 0 ? 0 : low); i < high; i++)
      if (!history[i].in_reset && field_match(history[i], address, value))
        found.push_back(i);
  endfunction

  function automatic logic narrow(logic [11:0] address, logic [31:0] value);
    int kept [$];
    foreach (candidates[i])
      if (field_match(history[candidates[i]], address, value))
        kept.push_back(candidates[i]);
    if (kept.size() == 0)
      return 1'b0;
    candidates = kept;
    return 1'b1;
  endfunction

  function automatic int floor_entry();
    int lowest [$];
    if (candidates.size() == 0)
      return round_low - 1;
    lowest = candidates.min();
    return lowest[0];
  endfunction

  function automatic void take_copy_after_reset(logic [11:0] address, logic [31:0] value, int rise);
    int found [$];
    search(release_entry, history.size(), address, value, found);
    if (found.size() == 0) begin
      miss($sformatf("%s read %08h after rst_n, not from a copy taken after it", register_name(address), value));
      return;
    end
    candidates = found;
    round_low = release_entry;
    copy_after_reset = hclk_rises[rise];
    phase = RUN;
  endfunction

  function automatic void count_held(logic [11:0] address);
    held_reads++;
    if (address == ADDR_STATUS)
      held_registers |= 1 << 8;
    else if (address == ADDR_FRAMES_READ)
      held_registers |= 1 << 9;
    else
      held_registers |= 1 << (address[4] * 4 + address[3:2]);
  endfunction

  function automatic void check_read(logic [11:0] address, logic [31:0] value, int rise);
    string   name;
    realtime start;
    int      found [$];

    name = register_name(address);
    start = hclk_rises[rise];
    if ($isunknown(value)) begin
      miss($sformatf("%s read %08h, unknown bits", name, value));
      return;
    end
    if ((value & unused_bits(address)) != 0)
      miss($sformatf("%s read %08h, unused bits set", name, value));

    case (phase)
      START: begin
        if (release_entry >= 0 && start >= post_deadline)
          take_copy_after_reset(address, value, rise);
      end

      RUN: begin
        if (!narrow(address, value)) begin
          search(floor_entry() + 1, history.size(), address, value, found);
          if (found.size() == 0)
            miss($sformatf("%s read %08h, not from one copy of the sample side", name, value));
          else
            candidates = found;
        end
        if (address == ADDR_FRAMES_READ && value >= 3)
          frames_armed = 1'b1;
      end

      HELD: begin
        if (address == ADDR_STATUS && smp_reset_due(rise) && value[0] !== 1'b1)
          miss($sformatf("STATUS read %08h during rst_n, smp_reset clear", value));

        // The copy after rst_n cannot land before the third hclk edge after the sample logic
        // leaves reset, and must have landed by the deadline.
        if (smp_reset_left() && start >= post_deadline) begin
          take_copy_after_reset(address, value, rise);
          return;
        end
        if (narrow(address, value)) begin
          count_held(address);
          if (address == ADDR_FRAMES_READ && value < 3)
            miss($sformatf("FRAMES_READ read %0d during rst_n, below 3", value));
          return;
        end
        search(floor_entry() + 1, smp_reset_entered() ? reset_entry : history.size(), address, value, found);
        if (found.size() > 0) begin
          candidates = found;
          held_copies++;
          count_held(address);
          return;
        end
        if (smp_reset_left() && rise >= rise_after(smp_reset_rise) + 2) begin
          take_copy_after_reset(address, value, rise);
          return;
        end
        count_held(address);
        miss($sformatf("%s read %08h during rst_n, not from a copy taken before it", name, value));
      end
    endcase
  endfunction

  // back-to-back reads on every hclk cycle
  // The address is driven on the falling edge, and the data of the transfer before it is read
  // there, in the middle of its data phase.
  logic reading = 1'b0;

  initial begin
    logic [11:0] data_address;
    logic        data_phase;
    int          slot;
    data_phase = 1'b0;
    slot = 0;
    wait (reading);
    forever begin
      @(negedge hclk);
      if (data_phase)
        check_read(data_address, ahb_hrdata, hclk_rises.size() - 1);
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_hwrite = 1'b0;
      ahb_hsize = 3'd2;
      ahb_haddr = READ_ORDER[slot];
      data_address = READ_ORDER[slot];
      data_phase = 1'b1;
      slot = (slot + 1) % 12;
    end
  end

  always @(posedge hclk) begin
    if (hresetn === 1'b1 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      miss($sformatf("ahb_hreadyout %b, ahb_hresp %b", ahb_hreadyout, ahb_hresp));
  end

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_haddr = '0;
    ahb_hwdata = data;
    @(posedge hclk);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    @(negedge hclk);
    data = ahb_hrdata;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = '0;
    @(posedge hclk);
  endtask

  // resets
  task automatic assert_rst();
    rst_n = 1'b0;
    rst_fall = $realtime;
    assert_entry = history.size();
    traffic = 1'b0;
    fe_bus = '0;
  endtask

  // held for its minimum length, then released on a falling clk_smp edge, so that the next
  // rising edge is a1 and the sample logic leaves reset on e0 = a1 + 2
  task automatic release_rst();
    repeat (RESET_SMP_CYCLES) @(negedge clk_smp);
    while ($realtime - rst_fall < real'(RESET_HCLK_CYCLES) * hclk_period)
      @(negedge clk_smp);
    post_deadline = $realtime + 8.5 * smp_period + 4.0 * hclk_period;
    since_release = 0;
    traffic = 1'b1;
    rst_n = 1'b1;
    rst_rise = $realtime;
  endtask

  task automatic report_round(int offset);
    $display("round %0d: offset %0d, rst_n %0.3f to %0.3f ns, ", round, offset, rst_fall, rst_rise,
             "%0d reads during rst_n of %0d registers, ", held_reads, $countones(held_registers),
             "%0d copies landed, copy after rst_n read from %0.3f ns, ", held_copies, copy_after_reset,
             "%0d misses", round_misses);
    total_held_reads += held_reads;
    if (held_copies > 0)
      rounds_with_copy++;
  endtask

  initial begin
    int          offset;
    logic [31:0] id;
    load_case();

    // both resets, then the case's configuration while rst_n is low
    repeat (HRESETN_SMP_CYCLES) @(posedge clk_smp);
    repeat (RESET_HCLK_CYCLES) @(posedge hclk);
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    ahb_write(ADDR_CTRL, params[2]);
    ahb_write(ADDR_THRESH, params[3]);
    ahb_write(ADDR_FLYWHEEL, params[4]);
    ahb_write(ADDR_SMOOTH, params[5]);
    ahb_write(ADDR_QSHIFT, params[6]);
    for (int k = 0; k < 4; k++)
      ahb_write(ADDR_DELAY0 + 12'(4 * k), params[7 + k]);
    ahb_read(ADDR_ID, id);
    $display("status reset: ID %08h", id);
    reading = 1'b1;
    recording = 1'b1;
    @(negedge clk_smp);
    release_rst();

    for (int r = 0; r < 3 * phases; r++) begin
      offset = r / phases;

      fork
        begin
          wait (phase == RUN);
          hclk_stretch = hclk_period / real'(phases);
          wait (frames_armed);
          do
            @(negedge clk_smp);
          while (dut.u_align.frame_tick !== 1'b1);
        end
        begin
          #(real'(stim_lines + 2000) * smp_period);
          give_up($sformatf("FRAMES_READ below 3 or no frame decision after %0d clk_smp cycles", stim_lines + 2000));
        end
      join_any
      disable fork;

      // rst_n from the clk_smp cycle in which frame_tick is high
      repeat (offset) @(negedge clk_smp);
      round = r + 1;
      held_reads = 0;
      held_copies = 0;
      held_registers = 0;
      copy_after_reset = -1.0;
      round_misses = 0;
      phase = HELD;
      frames_armed = 1'b0;
      assert_rst();
      release_rst();

      fork
        wait (phase == RUN);
        begin
          #(post_deadline - $realtime + 40.0 * hclk_period);
          give_up("no copy after rst_n was read");
        end
      join_any
      disable fork;
      report_round(offset);
    end

    repeat (24) @(posedge hclk);
    $display("status reset: hclk %0.3f ns, clk_smp %0.3f ns, case %s, ", hclk_period, smp_period, case_name,
             "%0d rounds, %0d reads during rst_n, ", round, total_held_reads,
             "%0d rounds with a copy landing in rst_n", rounds_with_copy);
    if (misses == 0) begin
      $display("status reset: PASS");
    end else begin
      $display("status reset: FAIL, %0d misses", misses);
      $error("status reset: FAIL");
    end
    $finish;
  end

endmodule
