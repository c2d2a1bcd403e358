`timescale 1ns/1ps

module oronsay_mrc_d2k_tb;

  localparam int STIM_DEPTH = 1 << 18;
  localparam int READY_DEPTH = 1 << 18;
  localparam int EXPECT_DEPTH = 1 << 17;
  localparam int BLOCK_WORDS = 256;
  localparam int FRAME_SYMBOLS = 1056;

  // clk_smp edges from the weight load (rd_start rise - 7) to the dec_clk edge that shows the
  // block's first word with the output buffer empty: rd_start to H0 2, LAT_RD 4, LAT_CMB 2 and
  // LAT_OUT 8 clk_half cycles
  localparam int LOAD_TO_PORT_EDGES = 7 + 2 + 2 * (4 + 2 + 8);
  // weight load 368 symbols after the latest marker, plus up to one clk_half cycle
  localparam int LOAD_AFTER_MARKER_MIN = 184;
  localparam int LOAD_AFTER_MARKER_MAX = 186;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_THRESH = 12'h008;
  localparam logic [11:0] ADDR_FLYWHEEL = 12'h00C;
  localparam logic [11:0] ADDR_SMOOTH = 12'h010;
  localparam logic [11:0] ADDR_QSHIFT = 12'h014;
  localparam logic [11:0] ADDR_DELAY0 = 12'h020;
  localparam logic [11:0] ADDR_STATUS = 12'h100;
  localparam logic [11:0] ADDR_FRAMES_READ = 12'h104;
  localparam logic [11:0] ADDR_FRAMES_DROPPED = 12'h108;
  localparam logic [11:0] ADDR_BLOCKS_DROPPED = 12'h10C;
  localparam logic [11:0] ADDR_WEIGHT0 = 12'h110;
  localparam logic [11:0] ADDR_MARKER0 = 12'h120;
  localparam logic [31:0] ID_VALUE = 32'h4D52_4332;
  localparam logic [31:0] DELAY_MASK = 32'hFFF;

  // a timed write in params.hex keeps its register's offset above its model cycle
  localparam int WRITE_ADDRESS_SHIFT = 20;

  // clocks and ports
  logic clk_smp = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b0;
  logic [63:0] fe_bus = '0;
  logic dec_ready = 1'b1;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = '0;
  logic [3:0] ahb_hprot = 4'b0011;
  logic ahb_hmastlock = 1'b0;
  logic ahb_hready = 1'b1;
  logic [31:0] ahb_hwdata = '0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;

  wire dec_clk;
  wire [23:0] dec_llr;
  wire dec_valid;
  wire dec_sob;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [7:0] scan_out;

  oronsay_mrc dut (
    .clk_smp(clk_smp),
    .rst_n(rst_n),
    .fe0_data(fe_bus[15:0]),
    .fe1_data(fe_bus[31:16]),
    .fe2_data(fe_bus[47:32]),
    .fe3_data(fe_bus[63:48]),
    .dec_clk(dec_clk),
    .dec_llr(dec_llr),
    .dec_valid(dec_valid),
    .dec_sob(dec_sob),
    .dec_ready(dec_ready),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hmastlock(ahb_hmastlock),
    .ahb_hready(ahb_hready),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "workload";
  int unsigned seed = 1;
  realtime smp_period = 7.5;
  realtime hclk_period = 20.0;
  realtime hclk_offset = 0.0;
  int errors = 0;
  realtime deadline = 1.0e6;
  int corr_lags = 2;
  int latency_limit_qtr = 64;
  int ctrl_edge_shift = 1;
  int scan_reset = 1;

  // case data
  string case_name = "";
  string loaded_case = "";
  string traffic_case = "short";
  string copy_case = "short";
  logic [63:0] stim_mem [0:STIM_DEPTH-1];
  logic [3:0] ready_mem [0:READY_DEPTH-1];
  logic [27:0] expect_mem [0:EXPECT_DEPTH-1];
  logic [31:0] params [0:31];
  logic [63:0] frame_mem [0:1023];
  int frame_lines = 0;
  logic [79:0] weight_mem [0:1023];
  int weight_lines = 0;
  logic [12:0] marker_mem [0:3];
  logic [31:0] reset_mem [0:15];
  int reset_lines = 0;
  int stim_lines = 0;
  int ready_lines = 0;
  int expect_words = 0;

  function automatic int write_count();
    int count;
    count = 0;
    for (int i = 0; i < 6; i++)
      if (params[20 + 2 * i] != 0)
        count = i + 1;
    return count;
  endfunction

  // timeline since the last release of rst_n
  logic armed = 1'b0;
  int since_release = 0;
  int half_rises = 0;
  logic stim_done = 1'b0;
  realtime last_edge_time = 0.0;

  // decoder port monitor
  logic monitor_on = 1'b0;
  logic pending = 1'b0;
  logic [24:0] pending_word = '0;
  logic held_stalled = 1'b0;
  logic [24:0] held_word = '0;
  int words_received = 0;
  int words_since_reset = 0;
  logic compare_on = 1'b1;
  int mismatches = 0;
  int extra_words = 0;
  logic stream_ended = 1'b0;
  realtime last_rise = -1.0;
  realtime last_fall = -1.0;
  int divider_rises = 0;
  logic valid_cleared = 1'b0;
  logic seen_release = 1'b0;

  // block timing for the figures
  int block_first_rise = 0;
  logic block_stalled = 1'b0;
  logic stalled_before_block = 1'b1;
  logic port_was_empty = 1'b1;
  int slowest_block_cycles = 0;
  int complete_blocks = 0;
  int block_port_edge [0:1023];
  int block_count = 0;

  int run_latency_qtr = 0;
  logic latency_skip = 1'b0;

  logic hreset_seen = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 25)
      $display("BENCH FAIL %0.1f ns [%s] %s", $realtime, case_name, message);
  endfunction

  // plusargs and seed
  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value))
      smp_period = value;
    if ($value$plusargs("hclk_ns=%f", value))
      hclk_period = value;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("traffic=%s", traffic_case));
    void'($value$plusargs("copy=%s", copy_case));
    void'($value$plusargs("corr_lags=%d", corr_lags));
    void'($value$plusargs("latency_limit_qtr=%d", latency_limit_qtr));
    void'($value$plusargs("ctrl_edge_shift=%d", ctrl_edge_shift));
    void'($value$plusargs("scan_reset=%d", scan_reset));
    void'($urandom(seed));
    hclk_offset = real'($urandom_range(1000, 1)) * hclk_period / 1000.0;
  end

  // clocks
  // In the test modes each free clock stops at its next low phase and waits there, and the
  // tester's cycles drive clk_smp and hclk until it is released.
  logic tester_clocks = 1'b0;
  logic smp_parked = 1'b0;
  logic hclk_parked = 1'b0;

  initial begin
    #0.001;
    forever begin
      #(smp_period / 2.0);
      if (tester_clocks && !clk_smp) begin
        smp_parked = 1'b1;
        wait (!tester_clocks);
        smp_parked = 1'b0;
      end
      else begin
        clk_smp = ~clk_smp;
      end
    end
  end

  initial begin
    #0.001;
    #(hclk_offset);
    forever begin
      #(hclk_period / 2.0);
      if (tester_clocks && !hclk) begin
        hclk_parked = 1'b1;
        wait (!tester_clocks);
        hclk_parked = 1'b0;
      end
      else begin
        hclk = ~hclk;
      end
    end
  end

  // watchdog
  initial begin
    forever begin
      #10000;
      if ($realtime > deadline) begin
        fail("watchdog expired");
        $display("BENCH FAIL watchdog");
        $finish;
      end
    end
  end

  function automatic void extend_deadline(realtime span);
    deadline = $realtime + span;
  endfunction

  // front-end stimulus, line i present at edge e(i+1)
  always @(posedge clk_smp) begin
    if (armed && rst_n) begin
      since_release++;
      last_edge_time = $realtime;
      if (since_release >= 3) begin
        int line;
        line = since_release - 3;
        if (line < stim_lines) begin
          fe_bus <= stim_mem[line];
        end
        else begin
          fe_bus <= '0;
          stim_done = 1'b1;
        end
      end
    end
  end

  // dec_clk phases
  always @(posedge dec_clk) begin
    if (seen_release && last_fall >= 0.0 && ($realtime - last_fall) < smp_period - 0.01)
      fail($sformatf("dec_clk low phase %0.3f ns", $realtime - last_fall));
    if (valid_cleared && !rst_n)
      fail("dec_clk rose after dec_valid was cleared by reset");
    last_rise = $realtime;
    if (seen_release)
      divider_rises++;
    if (armed && rst_n) begin
      if (half_rises == 0 && since_release != 4)
        fail($sformatf("first dec_clk rise %0d clk_smp edges after release, expected 4", since_release));
      half_rises++;
    end
    if (pending) begin
      pending = 1'b0;
      take_word(pending_word);
    end
  end

  always @(negedge dec_clk) begin
    if (seen_release && last_rise >= 0.0) begin
      if (($realtime - last_rise) < smp_period - 0.01 || ($realtime - last_rise) > smp_period + 0.01)
        fail($sformatf("dec_clk high phase %0.3f ns", $realtime - last_rise));
    end
    last_fall = $realtime;
    if (monitor_on)
      sample_port();
  end

  // dec_valid may only fall outside a dec_clk edge by reset, after dec_clk stopped low
  always @(negedge dec_valid) begin
    if (seen_release && $realtime != last_rise) begin
      if (rst_n)
        fail("dec_valid fell between dec_clk edges outside reset");
      else if (dec_clk !== 1'b0 || ($realtime - last_fall) < smp_period - 0.01)
        fail("dec_valid fell in reset before dec_clk had stopped low");
      valid_cleared = 1'b1;
      pending = 1'b0;
    end
  end

  task automatic sample_port();
    logic ready_now;
    int line;
    logic [24:0] word;

    line = half_rises - 1;
    if (!armed || !rst_n)
      ready_now = 1'($urandom_range(1, 0));
    else if (line >= 0 && line < ready_lines)
      ready_now = ready_mem[line][0];
    else
      ready_now = 1'b1;
    dec_ready = ready_now;

    if ($isunknown(dec_valid) || $isunknown(dec_sob))
      fail("dec_valid or dec_sob unknown");
    word = {dec_sob, dec_llr};

    if (dec_valid === 1'b1) begin
      if ($isunknown(dec_llr))
        fail("dec_llr unknown while dec_valid is high");
      if (held_stalled && held_word !== word)
        fail($sformatf("word changed while stalled: %07h to %07h", held_word, word));
      if (!held_stalled && dec_sob === 1'b1)
        block_appears();
      if (!ready_now)
        stalled_before_block = 1'b1;
      if (block_first_rise >= 0 && !ready_now)
        block_stalled = 1'b1;
    end
    else if (held_stalled) begin
      fail("dec_valid fell while stalled");
    end

    port_was_empty = dec_valid !== 1'b1;
    held_stalled = dec_valid === 1'b1 && !ready_now;
    held_word = word;
    pending = dec_valid === 1'b1 && ready_now;
    pending_word = word;
  endtask

  // only a block that meets an empty output buffer shows its load edge at the port
  task automatic block_appears();
    if (!stalled_before_block && port_was_empty && armed && rst_n && block_count < 1024) begin
      block_port_edge[block_count] = 4 + 2 * (half_rises - 1);
      block_count++;
    end
    stalled_before_block = 1'b0;
  endtask

  task automatic take_word(logic [24:0] word);
    int position;
    position = words_since_reset % BLOCK_WORDS;
    if (word[24] !== (position == 0))
      fail($sformatf("dec_sob %0b on word %0d of a block", word[24], position));

    if (position == 0) begin
      block_first_rise = half_rises;
      block_stalled = 1'b0;
    end
    if (position == BLOCK_WORDS - 1) begin
      if (!block_stalled && armed) begin
        int cycles;
        cycles = half_rises - block_first_rise + 1;
        if (cycles > slowest_block_cycles)
          slowest_block_cycles = cycles;
        complete_blocks++;
      end
    end

    if (words_received < expect_words) begin
      if (compare_on && word !== expect_mem[words_received][24:0]) begin
        mismatches++;
        fail($sformatf("word %0d: got %07h expected %07h", words_received, word,
                       expect_mem[words_received][24:0]));
      end
    end
    else begin
      extra_words++;
      if (!stream_ended)
        fail($sformatf("extra word %0d: %07h", words_received, word));
    end
    words_received++;
    words_since_reset++;
  endtask

  // AHB-Lite protocol checks
  always @(posedge hclk) begin
    if (hreset_seen) begin
      if (ahb_hreadyout !== 1'b1)
        fail("ahb_hreadyout not 1");
      if (ahb_hresp !== 1'b0)
        fail("ahb_hresp not OKAY");
    end
  end

  always @(posedge clk_smp) begin
    if (armed && rst_n && since_release > 4 && $isunknown(dec_clk))
      fail("dec_clk unknown");
  end

  // AHB-Lite master; inputs change on the falling edge of hclk and read data is sampled there,
  // because Verilator runs a nonblocking assignment in an initial block as a blocking one
  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              input logic [2:0] size, output logic [31:0] read_data);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = size;
    @(negedge hclk);
    read_data = ahb_hrdata;
    if (!write && $isunknown(read_data))
      fail($sformatf("read of %03h returned unknown bits", address));
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_haddr = '0;
    ahb_hwdata = write ? data : 32'h0;
    @(posedge hclk);
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, input logic [2:0] size = 3'd2);
    logic [31:0] unused;
    ahb_transfer(1'b1, address, data, size, unused);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, input logic [2:0] size = 3'd2);
    ahb_transfer(1'b0, address, 32'h0, size, data);
  endtask

  task automatic ahb_expect(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    ahb_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("register %03h read %08h expected %08h", address, data, value & mask));
  endtask

  task automatic hclk_sync();
    @(posedge hclk);
  endtask

  // AHB-Lite releases hresetn just after a rising edge of hclk
  task automatic release_hresetn();
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
  endtask

  // case files
  // The cases of D2K are named d2k_NAME, and those for a correlator with one lag have folders of
  // their own.
  function automatic string case_folder(string name);
    return corr_lags == 1 ? {"d2k_", name, "_one_lag"} : {"d2k_", name};
  endfunction

  function automatic logic case_exists(string name);
    int handle;
    handle = $fopen({"tests/cases/", case_folder(name), "/params.hex"}, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(string name);
    string folder;
    int handle;
    folder = case_folder(name);
    case_name = folder;
    if (name == loaded_case)
      return;
    loaded_case = name;
    if (!case_exists(name)) begin
      fail({"missing case tests/cases/", folder});
      stim_lines = 0;
      ready_lines = 0;
      expect_words = 0;
      return;
    end
    for (int i = 0; i < 32; i++)
      params[i] = '0;
    $readmemh({"tests/cases/", folder, "/params.hex"}, params);
    if (int'(params[15]) != corr_lags)
      fail($sformatf("case made for CORR_LAGS %0d, bench run for %0d", params[15], corr_lags));
    stim_lines = int'(params[0]);
    expect_words = int'(params[1]);
    if (stim_lines > STIM_DEPTH || expect_words > EXPECT_DEPTH) begin
      fail("case larger than the bench memories");
      stim_lines = 0;
      expect_words = 0;
    end
    $readmemh({"tests/cases/", folder, "/stim.hex"}, stim_mem);
    for (int i = 0; i < READY_DEPTH; i++)
      ready_mem[i] = 4'h1;
    $readmemh({"tests/cases/", folder, "/ready.hex"}, ready_mem);
    ready_lines = READY_DEPTH;
    if (expect_words > 0)
      $readmemh({"tests/cases/", folder, "/expect.hex"}, expect_mem);
    frame_lines = int'(params[11]);
    if (frame_lines > 1024) begin
      fail("more frames than the bench memory");
      frame_lines = 0;
    end
    if (frame_lines > 0)
      $readmemh({"tests/cases/", folder, "/frames.hex"}, frame_mem);

    // weights after each commit, only in the cases that set weight hold
    weight_lines = 0;
    handle = $fopen({"tests/cases/", folder, "/weights.hex"}, "r");
    if (handle != 0) begin
      $fclose(handle);
      weight_lines = frame_lines;
      if (weight_lines > 0)
        $readmemh({"tests/cases/", folder, "/weights.hex"}, weight_mem);
    end

    // MARKERn at the end, in every case of D2K
    // An unread line keeps bit 12 set, which no 12-bit MARKERn value has, so that the check
    // also holds in a two-state simulator.
    for (int k = 0; k < 4; k++)
      marker_mem[k] = 13'h1000;
    $readmemh({"tests/cases/", folder, "/markers.hex"}, marker_mem);
    for (int k = 0; k < 4; k++)
      if (marker_mem[k][12] !== 1'b0)
        fail({"no markers.hex line for every channel in tests/cases/", folder});

    // rst_n times, only in the cases that give them
    reset_lines = 0;
    handle = $fopen({"tests/cases/", folder, "/resets.hex"}, "r");
    if (handle != 0) begin
      $fclose(handle);
      // Unread entries are found by an all-ones value rather than by X, because a two-state
      // simulator reads X as zero or, from a random start, as a random time.
      for (int i = 0; i < 16; i++)
        reset_mem[i] = '1;
      $readmemh({"tests/cases/", folder, "/resets.hex"}, reset_mem);
      while (reset_lines < 16 && reset_mem[reset_lines] != '1)
        reset_lines++;
    end
  endtask

  function automatic logic config_is_default();
    return params[2] == 32'hF1 && params[3] == 32'h80 && params[4] == 32'h3 && params[5] == 32'h2 &&
           params[6] == 32'hA && params[7] == 0 && params[8] == 0 && params[9] == 0 && params[10] == 0;
  endfunction

  task automatic write_config();
    ahb_write(ADDR_CTRL, params[2]);
    ahb_write(ADDR_THRESH, params[3]);
    ahb_write(ADDR_FLYWHEEL, params[4]);
    ahb_write(ADDR_SMOOTH, params[5]);
    ahb_write(ADDR_QSHIFT, params[6]);
    for (int k = 0; k < 4; k++)
      ahb_write(ADDR_DELAY0 + 12'(4 * k), params[7 + k]);
  endtask

  // resets
  task automatic assert_rst();
    rst_n = 1'b0;
    armed = 1'b0;
    fe_bus = '0;
  endtask

  // release on a falling clk_smp edge, so the next rising edge is a1
  task automatic release_rst();
    @(negedge clk_smp);
    if (dec_valid !== 1'b0)
      fail("dec_valid not low at the end of rst_n");
    if (dec_clk !== 1'b0)
      fail("dec_clk not low at the end of rst_n");

    // the dividers stop only in their idle state, after the fourth clk_smp edge of a clk_qtr cycle
    if (seen_release && divider_rises % 2 != 0)
      fail($sformatf("dec_clk stopped after %0d rising edges since its restart", divider_rises));
    divider_rises = 0;
    since_release = 0;
    half_rises = 0;
    stim_done = 1'b0;
    pending = 1'b0;
    held_stalled = 1'b0;
    valid_cleared = 1'b0;
    words_since_reset = 0;
    stalled_before_block = 1'b0;
    block_first_rise = -1;
    armed = 1'b1;
    rst_n = 1'b1;
    seen_release = 1'b1;
    last_fall = -1.0;
    last_rise = -1.0;
    monitor_on = 1'b1;
  endtask

  task automatic smp_cycles(int count);
    repeat (count) @(posedge clk_smp);
  endtask

  task automatic hold_rst_minimum();
    realtime length;
    length = 16.0 * smp_period;
    if (4.0 * hclk_period > length)
      length = 4.0 * hclk_period;
    #(length);
  endtask

  // hresetn is asserted at once and released on a rising hclk edge
  task automatic pulse_hresetn();
    realtime length;
    hresetn = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    length = 8.0 * smp_period;
    if (4.0 * hclk_period > length)
      length = 4.0 * hclk_period;
    #(length);
    release_hresetn();
  endtask

  // one case from reset: configuration while rst_n is low, then traffic from the release
  task automatic start_case(string name);
    load_case(name);
    words_received = 0;
    mismatches = 0;
    extra_words = 0;
    stream_ended = 1'b0;
    compare_on = 1'b1;
    latency_skip = 1'b0;
    block_count = 0;
    extend_deadline(real'(stim_lines + 20000) * smp_period * 3.0 + 200000.0);
    if (rst_n)
      assert_rst();
    hclk_sync();
    write_config();
    hold_rst_minimum();
    release_rst();
  endtask

  task automatic wait_stream();
    int waited;
    wait (stim_done);
    waited = 0;
    while (words_received < expect_words && waited < 20000) begin
      @(posedge clk_smp);
      waited++;
    end
    if (words_received < expect_words)
      fail($sformatf("only %0d of %0d words arrived", words_received, expect_words));
  endtask

  task automatic check_counters();
    logic [31:0] status;
    // two status copies so the read reflects the end of the stimulus
    smp_cycles(2 * 528 + 16);
    hclk_sync();
    ahb_expect(ADDR_FRAMES_READ, params[11]);
    ahb_expect(ADDR_FRAMES_DROPPED, params[12]);
    ahb_expect(ADDR_BLOCKS_DROPPED, params[13]);
    ahb_read(ADDR_STATUS, status);
    for (int k = 0; k < 4; k++)
      if (status[8 + 2 * k +: 2] !== params[16 + k][1:0])
        fail($sformatf("channel %0d lock state %0d expected %0d", k, status[8 + 2 * k +: 2], params[16 + k][1:0]));
    for (int k = 0; k < 4; k++)
      ahb_expect(ADDR_MARKER0 + 12'(4 * k), 32'(marker_mem[k][11:0]));
  endtask

  task automatic finish_case(logic counters = 1'b1);
    wait_stream();
    if (counters)
      check_counters();
    if (!latency_skip)
      check_weight_latency();
    $display("case %s: %0d words, %0d mismatches, %0d after the stream", case_name, words_received,
             mismatches, extra_words);
  endtask

  // status copies while the timeline is idle
  // No frame is decided before the timeline runs, so only the 528-cycle timer starts a copy.
  // The 40 cycles of margin cover the handshake and the polling interval.
  task automatic watch_status_copies();
    logic [31:0] status;
    logic [31:0] shown;
    int changed_at;

    changed_at = -1;
    ahb_read(ADDR_STATUS, shown);
    shown[0] = 1'b0;
    while (since_release < 4 * 528 && !stim_done) begin
      ahb_read(ADDR_STATUS, status);
      status[0] = 1'b0;
      if (status[1])
        break;
      if (status != shown) begin
        if (changed_at >= 0 && since_release - changed_at < 488)
          fail($sformatf("STATUS changed from %08h to %08h %0d clk_smp cycles after its last change",
                         shown, status, since_release - changed_at));
        changed_at = since_release;
        shown = status;
      end
    end
  endtask

  // CTRL written during a case, timed to the model's cycle
  // The copy toggles its request three hclk edges after the write starts, and the request is
  // first sampled on the next clk_smp edge. The write is timed so that this edge lies within
  // one edge of e(c - 2) for model cycle c, which the hclk edges, less than three clk_smp
  // edges apart, always allow. The case is made to give the same result for all three.
  task automatic wait_copy_edge(int cycle, int lead, logic [31:0] value, logic [11:0] address = ADDR_CTRL);
    int target;
    target = cycle + ctrl_edge_shift;
    forever begin
      realtime request;
      int acting;
      @(posedge hclk);
      request = $realtime + real'(lead) * hclk_period;
      #0.01;
      acting = since_release + int'($floor((request - last_edge_time) / smp_period + 1.0e-6)) + 1;
      if (acting >= target - 1) begin
        if (acting > target + 1)
          fail($sformatf("CTRL write for cycle %0d sampled on edge %0d, expected %0d", cycle, acting, target));
        $display("%s %08h written for model cycle %0d, request sampled on edge e(%0d)",
                 address == ADDR_CTRL ? "CTRL" : $sformatf("register %03h", address), value, cycle, acting - 3);
        return;
      end
    end
  endtask

  task automatic ctrl_write_at(int cycle, logic [31:0] value);
    wait_copy_edge(cycle, 3, value);
    ahb_write(ADDR_CTRL, value);
  endtask

  // A DELAYn write travels in the same copy as a CTRL write, so it is timed the same way.
  function automatic int write_cycle(int index);
    return int'(params[20 + 2 * index][WRITE_ADDRESS_SHIFT-1:0]);
  endfunction

  function automatic logic [11:0] write_address(int index);
    logic [11:0] offset;
    offset = params[20 + 2 * index][WRITE_ADDRESS_SHIFT +: 12];
    return offset == 12'h000 ? ADDR_CTRL : offset;
  endfunction

  task automatic timed_write(int index);
    wait_copy_edge(write_cycle(index), 3, params[21 + 2 * index], write_address(index));
    ahb_write(write_address(index), params[21 + 2 * index]);
  endtask

  task automatic run_case(string name);
    start_case(name);
    if (params[20] != 0) begin
      for (int i = 0; i < write_count(); i++)
        timed_write(i);
    end
    else begin
      watch_status_copies();
    end
    finish_case();
  endtask

  // figures
  function automatic int stim_sample(int channel, int symbol);
    logic [63:0] line;
    line = stim_mem[symbol / 2];
    return int'($signed(line[16 * channel + 8 * (symbol % 2) +: 8]));
  endfunction

  // C and E of the window that ends on symbol n
  function automatic void window_sums(input int channel, input int n, output int corr, output int energy);
    localparam logic [31:0] MARKER = 32'h1ACF_FC1D;
    corr = 0;
    energy = 0;
    if (n < 31 || n >= 2 * stim_lines)
      return;
    for (int i = 0; i < 32; i++) begin
      int sample;
      sample = stim_sample(channel, n - 31 + i);
      corr += MARKER[31 - i] ? sample : -sample;
      energy += sample * sample;
    end
  endfunction

  // the candidate and peak rules at symbol n, with the neighbours that the lag count tests
  function automatic logic marker_ends_at(int channel, int n);
    int corr;
    int energy;
    int neighbour;
    int unused;
    window_sums(channel, n, corr, energy);
    if (corr <= 0 || longint'(8) * corr * corr <= longint'(params[3][7:0]) * energy)
      return 1'b0;
    for (int step = -2; step <= 2; step++) begin
      if (step == 0 || (corr_lags == 1 && (step == -1 || step == 1)))
        continue;
      window_sums(channel, n + step, neighbour, unused);
      if (step < 0 ? neighbour >= corr : neighbour > corr)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // weight latency of every block that met an empty output buffer
  // The block's frame is the one whose load edge in frames.hex lies within four edges of the
  // load edge measured at the port. Its entry names the latest channel in lock and the last
  // symbol of that channel's marker, which must be a marker in the stimulus if it was accepted.
  task automatic check_weight_latency();
    int longest;
    int measured;

    longest = 0;
    measured = 0;
    for (int b = 0; b < block_count; b++) begin
      int load_edge;
      int marker_edge;
      int entry;
      int channel;
      int symbol;
      int figure;
      load_edge = block_port_edge[b] - LOAD_TO_PORT_EDGES;
      entry = -1;
      for (int f = 0; f < frame_lines; f++) begin
        int model_edge;
        model_edge = int'(frame_mem[f][31:0]) + 3;
        if (model_edge >= load_edge - 4 && model_edge <= load_edge + 4)
          entry = f;
      end
      if (entry < 0) begin
        fail($sformatf("block %0d: no frame read loads near edge %0d", b, load_edge));
        continue;
      end
      channel = int'(frame_mem[entry][57:56]);
      symbol = int'(frame_mem[entry][55:32]);
      if (frame_mem[entry][60] && !marker_ends_at(channel, symbol))
        fail($sformatf("block %0d: no marker of channel %0d ends on symbol %0d", b, channel, symbol));
      marker_edge = 4 + symbol / 2;
      figure = (load_edge - marker_edge + 3) / 4;
      $display("LATENCY %s block %0d frame %0d channel %0d marker %0d %s marker_edge %0d load_edge %0d clk_smp %0d clk_qtr %0d",
               case_name, b, entry, channel, symbol, frame_mem[entry][60] ? "accepted" : "predicted", marker_edge,
               load_edge, load_edge - marker_edge, figure);
      if (load_edge - marker_edge < LOAD_AFTER_MARKER_MIN || load_edge - marker_edge > LOAD_AFTER_MARKER_MAX)
        fail($sformatf("block %0d: weight load %0d clk_smp edges after the marker, not %0d to %0d", b,
                       load_edge - marker_edge, LOAD_AFTER_MARKER_MIN, LOAD_AFTER_MARKER_MAX));
      weight_latency_bound: assert (figure <= latency_limit_qtr)
      else begin
        fail($sformatf("block %0d: weight latency %0d clk_qtr cycles, over %0d", b, figure, latency_limit_qtr));
        $error("weight latency over its bound");
      end
      if (figure > longest)
        longest = figure;
      measured++;
    end
    $display("LATENCY %s longest %0d model %0d blocks %0d limit %0d", case_name, longest, params[14], measured,
             latency_limit_qtr);
    if (measured == 0 && params[14] != 0)
      fail("no block to measure the weight latency on");
    if (measured > 0 && (longest > int'(params[14]) + 1 || longest + 1 < int'(params[14])))
      fail($sformatf("weight latency %0d clk_qtr cycles, model %0d", longest, params[14]));
    if (longest > run_latency_qtr)
      run_latency_qtr = longest;
  endtask

  task automatic throughput_figure();
    if (complete_blocks == 0) begin
      fail("no complete block with dec_ready high");
      return;
    end
    $display("FIGURE llr_per_kcycle %0d", 1000 * 1024 / slowest_block_cycles);
    if (slowest_block_cycles != BLOCK_WORDS)
      fail($sformatf("slowest block took %0d cycles", slowest_block_cycles));
  endtask

  // runs
  task automatic test_workload();
    run_case("workload");
    throughput_figure();
    $display("FIGURE weight_latency_qtr %0d", run_latency_qtr);
  endtask

  // the sample side restarts while the stimulus of the case begins again
  task automatic restart_counts();
    words_received = 0;
    mismatches = 0;
    extra_words = 0;
    stream_ended = 1'b0;
    block_count = 0;
  endtask

  task automatic wait_edge_phase(int count, int phase);
    while (since_release < count || (phase >= 0 && ((since_release - 4) % 4) != phase))
      @(posedge clk_smp);
  endtask

  // mid-traffic: after a number of words of the case, then on a clk_smp phase of clk_qtr
  task automatic wait_words_phase(int count, int phase);
    while (words_received < count && !stim_done)
      @(posedge clk_smp);
    wait_edge_phase(0, phase);
  endtask

  // rst_n alone in mid-traffic, at a random time and after each clk_smp edge of a clk_qtr cycle
  task automatic test_reset_smp();
    start_case(traffic_case);
    for (int phase = -1; phase < 4; phase++) begin
      wait_words_phase(int'($urandom_range(expect_words - 20, 10)), phase);
      if (phase < 0)
        #(real'($urandom_range(99, 1)) * smp_period / 100.0);
      else
        #(smp_period / 4.0);
      $display("rst_n at clk_qtr phase %0d after %0d words", phase, words_received);
      assert_rst();
      hold_rst_minimum();
      restart_counts();
      release_rst();
      ahb_write(ADDR_QSHIFT, params[6]);
    end
    finish_case();

    // rst_n at the case's own times, each a model cycle, with the case starting again after each
    start_case("reset_slots");
    if (reset_lines == 0)
      fail("case reset_slots gives no rst_n times");
    for (int i = 0; i < reset_lines; i++) begin
      wait_edge_phase(int'(reset_mem[i]) + 4, -1);
      #(smp_period / 4.0);
      $display("rst_n at model cycle %0d after %0d words", reset_mem[i], words_received);
      assert_rst();
      hold_rst_minimum();
      restart_counts();
      release_rst();
      ahb_write(ADDR_QSHIFT, params[6]);
    end
    finish_case();
  endtask

  // either reset in each clk_smp cycle of a configuration copy
  task automatic test_reset_copy();
    start_case(copy_case);
    for (int offset = 0; offset < 16; offset++) begin
      wait_edge_phase(200, -1);
      hclk_sync();
      ahb_write(ADDR_QSHIFT, params[6]);
      smp_cycles(offset);
      assert_rst();
      hold_rst_minimum();
      restart_counts();
      release_rst();
    end
    finish_case();

    // copies started by the end of rst_n
    for (int offset = 0; offset < 32; offset++) begin
      smp_cycles(offset);
      assert_rst();
      hold_rst_minimum();
      restart_counts();
      release_rst();
    end
    finish_case();

    for (int offset = 0; offset < 32; offset++) begin
      assert_rst();
      hold_rst_minimum();
      restart_counts();
      release_rst();
      smp_cycles(offset);
      pulse_hresetn();
      write_config();
    end
    finish_case();

    // a single register written just after rst_n ends and while the copy of its end is in
    // flight; the sample side starts with channel 3 disabled or a flywheel limit of 15 and must
    // take the case's value
    for (int step = 0; step < 4; step++) begin
      logic [11:0] address;
      logic [31:0] value;
      address = step < 2 ? ADDR_CTRL : ADDR_FLYWHEEL;
      value = step < 2 ? params[2] : params[4];
      start_case(copy_case);
      assert_rst();
      ahb_write(address, step < 2 ? (value & ~32'h80) : (value == 32'hF ? 32'h1 : 32'hF));
      hold_rst_minimum();
      restart_counts();
      release_rst();
      smp_cycles(step % 2 == 0 ? 0 : 12);
      ahb_write(address, value);
      finish_case();
    end
  endtask

  // hresetn alone in mid-traffic
  task automatic test_reset_ahb();
    start_case(traffic_case);
    wait_words_phase(int'($urandom_range(expect_words / 2, 10)), -1);
    #(real'($urandom_range(99, 1)) * hclk_period / 100.0);
    $display("hresetn after %0d words", words_received);
    if (!config_is_default()) begin
      compare_on = 1'b0;
      latency_skip = 1'b1;
    end
    pulse_hresetn();
    ahb_expect(ADDR_CTRL, 32'hF1);
    ahb_expect(ADDR_THRESH, 32'h80);
    ahb_expect(ADDR_FLYWHEEL, 32'h3);
    ahb_expect(ADDR_SMOOTH, 32'h2);
    ahb_expect(ADDR_QSHIFT, 32'hA);
    for (int k = 0; k < 4; k++)
      ahb_expect(ADDR_DELAY0 + 12'(4 * k), 32'h0);
    ahb_expect(ADDR_ID, ID_VALUE);
    if (!config_is_default()) begin
      write_config();
      smp_cycles(200);
      compare_on = 1'b1;
    end
    finish_case();
    if (words_since_reset % BLOCK_WORDS != 0)
      fail("stream ended inside a block");
    run_case(traffic_case);
  endtask

  // both resets together at their minimum lengths from a random point
  task automatic test_reset_both();
    for (int round = 0; round < 4; round++) begin
      start_case(traffic_case);
      if (round < 2)
        wait_words_phase(int'($urandom_range(expect_words - 20, 10)), -1);
      else
        wait_edge_phase(int'($urandom_range(stim_lines - 100, 10)), -1);
      #(real'($urandom_range(99, 1)) * smp_period / 100.0);
      $display("both resets, order %0d, after %0d words", round % 2, words_received);
      fe_bus = {$urandom, $urandom};
      fork
        begin
          if (round % 2 == 1)
            #(real'($urandom_range(30, 0)));
          assert_rst();
          hold_rst_minimum();
          restart_counts();
          release_rst();
        end
        begin
          if (round % 2 == 0)
            #(real'($urandom_range(30, 0)));
          pulse_hresetn();
          write_config();
        end
      join
      finish_case();
    end
  endtask

  // scan entered mid-frame
  // The tester's cycles are 40 ns long, with each pulsed clock high for the first half. Shift
  // cycles pulse clk_smp and hclk together with scan_en high, and each run of them ends in a
  // capture cycle that pulses one of the two with scan_en low. Inputs change 10 ns after the
  // rising edge.
  localparam realtime TESTER_PERIOD = 40.0;
  localparam int SCAN_CYCLES = 400;

  task automatic next_scan_inputs(inout int shift_left, output logic [1:0] pulses);
    if (shift_left == 0) begin
      scan_en = 1'b0;
      pulses = $urandom_range(1, 0) ? 2'b01 : 2'b10;
      shift_left = $urandom_range(60, 8);
    end
    else begin
      scan_en = 1'b1;
      pulses = 2'b11;
      shift_left--;
    end
    scan_in = 8'($urandom);
    fe_bus = {$urandom, $urandom};
    dec_ready = 1'($urandom_range(1, 0));
  endtask

  task automatic scan_cycles(int count);
    logic [1:0] pulses;
    logic [1:0] next_pulses;
    int shift_left;
    int captures;
    int bypass_misses;

    // hand the clocks to the tester while both are low
    tester_clocks = 1'b1;
    wait (smp_parked && hclk_parked);
    #(TESTER_PERIOD / 4.0);
    scan_mode = 1'b1;
    shift_left = $urandom_range(60, 8);
    captures = 0;
    bypass_misses = 0;
    next_scan_inputs(shift_left, pulses);
    #(TESTER_PERIOD * 0.75);

    // dec_clk is the clk_half branch, which scan_mode switches to clk_smp
    for (int i = 0; i < count; i++) begin
      clk_smp = pulses[0];
      hclk = pulses[1];
      if (pulses != 2'b11)
        captures++;
      #(TESTER_PERIOD / 4.0);
      if (dec_clk !== clk_smp)
        bypass_misses++;
      if (i + 1 < count) begin
        next_scan_inputs(shift_left, next_pulses);
      end
      else begin
        scan_en = 1'b0;
        next_pulses = 2'b00;
      end
      #(TESTER_PERIOD / 4.0);
      clk_smp = 1'b0;
      hclk = 1'b0;
      #(TESTER_PERIOD / 4.0);
      if (dec_clk !== 1'b0)
        bypass_misses++;
      #(TESTER_PERIOD / 4.0);
      pulses = next_pulses;
    end
    if (bypass_misses != 0)
      fail($sformatf("dec_clk differed from clk_smp in %0d half cycles of scan_mode", bypass_misses));

    // leave scan and give the clocks back
    scan_mode = 1'b0;
    scan_in = '0;
    fe_bus = '0;
    #(TESTER_PERIOD / 4.0);
    tester_clocks = 1'b0;
    $display("%0d tester cycles in scan_mode, %0d of them capture cycles", count, captures);
  endtask

  // The case's stimulus runs until its resets.hex cycle, where the tester takes over. The
  // design's assertions describe the functional clocks, so they are off from there until rst_n
  // has reset the sample logic. rst_n then follows with every RW register written while it is
  // low, and the case must run from the reset as from any other.
  task automatic test_scan_mid_frame();
    start_case("scan_mid_frame");
    if (reset_lines != 1)
      fail("case scan_mid_frame gives no single scan entry");
    wait_edge_phase(int'(reset_mem[0]) + 4, -1);
    @(negedge clk_smp);
    $display("scan_mode at model cycle %0d after %0d words", reset_mem[0], words_received);
    $assertoff;
    armed = 1'b0;
    monitor_on = 1'b0;
    seen_release = 1'b0;
    pending = 1'b0;
    scan_cycles(SCAN_CYCLES);
    extend_deadline(real'(stim_lines + 20000) * smp_period * 3.0 + 200000.0);
    smp_cycles(int'($urandom_range(8, 1)));
    #(smp_period / 4.0);

    if (scan_reset != 0)
      assert_rst();
    else
      $display("rst_n left out after scan");
    smp_cycles(10);
    $asserton;
    hclk_sync();
    write_config();
    if (scan_reset != 0)
      ahb_expect(ADDR_STATUS, 32'h1, 32'h1);
    hold_rst_minimum();
    restart_counts();
    release_rst();
    finish_case();
  endtask

  task automatic test_ahb();
    logic [31:0] data;
    logic [31:0] value;
    logic [11:0] rw_address [0:8];
    logic [31:0] rw_mask [0:8];
    logic [31:0] rw_reset [0:8];
    logic [11:0] ro_address [0:12];
    logic [11:0] unmapped [0:9];

    rw_address = '{ADDR_CTRL, ADDR_THRESH, ADDR_FLYWHEEL, ADDR_SMOOTH, ADDR_QSHIFT,
                   12'h020, 12'h024, 12'h028, 12'h02C};
    rw_mask = '{32'hF3, 32'hFF, 32'hF, 32'h7, 32'hF, DELAY_MASK, DELAY_MASK, DELAY_MASK, DELAY_MASK};
    rw_reset = '{32'hF1, 32'h80, 32'h3, 32'h2, 32'hA, 32'h0, 32'h0, 32'h0, 32'h0};
    ro_address = '{ADDR_ID, ADDR_STATUS, ADDR_FRAMES_READ, ADDR_FRAMES_DROPPED, ADDR_BLOCKS_DROPPED,
                   12'h110, 12'h114, 12'h118, 12'h11C, 12'h120, 12'h124, 12'h128, 12'h12C};
    unmapped = '{12'h018, 12'h01C, 12'h030, 12'h0FC, 12'h130, 12'h200, 12'h400, 12'h800, 12'hFFC, 12'h104 ^ 12'h800};

    case_name = "ahb";
    stream_ended = 1'b1;
    extend_deadline(400000.0);

    // access while the sample clocks are in reset
    hclk_sync();
    ahb_expect(ADDR_STATUS, 32'h1, 32'h1);
    ahb_expect(ADDR_ID, ID_VALUE);
    for (int i = 0; i < 9; i++)
      ahb_expect(rw_address[i], rw_reset[i]);
    for (int i = 0; i < 9; i++) begin
      value = $urandom;
      ahb_write(rw_address[i], value);
      ahb_expect(rw_address[i], value & rw_mask[i]);
    end
    release_rst();
    smp_cycles(40);
    hclk_sync();
    ahb_expect(ADDR_STATUS, 32'h0, 32'h1);

    // reset values
    for (int i = 2; i < 13; i++)
      ahb_expect(ro_address[i], 32'h0);

    // every RW register
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 9; i++) begin
        value = round == 0 ? 32'hFFFF_FFFF : round == 1 ? 32'h0 : $urandom;
        ahb_write(rw_address[i], value);
        ahb_expect(rw_address[i], value & rw_mask[i]);
      end
    end

    // RO registers keep their values
    for (int i = 0; i < 13; i++) begin
      logic [31:0] previous;
      ahb_read(ro_address[i], previous);
      ahb_write(ro_address[i], ~previous);
      if (i == 1)
        ahb_expect(ro_address[i], previous, 32'h1);
      else
        ahb_expect(ro_address[i], previous);
    end
    ahb_expect(ADDR_ID, ID_VALUE);
    ahb_expect(ADDR_ID | 12'h3, ID_VALUE);
    ahb_read(ADDR_THRESH, data);
    ahb_expect(ADDR_THRESH | 12'h2, data);

    // unmapped offsets
    for (int i = 0; i < 10; i++) begin
      ahb_write(unmapped[i], $urandom);
      ahb_expect(unmapped[i], 32'h0);
    end

    // byte and halfword writes are ignored, narrow reads return the word
    ahb_write(ADDR_THRESH, 32'h0000_0055);
    for (int size = 0; size < 2; size++) begin
      ahb_write(ADDR_THRESH, 32'hFFFF_FFAA, 3'(size));
      ahb_expect(ADDR_THRESH, 32'h55);
      ahb_read(ADDR_THRESH, data, 3'(size));
      if (data !== 32'h55)
        fail($sformatf("narrow read returned %08h", data));
    end
    ahb_write(ADDR_THRESH, 32'h0000_00AA, 3'd3);
    ahb_expect(ADDR_THRESH, 32'h55);

    // transfers that must not be taken
    ahb_write(ADDR_SMOOTH, 32'h1);
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_haddr = ADDR_SMOOTH;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b01;
    ahb_hwdata = 32'h5;
    @(negedge hclk);
    ahb_htrans = 2'b10;
    ahb_hready = 1'b0;
    ahb_hwdata = 32'h6;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hready = 1'b1;
    ahb_hwdata = 32'h7;
    @(negedge hclk);
    ahb_hwrite = 1'b0;
    ahb_expect(ADDR_SMOOTH, 32'h1);

    // back-to-back transfers
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr = ADDR_SMOOTH;
    @(negedge hclk);
    ahb_haddr = ADDR_QSHIFT;
    ahb_hwdata = 32'h3;
    @(negedge hclk);
    ahb_hwrite = 1'b0;
    ahb_haddr = ADDR_SMOOTH;
    ahb_hwdata = 32'h9;
    @(negedge hclk);
    if (ahb_hrdata !== 32'h3)
      fail($sformatf("back-to-back read of SMOOTH returned %08h", ahb_hrdata));
    ahb_haddr = ADDR_QSHIFT;
    @(negedge hclk);
    if (ahb_hrdata !== 32'h9)
      fail($sformatf("back-to-back read of QSHIFT returned %08h", ahb_hrdata));
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;

    // STATUS.smp_reset follows rst_n
    assert_rst();
    smp_cycles(4);
    repeat (4) @(posedge hclk);
    ahb_expect(ADDR_STATUS, 32'h1, 32'h1);
    ahb_write(ADDR_CTRL, 32'h0);
    ahb_expect(ADDR_CTRL, 32'h0);
    hold_rst_minimum();
    release_rst();
    hclk_sync();
    ahb_expect(ADDR_CTRL, 32'h0);
    smp_cycles(16);
    repeat (4) @(posedge hclk);
    ahb_expect(ADDR_STATUS, 32'h0, 32'h3);

    // hresetn alone: defaults, a write during reset is lost, a transfer right after is taken
    hresetn = 1'b0;
    #(4.0 * hclk_period);
    ahb_write(ADDR_THRESH, 32'h11);
    release_hresetn();
    ahb_expect(ADDR_THRESH, 32'h80);
    for (int i = 0; i < 9; i++)
      ahb_expect(rw_address[i], rw_reset[i]);
    ahb_expect(ADDR_ID, ID_VALUE);
    for (int i = 2; i < 13; i++)
      ahb_expect(ro_address[i], 32'h0);

    hresetn = 1'b0;
    #(4.0 * hclk_period);
    release_hresetn();
    ahb_write(ADDR_FLYWHEEL, 32'h9);
    ahb_expect(ADDR_FLYWHEEL, 32'h9);
  endtask

  // weight hold
  typedef enum int {BY_WRITE, BY_SECOND_COPY, BY_HRESETN} ctrl_method_t;

  localparam int WEIGHT_READ_AFTER_LOAD = 300;
  localparam int COMMIT_BEFORE_LOAD = 13;
  // a status snapshot is at most 528 clk_smp cycles and one handshake old
  localparam int SNAPSHOT_AGE = 528 + 40;

  ctrl_method_t ctrl_method [0:5];
  logic [31:0] ctrl_now = 32'hF1;
  int next_write = 0;
  int next_read = 0;
  int hresetn_edge = -100000;
  int weight_reads = 0;


  function automatic int load_edge(int line);
    return int'(weight_mem[line][31:0]) + 3;
  endfunction

  function automatic int held_weight(int line, int channel);
    return line < 0 ? 0 : int'(weight_mem[line][32 + 12 * channel +: 12]);
  endfunction

  // A read may return the snapshot of any commit in the last SNAPSHOT_AGE cycles, or of the
  // one before them, and zero after a reset.
  task automatic check_weights();
    for (int k = 0; k < 4; k++) begin
      logic [31:0] data;
      int now;
      int oldest;
      int newest;
      logic found;
      now = since_release;
      ahb_read(ADDR_WEIGHT0 + 12'(4 * k), data);
      oldest = -1;
      newest = -1;
      for (int j = 0; j < weight_lines; j++) begin
        if (load_edge(j) - COMMIT_BEFORE_LOAD < now - SNAPSHOT_AGE)
          oldest = j;
        if (load_edge(j) - COMMIT_BEFORE_LOAD < now)
          newest = j;
      end
      found = now - hresetn_edge < SNAPSHOT_AGE && data == 0;
      for (int j = oldest; j <= newest; j++)
        if (data == 32'(held_weight(j, k)))
          found = 1'b1;
      if (!found)
        fail($sformatf("WEIGHT%0d read %0d at edge %0d, model %0d to %0d", k, data, now, held_weight(oldest, k),
                       held_weight(newest, k)));
    end
    weight_reads++;
  endtask

  task automatic check_final_weights();
    for (int k = 0; k < 4; k++)
      ahb_expect(ADDR_WEIGHT0 + 12'(4 * k), 32'(held_weight(weight_lines - 1, k)));
  endtask

  // a write and a read of CTRL in back-to-back transfers, so the read's address phase is the
  // write's data phase
  task automatic ctrl_write_read(logic [31:0] value);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr = ADDR_CTRL;
    @(negedge hclk);
    ahb_hwrite = 1'b0;
    ahb_hwdata = value;
    @(negedge hclk);
    if (ahb_hrdata !== (value & 32'hF3))
      fail($sformatf("CTRL read %08h in the transfer after writing %08h", ahb_hrdata, value));
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = '0;
    ahb_hwdata = 32'h0;
    @(posedge hclk);
  endtask

  // two CTRL writes back to back, so the second lands on the edge that starts the first's copy
  task automatic ctrl_write_twice(logic [31:0] first, logic [31:0] second);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr = ADDR_CTRL;
    @(negedge hclk);
    ahb_hwdata = first;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_haddr = '0;
    ahb_hwdata = second;
    @(posedge hclk);
    @(posedge hclk);
  endtask

  // The copy that follows a write on the edge that starts a copy lands about 8 clk_smp edges
  // after the first. hresetn starts its copy on the first hclk edge after it rises, and is
  // held for five hclk cycles.
  task automatic ctrl_action(int index);
    int cycle;
    logic [31:0] value;
    cycle = write_cycle(index);
    value = params[21 + 2 * index];
    if (write_address(index) != ADDR_CTRL)
      fail($sformatf("weight hold case with a timed write to %03h", write_address(index)));
    case (ctrl_method[index])
      BY_WRITE: begin
        wait_copy_edge(cycle, 3, value);
        ahb_write(ADDR_CTRL, value);
        ahb_expect(ADDR_CTRL, value);
      end
      BY_SECOND_COPY: begin
        wait_copy_edge(cycle - 8, 3, value);
        ctrl_write_twice(ctrl_now, value);
        ahb_expect(ADDR_CTRL, value);
      end
      BY_HRESETN: begin
        if (value != 32'hF1)
          fail($sformatf("hresetn cannot set CTRL to %08h", value));
        wait_copy_edge(cycle, 6, value);
        #1;
        hresetn = 1'b0;
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        repeat (5) @(posedge hclk);
        #1;
        hresetn = 1'b1;
        hresetn_edge = since_release;
        ahb_expect(ADDR_CTRL, 32'hF1);
      end
    endcase
    ctrl_now = value;
  endtask

  // timed CTRL writes and weight reads of the loaded case, in time order, before limit_edge
  task automatic run_hold_actions(int limit_edge = 1 << 30);
    int writes;
    writes = write_count();
    forever begin
      int write_start;
      int read_edge;
      write_start = next_write < writes ? write_cycle(next_write) - 30 : 1 << 30;
      read_edge = next_read < weight_lines ? load_edge(next_read) + WEIGHT_READ_AFTER_LOAD : 1 << 30;
      if (write_start >= limit_edge && read_edge >= limit_edge)
        return;
      if (write_start == 1 << 30 && read_edge == 1 << 30)
        return;
      if (write_start <= read_edge) begin
        ctrl_action(next_write);
        next_write++;
      end
      else begin
        if (read_edge + 40 < write_start || next_write >= writes) begin
          while (since_release < read_edge && !stim_done)
            @(posedge clk_smp);
          if (!stim_done)
            check_weights();
        end
        next_read++;
      end
    end
  endtask

  task automatic restart_hold_actions();
    next_write = 0;
    next_read = 0;
    ctrl_now = params[2];
    hresetn_edge = -100000;
    weight_reads = 0;
    if (weight_lines == 0)
      fail("case has no weights.hex");
  endtask

  task automatic begin_hold_case(string name);
    start_case(name);
    restart_hold_actions();
  endtask

  task automatic end_hold_case();
    finish_case();
    check_final_weights();
    $display("case %s: weights read at %0d points", case_name, weight_reads);
  endtask

  task automatic test_weight_hold();
    // reset value and read-back while rst_n is low
    case_name = "ctrl";
    hclk_sync();
    ahb_expect(ADDR_CTRL, 32'hF1);
    ahb_write(ADDR_CTRL, 32'hF3);
    ahb_expect(ADDR_CTRL, 32'hF3);
    ctrl_write_read(32'h0000_0002);
    ctrl_write_read(32'hFFFF_FFFD);
    ctrl_write_read(32'hFFFF_FFFF);
    ctrl_write_read(32'h0000_00F1);
    ahb_write(ADDR_CTRL, 32'h2, 3'd0);
    ahb_expect(ADDR_CTRL, 32'hF1);

    ctrl_method = '{BY_SECOND_COPY, BY_WRITE, BY_WRITE, BY_WRITE, BY_WRITE, BY_WRITE};
    begin_hold_case("hold_commits");
    run_hold_actions();
    end_hold_case();

    ctrl_method = '{BY_WRITE, BY_WRITE, BY_WRITE, BY_WRITE, BY_WRITE, BY_WRITE};
    begin_hold_case("hold_channel_off");
    run_hold_actions();
    end_hold_case();
  endtask

  task automatic test_weight_hold_reset();
    int reset_edge;

    // hresetn alone ends the hold
    ctrl_method = '{BY_WRITE, BY_HRESETN, BY_WRITE, BY_WRITE, BY_WRITE, BY_WRITE};
    begin_hold_case("hold_reset");
    run_hold_actions();
    end_hold_case();

    // rst_n alone two commits into the hold, after which the case starts again with the
    // hold set from the end of rst_n
    ctrl_method = '{BY_WRITE, BY_WRITE, BY_WRITE, BY_WRITE, BY_WRITE, BY_WRITE};
    begin_hold_case("hold_reset");
    reset_edge = load_edge(3) + int'($urandom_range(400, 100));
    run_hold_actions(reset_edge);
    wait_edge_phase(reset_edge, -1);
    #(real'($urandom_range(99, 1)) * smp_period / 100.0);
    $display("rst_n with weight hold set at edge %0d", since_release);
    assert_rst();
    hold_rst_minimum();
    load_case("hold_from_reset");
    extend_deadline(real'(stim_lines + 20000) * smp_period * 3.0 + 200000.0);
    restart_counts();
    release_rst();
    ahb_expect(ADDR_CTRL, 32'hF3);
    restart_hold_actions();
    run_hold_actions();
    end_hold_case();
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "stalls": run_case("stalls");
      "lock": begin
        run_case("lock_first0");
        run_case("lock_first1");
        run_case("lock_first2");
        run_case("lock_first3");
        run_case("delay_error");
        run_case("late_join_2048");
        run_case("beyond_2049");
        run_case("beyond_2500_last");
        run_case("beyond_2500_first");
        run_case("delay_max");
        if (corr_lags == 2)
          run_case("delay_change");
        run_case("far_delay");
        run_case("far_on_decision");
      end
      "fade": begin
        run_case("fade_latest");
        run_case("dark_start");
        run_case("relock");
        run_case("fade_1100");
        run_case("fade_2048");
        run_case("relock_2048");
        if (corr_lags == 2) begin
          run_case("stop_on_late");
          run_case("fade_1044");
          run_case("fade_1046");
          run_case("held_stop");
          run_case("held_late");
        end
      end
      "markers": begin
        run_case("false_markers");
        run_case("amplitudes");
        run_case("parity");
        run_case("threshold");
        run_case("decision_edge");
        run_case("spread1025");
        run_case("wrap");
        run_case("slots_full");
        run_case("single_samples");
        run_case("peak_two_back");
      end
      "reset_smp": test_reset_smp();
      "reset_copy": test_reset_copy();
      "reset_ahb": test_reset_ahb();
      "reset_both": test_reset_both();
      "ahb": test_ahb();
      "scan_mid_frame": test_scan_mid_frame();
      "weight_hold": test_weight_hold();
      "weight_hold_reset": test_weight_hold_reset();
      default: begin
        if (case_exists(name))
          run_case(name);
        else
          fail({"unknown test ", name});
      end
    endcase
  endtask

  // a run may name several tests, separated by commas, which follow one another
  task automatic run_tests();
    int first;
    first = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        run_test(test_name.substr(first, i - 1));
        first = i + 1;
      end
    end
  endtask

  // rst_n starts high so that the power-up reset has a falling edge. A simulator that starts
  // every register at zero gives rst_smp_n no edge otherwise, and the registers on the stopped
  // clk_half and clk_qtr would keep their initial values through the first reset.
  initial begin
    #0.002;
    hresetn = 1'b0;
    smp_cycles(12);
    rst_n = 1'b0;
    extend_deadline(400000.0);
    #(20.0 * hclk_period);
    release_hresetn();
    hreset_seen = 1'b1;

    run_tests();

    smp_cycles(10);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("bench failed");
    end
    $finish;
  end

endmodule
