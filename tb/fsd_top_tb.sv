module fsd_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int RLD_LINES = 16384;
  localparam int RXV_LINES = 16384;
  localparam int LLR_LINES = 16384;
  localparam int MAX_TILES = 256;
  localparam int MAX_SYMBOLS = 2 * MAX_TILES;
  localparam int ENGINE_TONES = 64;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_PARAM = 12'h004;
  localparam logic [11:0] ADDR_CFG_MOD = 12'h008;
  localparam logic [11:0] ADDR_CFG_LLR = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_ERR = 12'h014;

  localparam logic [31:0] ID_VALUE = 32'h4653_0001;
  localparam logic [31:0] CFG_MOD_RESET = 32'h0000_00FF;
  localparam logic [31:0] CFG_LLR_RESET = 32'h001F_0100;

  localparam int RST_MIN_CYCLES = 16;
  localparam int PRESET_MIN_CYCLES = 8;
  localparam int STALL_CYCLES = 40000;
  localparam int SETTLE_PCLK = 64;
  localparam int BUSY_POLLS = 2000;
  localparam int STATUS_TRIALS = 100;

  // ports
  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;

  logic [255:0] s_rld_tdata = '0;
  logic         s_rld_tvalid = 1'b0;
  logic         s_rld_tready;
  logic         s_rld_tlast = 1'b0;

  logic [127:0] s_rxv_tdata = '0;
  logic         s_rxv_tvalid = 1'b0;
  logic         s_rxv_tready;
  logic         s_rxv_tlast = 1'b0;

  logic [191:0] m_llr_tdata;
  logic         m_llr_tvalid;
  logic         m_llr_tready = 1'b0;
  logic         m_llr_tlast;

  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic [2:0]   apb_pprot = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  fsd_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .s_rld_tdata  (s_rld_tdata),
    .s_rld_tvalid (s_rld_tvalid),
    .s_rld_tready (s_rld_tready),
    .s_rld_tlast  (s_rld_tlast),
    .s_rxv_tdata  (s_rxv_tdata),
    .s_rxv_tvalid (s_rxv_tvalid),
    .s_rxv_tready (s_rxv_tready),
    .s_rxv_tlast  (s_rxv_tlast),
    .m_llr_tdata  (m_llr_tdata),
    .m_llr_tvalid (m_llr_tvalid),
    .m_llr_tready (m_llr_tready),
    .m_llr_tlast  (m_llr_tlast),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_pstrb    (apb_pstrb),
    .apb_pprot    (apb_pprot),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      ('0),
    .scan_out     ()
  );

  // protocol checkers
  logic armed = 1'b0;
  int   rld_check_failures;
  int   rxv_check_failures;
  int   llr_check_failures;
  int   apb_check_failures;

  fsd_axis_checker #(.WIDTH(256), .DUT_VALID(1'b0), .NAME("s_rld")) u_rld_check (
    .clk(clk), .rst_n(rst_n), .armed(armed), .valid(s_rld_tvalid), .ready(s_rld_tready),
    .last(s_rld_tlast), .data(s_rld_tdata), .failures(rld_check_failures));

  fsd_axis_checker #(.WIDTH(128), .DUT_VALID(1'b0), .NAME("s_rxv")) u_rxv_check (
    .clk(clk), .rst_n(rst_n), .armed(armed), .valid(s_rxv_tvalid), .ready(s_rxv_tready),
    .last(s_rxv_tlast), .data(s_rxv_tdata), .failures(rxv_check_failures));

  fsd_axis_checker #(.WIDTH(192), .DUT_VALID(1'b1), .NAME("m_llr")) u_llr_check (
    .clk(clk), .rst_n(rst_n), .armed(armed), .valid(m_llr_tvalid), .ready(m_llr_tready),
    .last(m_llr_tlast), .data(m_llr_tdata), .failures(llr_check_failures));

  fsd_apb_checker u_apb_check (
    .pclk(pclk), .presetn(presetn), .armed(armed), .psel(apb_psel), .penable(apb_penable),
    .pwrite(apb_pwrite), .pready(apb_pready), .pslverr(apb_pslverr), .prdata(apb_prdata),
    .failures(apb_check_failures));

  // run settings
  string       test_name = "workload";
  string       case_name = "workload";
  int unsigned seed = 1;
  real         period_ns = 0.909;
  real         pclk_ns = 5.0;
  real         pclk_phase = 1.0;
  int          rld_gap = 0;
  int          rxv_gap = 0;
  int          llr_stall = 0;
  int          engines = 8;
  int          failures = 0;
  int          fail_limit = 20;
  longint      max_cycles = 200000;

  int unsigned rng_rld = 1;
  int unsigned rng_rxv = 2;
  int unsigned rng_llr = 3;
  int unsigned rng_cfg = 4;
  int unsigned rng_main = 5;

  // case data
  logic [259:0] rld_mem [RLD_LINES];
  logic [131:0] rxv_mem [RXV_LINES];
  logic [195:0] llr_mem [LLR_LINES];
  logic [67:0]  cfg_mem [MAX_TILES];
  logic [35:0]  err_mem [4];

  int          rld_lines = 0;
  int          rxv_lines = 0;
  int          llr_lines = 0;
  int          cfg_lines = 0;
  int          tile_count = 0;
  int          tile_rld_first [MAX_TILES];
  int          tile_rld_beats [MAX_TILES];
  int          tile_tones [MAX_TILES];
  logic [4:0]  tile_err [MAX_TILES];
  logic [31:0] tile_mod [MAX_TILES];
  logic [31:0] tile_llr [MAX_TILES];
  bit          tile_touched [MAX_TILES];
  bit          tile_done [MAX_TILES];
  int          sym_rxv_first [MAX_SYMBOLS];
  int          sym_rxv_count [MAX_SYMBOLS];
  int          sym_llr_first [MAX_SYMBOLS];
  logic [31:0] case_err = '0;
  logic [31:0] err_required = '0;
  logic [31:0] err_dontcare = '0;

  // stream state
  longint cycle = 0;
  longint progress_cycle = 0;

  int rld_tile = 0;
  int rld_line = 0;
  int rld_stop = 0;
  int rld_started = -1;
  bit rld_offer_in_reset = 1'b0;
  int rld_reset_transfers = 0;

  int rxv_sym = 0;
  int rxv_line = 0;
  int rxv_stop = 0;
  bit rxv_offer_in_reset = 1'b0;
  int rxv_reset_transfers = 0;

  int     llr_sym = 0;
  int     llr_line = 0;
  int     llr_stop = 0;
  int     llr_pass_words = 0;
  int     llr_reset_transfers = 0;
  int     llr_mismatches = 0;
  longint llr_first_cycle = -1;
  longint llr_last_cycle = -1;
  int     llr_counted = 0;

  // configuration agent
  int          cfg_next = 0;
  int          cfg_stop = 0;
  int          cfg_base = 0;
  int          cfg_ready_tile = -1;
  bit          cfg_hold = 1'b1;
  bit          agent_busy = 1'b0;
  bit          cfg_always = 1'b0;
  bit          cfg_random_time = 1'b0;
  logic [31:0] cfg_mod_reg = CFG_MOD_RESET;
  logic [31:0] cfg_llr_reg = CFG_LLR_RESET;

  function automatic int unsigned xorshift(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int unsigned rand_rld();
    rng_rld = xorshift(rng_rld);
    return rng_rld;
  endfunction

  function automatic int unsigned rand_rxv();
    rng_rxv = xorshift(rng_rxv);
    return rng_rxv;
  endfunction

  function automatic int unsigned rand_llr();
    rng_llr = xorshift(rng_llr);
    return rng_llr;
  endfunction

  function automatic int unsigned rand_cfg();
    rng_cfg = xorshift(rng_cfg);
    return rng_cfg;
  endfunction

  function automatic int unsigned rand_main();
    rng_main = xorshift(rng_main);
    return rng_main;
  endfunction

  function automatic void fail(string message);
    failures++;
    if (failures <= fail_limit)
      $display("BENCH FAIL: %s at %0t: %s", test_name, $realtime, message);
  endfunction

  function automatic void end_run();
    failures += rld_check_failures + rxv_check_failures + llr_check_failures + apb_check_failures;
    $display("run %s on case %s: %0d cycles, %0d LLR words compared, %0d wrong, %0d failures", test_name,
             case_name, cycle, llr_counted, llr_mismatches, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures", failures);
      $error("BENCH FAIL");
    end
    $finish;
  endfunction

  // case files
  function automatic void load_case();
    string folder = {"tests/cases/", case_name, "/"};

    for (int i = 0; i < RLD_LINES; i++) rld_mem[i] = '0;
    for (int i = 0; i < RXV_LINES; i++) rxv_mem[i] = '0;
    for (int i = 0; i < LLR_LINES; i++) llr_mem[i] = '0;
    for (int i = 0; i < MAX_TILES; i++) cfg_mem[i] = '0;
    for (int i = 0; i < 4; i++) err_mem[i] = '0;
    $readmemh({folder, "rld.hex"}, rld_mem);
    $readmemh({folder, "rxv.hex"}, rxv_mem);
    $readmemh({folder, "llr.hex"}, llr_mem);
    $readmemh({folder, "cfg.hex"}, cfg_mem);
    $readmemh({folder, "err.hex"}, err_mem);

    rld_lines = -1;
    for (int i = 0; i < RLD_LINES; i++)
      if (rld_mem[i][259]) begin
        rld_lines = i;
        break;
      end
    rxv_lines = -1;
    for (int i = 0; i < RXV_LINES; i++)
      if (rxv_mem[i][131]) begin
        rxv_lines = i;
        break;
      end
    llr_lines = -1;
    for (int i = 0; i < LLR_LINES; i++)
      if (llr_mem[i][195]) begin
        llr_lines = i;
        break;
      end
    cfg_lines = -1;
    for (int i = 0; i < MAX_TILES; i++)
      if (cfg_mem[i][67]) begin
        cfg_lines = i;
        break;
      end
    if (rld_lines < 0 || rxv_lines < 0 || llr_lines < 0 || cfg_lines < 0 || !err_mem[1][35])
      fail($sformatf("case %s is missing, too long for the bench or has no end line", case_name));
    case_err = err_mem[0][31:0];
  endfunction

  function automatic bit perm_ok(logic [255:0] beat1);
    logic [3:0] seen = '0;
    for (int c = 0; c < 4; c++)
      seen[beat1[248 + 2 * c +: 2]] = 1'b1;
    return seen == 4'hF;
  endfunction

  // tiles and symbols by the framing rules
  function automatic void frame_case();
    int         tones = 0;
    int         first = 0;
    logic [4:0] err = '0;
    int         symbols = 0;
    int         position = 0;
    logic [4:0] all_err = '0;

    tile_count = 0;
    for (int line = 0; line + 1 < rld_lines; line += 2) begin
      if (rld_mem[line][256])
        err[0] = 1'b1;
      if (!perm_ok(rld_mem[line + 1][255:0]))
        err[4] = 1'b1;
      tones++;
      if (rld_mem[line + 1][256] || tones == ENGINE_TONES * engines) begin
        if (!rld_mem[line + 1][256])
          err[1] = 1'b1;
        if (tile_count == MAX_TILES) begin
          fail("case has more tiles than the bench holds");
          return;
        end
        tile_rld_first[tile_count] = first;
        tile_rld_beats[tile_count] = line + 2 - first;
        tile_tones[tile_count] = tones;
        tile_err[tile_count] = err;
        tile_count++;
        first = line + 2;
        tones = 0;
        err = '0;
      end
    end
    if (rld_lines % 2 != 0 || tones != 0 || tile_count == 0)
      fail($sformatf("R stream of case %s ends inside a tile", case_name));

    first = 0;
    for (int line = 0; line < rxv_lines; line++)
      if (rxv_mem[line][128]) begin
        if (symbols < MAX_SYMBOLS) begin
          sym_rxv_first[symbols] = first;
          sym_rxv_count[symbols] = line + 1 - first;
        end
        symbols++;
        first = line + 1;
      end
    if (symbols != 2 * tile_count || first != rxv_lines)
      fail($sformatf("case %s has %0d received-vector symbols for %0d tiles", case_name, symbols,
                     tile_count));

    for (int symbol = 0; symbol < 2 * tile_count && symbol < symbols; symbol++) begin
      if (sym_rxv_count[symbol] < tile_tones[symbol / 2])
        tile_err[symbol / 2][2] = 1'b1;
      if (sym_rxv_count[symbol] > tile_tones[symbol / 2])
        tile_err[symbol / 2][3] = 1'b1;
      sym_llr_first[symbol] = position;
      for (int tone = 0; tone < tile_tones[symbol / 2]; tone++)
        if (position + tone >= llr_lines || llr_mem[position + tone][192] != (tone == tile_tones[symbol / 2] - 1)) begin
          fail($sformatf("llr.hex of case %s does not frame symbol %0d as %0d words", case_name, symbol,
                         tile_tones[symbol / 2]));
          break;
        end
      position += tile_tones[symbol / 2];
    end
    if (position != llr_lines)
      fail($sformatf("llr.hex of case %s holds %0d words, the framing gives %0d", case_name, llr_lines,
                     position));

    if (cfg_lines < tile_count)
      fail($sformatf("cfg.hex of case %s has %0d lines for %0d tiles", case_name, cfg_lines, tile_count));
    for (int tile = 0; tile < tile_count; tile++) begin
      tile_mod[tile] = cfg_mem[tile][63:32];
      tile_llr[tile] = cfg_mem[tile][31:0];
      all_err |= tile_err[tile];
    end
    if ({27'b0, all_err} != case_err)
      fail($sformatf("err.hex of case %s is %h, the framing of its streams gives %h", case_name, case_err,
                     all_err));
    $display("case %s: %0d tiles, %0d R beats, %0d vectors, %0d LLR words, ERR %h", case_name, tile_count,
             rld_lines, rxv_lines, llr_lines, case_err);
  endfunction

  // clocks
  task automatic run_clocks();
    real clk_high = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    real clk_low = period_ns - clk_high;

    pclk_phase = (100 + rand_main() % 4800) / 1000.0 * pclk_ns / 5.0;

    fork
      forever begin
        #(clk_low) clk = 1'b1;
        #(clk_high) clk = 1'b0;
      end
      begin
        #(pclk_phase);
        forever begin
          pclk = 1'b1;
          #(pclk_ns / 2.0) pclk = 1'b0;
          #(pclk_ns / 2.0);
        end
      end
    join_none
  endtask

  always @(posedge clk) begin
    cycle++;
    if (cycle > max_cycles) begin
      fail("run time limit");
      end_run();
    end
    if (armed && cycle - progress_cycle > longint'(STALL_CYCLES)) begin
      fail($sformatf("no progress for %0d cycles: R beat %0d of tile %0d, vector %0d of symbol %0d, LLR word %0d of symbol %0d",
                     STALL_CYCLES, rld_line, rld_tile, rxv_line, rxv_sym, llr_line, llr_sym));
      end_run();
    end
    if (failures > fail_limit)
      end_run();
  end

  // r source
  always @(posedge clk) begin
    logic accept;
    logic offer;

    accept = s_rld_tvalid && s_rld_tready === 1'b1;
    if (!rst_n) begin
      if (accept)
        rld_reset_transfers++;
      offer = rld_offer_in_reset && rld_tile < rld_stop;
      s_rld_tvalid <= offer;
      if (offer) begin
        s_rld_tdata <= rld_mem[rld_line][255:0];
        s_rld_tlast <= rld_mem[rld_line][256];
      end
    end else begin
      if (accept) begin
        progress_cycle = cycle;
        if (rld_line == tile_rld_first[rld_tile]) begin
          rld_started = rld_tile;
          tile_touched[rld_tile] = 1'b1;
        end
        rld_line++;
        if (rld_line == tile_rld_first[rld_tile] + tile_rld_beats[rld_tile])
          rld_tile++;
      end
      if (!s_rld_tvalid || accept) begin
        offer = rld_tile < rld_stop;
        if (offer && rld_line == tile_rld_first[rld_tile] && cfg_ready_tile < rld_tile)
          offer = 1'b0;
        if (offer && rld_gap != 0 && rand_rld() % 100 < rld_gap)
          offer = 1'b0;
        s_rld_tvalid <= offer;
        if (offer) begin
          s_rld_tdata <= rld_mem[rld_line][255:0];
          s_rld_tlast <= rld_mem[rld_line][256];
        end else begin
          s_rld_tdata <= {8{rand_rld()}};
          s_rld_tlast <= rand_rld() % 2 == 0;
        end
      end
    end
  end

  // received-vector source
  always @(posedge clk) begin
    logic accept;
    logic offer;

    accept = s_rxv_tvalid && s_rxv_tready === 1'b1;
    if (!rst_n) begin
      if (accept)
        rxv_reset_transfers++;
      offer = rxv_offer_in_reset && rxv_sym < rxv_stop;
      s_rxv_tvalid <= offer;
      if (offer) begin
        s_rxv_tdata <= rxv_mem[rxv_line][127:0];
        s_rxv_tlast <= rxv_mem[rxv_line][128];
      end
    end else begin
      if (accept) begin
        progress_cycle = cycle;
        if (rxv_line == sym_rxv_first[rxv_sym])
          tile_touched[rxv_sym / 2] = 1'b1;
        rxv_line++;
        if (rxv_line == sym_rxv_first[rxv_sym] + sym_rxv_count[rxv_sym])
          rxv_sym++;
      end
      if (!s_rxv_tvalid || accept) begin
        offer = rxv_sym < rxv_stop;
        if (offer && rxv_gap != 0 && rand_rxv() % 100 < rxv_gap)
          offer = 1'b0;
        s_rxv_tvalid <= offer;
        if (offer) begin
          s_rxv_tdata <= rxv_mem[rxv_line][127:0];
          s_rxv_tlast <= rxv_mem[rxv_line][128];
        end else begin
          s_rxv_tdata <= {4{rand_rxv()}};
          s_rxv_tlast <= rand_rxv() % 2 == 0;
        end
      end
    end
  end

  // llr sink and compare
  function automatic void report_mismatch(int symbol, int tone, logic [195:0] expected);
    string differences = "";
    int    shown = 0;

    for (int n = 0; n < 32; n++)
      if (m_llr_tdata[6 * n +: 6] !== expected[6 * n +: 6] && shown < 6) begin
        differences = {differences, $sformatf(" llr %0d: %0d/%0d", n, $signed(expected[6 * n +: 6]),
                                              $signed(m_llr_tdata[6 * n +: 6]))};
        shown++;
      end
    fail($sformatf("case %s word %0d (tile %0d symbol %0d tone %0d): expected tlast %b data %h, got tlast %b data %h;%s",
                   case_name, llr_line, symbol / 2, symbol % 2, tone, expected[192], expected[191:0],
                   m_llr_tlast, m_llr_tdata, differences));
  endfunction

  function automatic void take_llr_word();
    logic [195:0] expected;
    int           tile;
    int           tone;

    if (llr_sym >= llr_stop) begin
      fail($sformatf("case %s: LLR word after the last expected one, tlast %b data %h", case_name,
                     m_llr_tlast, m_llr_tdata));
      return;
    end
    expected = llr_mem[llr_line];
    tile = llr_sym / 2;
    tone = llr_line - sym_llr_first[llr_sym];
    if (m_llr_tdata !== expected[191:0] || m_llr_tlast !== expected[192]) begin
      llr_mismatches++;
      report_mismatch(llr_sym, tone, expected);
    end
    if (llr_first_cycle < 0)
      llr_first_cycle = cycle;
    llr_last_cycle = cycle;
    llr_counted++;
    llr_pass_words++;
    llr_line++;
    if (tone + 1 == tile_tones[tile]) begin
      if (llr_sym % 2 == 1) begin
        tile_done[tile] = 1'b1;
        err_required |= {27'b0, tile_err[tile]};
      end
      llr_sym++;
      if (llr_sym < llr_stop)
        llr_line = sym_llr_first[llr_sym];
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      if (m_llr_tvalid === 1'b1 && m_llr_tready)
        llr_reset_transfers++;
      m_llr_tready <= 1'b1;
    end else begin
      if (m_llr_tvalid === 1'b1 && m_llr_tready) begin
        progress_cycle = cycle;
        take_llr_word();
      end
      m_llr_tready <= llr_stall == 0 || rand_llr() % 100 >= llr_stall;
    end
  end

  // apb master
  // inputs change a fifth of a period after the edge and the slave is sampled just before the
  // next edge, because Verilator applies a non-blocking write from a task resumed at an edge
  // before the design samples that edge
  task automatic apb_align();
    real position;

    position = $realtime - pclk_phase - pclk_ns * $floor(($realtime - pclk_phase) / pclk_ns);
    if ($realtime < pclk_phase || position < 0.1 * pclk_ns || position > 0.8 * pclk_ns) begin
      @(posedge pclk);
      #(0.2 * pclk_ns);
    end
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            input logic [3:0] strobe, output logic [31:0] rdata, output logic slverr);
    int waits = 0;

    apb_align();
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : rand_cfg();
    apb_pstrb = write ? strobe : 4'b0;
    apb_pprot = 3'(rand_cfg());
    @(posedge pclk);
    #(0.2 * pclk_ns);
    apb_penable = 1'b1;
    #(0.6 * pclk_ns);
    while (apb_pready !== 1'b1 && waits < 64) begin
      waits++;
      @(posedge pclk);
      #(0.8 * pclk_ns);
    end
    if (waits == 64)
      fail($sformatf("apb access to %h never completed", address));
    rdata = apb_prdata;
    slverr = apb_pslverr;
    @(posedge pclk);
    #(0.2 * pclk_ns);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwdata = rand_cfg();
    progress_cycle = cycle;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata,
                           input logic [3:0] strobe = 4'hF);
    logic [31:0] rdata;
    logic        slverr;

    apb_access(1'b1, address, wdata, strobe, rdata, slverr);
    if (slverr !== 1'b0)
      fail($sformatf("write to %h answered with apb_pslverr %b", address, slverr));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata);
    logic slverr;

    apb_access(1'b0, address, '0, '0, rdata, slverr);
    if (slverr !== 1'b0)
      fail($sformatf("read of %h answered with apb_pslverr %b", address, slverr));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask,
                                 input logic [31:0] expected, input string what);
    logic [31:0] value;

    apb_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, value, expected, mask));
  endtask

  // the first status read after a write must still show CFG_BUSY
  task automatic wait_cfg_idle(input bit just_written);
    logic [31:0] status;
    int          polls = 0;

    apb_read(ADDR_STATUS, status);
    if (just_written && status[0] !== 1'b1)
      fail($sformatf("STATUS reads %h right after a configuration write, CFG_BUSY expected", status));
    while (status[0] !== 1'b0 && polls < BUSY_POLLS) begin
      apb_read(ADDR_STATUS, status);
      polls++;
    end
    if (polls == BUSY_POLLS)
      fail("CFG_BUSY never cleared");
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    int          polls = 0;

    apb_read(ADDR_STATUS, status);
    while (status[1:0] !== 2'b10 && polls < BUSY_POLLS) begin
      apb_read(ADDR_STATUS, status);
      polls++;
    end
    if (polls == BUSY_POLLS)
      fail($sformatf("STATUS stays at %h, CORE_READY with CFG_BUSY clear expected", status));
  endtask

  task automatic write_config(input logic [31:0] mod_value, input logic [31:0] llr_value, input bit llr_first);
    if (llr_first) begin
      apb_write(ADDR_CFG_LLR, llr_value);
      apb_write(ADDR_CFG_MOD, mod_value);
    end else begin
      apb_write(ADDR_CFG_MOD, mod_value);
      apb_write(ADDR_CFG_LLR, llr_value);
    end
    cfg_mod_reg = mod_value;
    cfg_llr_reg = llr_value;
  endtask

  task automatic read_reset_values(input string what);
    logic [31:0] value;

    expect_register(ADDR_ID, '1, ID_VALUE, what);
    apb_read(ADDR_PARAM, value);
    if (value[31:16] != 0 || value[15:8] != 8'd64 || value[7:4] != 0 || value[3:0] == 0)
      fail($sformatf("%s: PARAM reads %h", what, value));
    expect_register(ADDR_CFG_MOD, '1, CFG_MOD_RESET, what);
    expect_register(ADDR_CFG_LLR, '1, CFG_LLR_RESET, what);
    expect_register(ADDR_ERR, '1, 32'h0, what);
  endtask

  // register block after the first reset
  task automatic check_registers();
    logic [31:0] value;
    logic        slverr;
    logic [11:0] unmapped [4] = '{12'h018, 12'h009, 12'h00E, 12'hFFC};

    read_reset_values("after reset");
    apb_read(ADDR_PARAM, value);
    engines = value[3:0];
    if (engines != 8)
      $display("note: PARAM gives %0d engines, the tile limit follows it", engines);
    wait_core_ready();

    // unmapped and unaligned addresses
    foreach (unmapped[i]) begin
      apb_access(1'b0, unmapped[i], '0, '0, value, slverr);
      if (value !== 32'h0 || slverr !== 1'b1)
        fail($sformatf("read of %h gives %h with apb_pslverr %b", unmapped[i], value, slverr));
      apb_access(1'b1, unmapped[i], 32'hFFFF_FFFF, 4'hF, value, slverr);
      if (slverr !== 1'b1)
        fail($sformatf("write to %h answered without apb_pslverr", unmapped[i]));
    end
    expect_register(ADDR_CFG_MOD, '1, CFG_MOD_RESET, "after writes outside the table");
    expect_register(ADDR_CFG_LLR, '1, CFG_LLR_RESET, "after writes outside the table");

    // read-only registers ignore writes
    apb_write(ADDR_ID, 32'hFFFF_FFFF);
    apb_write(ADDR_PARAM, 32'h0000_0000);
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    expect_register(ADDR_ID, '1, ID_VALUE, "after a write to ID");
    expect_register(ADDR_PARAM, '1, {16'h0, 8'd64, 4'h0, 4'(engines)}, "after a write to PARAM");

    // byte strobes, reserved bits read 0
    apb_write(ADDR_CFG_LLR, 32'hFFE5_5555, 4'b0100);
    wait_cfg_idle(1'b1);
    expect_register(ADDR_CFG_LLR, '1, 32'h0005_0100, "strobe on byte 2");
    apb_write(ADDR_CFG_MOD, 32'hFFFF_5A00, 4'b0010);
    wait_cfg_idle(1'b1);
    expect_register(ADDR_CFG_MOD, '1, 32'h0000_00FF, "strobe on byte 1");
    apb_write(ADDR_CFG_LLR, 32'hFFFF_FEA7, 4'b0011);
    expect_register(ADDR_CFG_LLR, '1, 32'h0005_02A7, "strobes on bytes 0 and 1");
    wait_cfg_idle(1'b0);
    cfg_mod_reg = 32'h0000_00FF;
    cfg_llr_reg = 32'h0005_02A7;
  endtask

  // configuration of each tile ahead of its first beat
  task automatic program_tile(input int tile);
    bit needs_write;
    int choice;

    needs_write = cfg_always || tile_mod[tile] != cfg_mod_reg || tile_llr[tile] != cfg_llr_reg;
    if (needs_write) begin
      if (cfg_random_time && tile != cfg_base) begin
        choice = rand_cfg() % 4;
        if (choice == 1)
          repeat (1 + rand_cfg() % 64) @(posedge pclk);
        if (choice >= 2)
          while (rld_tile < tile && rld_stop > tile - 1)
            @(posedge pclk);
        if (choice == 3)
          repeat (rand_cfg() % 8) @(posedge pclk);
      end
      write_config(tile_mod[tile], tile_llr[tile], cfg_random_time && rand_cfg() % 2 == 0);
      wait_cfg_idle(1'b1);
    end
    cfg_ready_tile = tile;
    cfg_next = tile + 1;
  endtask

  task automatic config_agent();
    bit needs_write;

    forever begin
      @(posedge pclk);
      if (cfg_hold || cfg_next >= cfg_stop)
        continue;
      needs_write = cfg_always || tile_mod[cfg_next] != cfg_mod_reg || tile_llr[cfg_next] != cfg_llr_reg;
      // a tile's configuration may change only once the tile ahead of it has started
      if (needs_write && cfg_next != cfg_base && rld_started < cfg_next - 1)
        continue;
      agent_busy = 1'b1;
      program_tile(cfg_next);
      agent_busy = 1'b0;
    end
  endtask

  task automatic hold_agent();
    cfg_hold = 1'b1;
    while (agent_busy)
      @(posedge pclk);
  endtask

  // stream control
  function automatic void start_streams(input int first, input int stop, input bit offer_in_reset);
    rld_tile = first;
    rld_line = tile_rld_first[first];
    rld_stop = stop;
    rld_started = first - 1;
    rld_offer_in_reset = offer_in_reset;
    rxv_sym = 2 * first;
    rxv_line = sym_rxv_first[2 * first];
    rxv_stop = 2 * stop;
    rxv_offer_in_reset = offer_in_reset;
    llr_sym = 2 * first;
    llr_line = sym_llr_first[2 * first];
    llr_stop = 2 * stop;
    llr_pass_words = 0;
  endfunction

  // base is the tile that may be programmed before the tile ahead of it has started
  function automatic void start_agent(input int first, input int stop, input int ready_tile, input int base);
    cfg_next = first;
    cfg_base = base;
    cfg_stop = stop;
    cfg_ready_tile = ready_tile;
  endfunction

  // errors of tiles cut by a reset may or may not reach ERR
  function automatic void errors_unsettled();
    err_dontcare |= err_required;
    for (int tile = 0; tile < tile_count; tile++) begin
      if (tile_touched[tile] && !tile_done[tile])
        err_dontcare |= {27'b0, tile_err[tile]};
      tile_touched[tile] = 1'b0;
      tile_done[tile] = 1'b0;
    end
    err_required = '0;
  endfunction

  function automatic void errors_cleared();
    err_required = '0;
    err_dontcare = '0;
    for (int tile = 0; tile < tile_count; tile++) begin
      tile_touched[tile] = 1'b0;
      tile_done[tile] = 1'b0;
    end
  endfunction

  task automatic wait_llr_done();
    progress_cycle = cycle;
    while (llr_sym < llr_stop)
      @(posedge clk);
    repeat (64) @(posedge clk);
    if (rld_tile != rld_stop || rxv_sym != rxv_stop)
      fail($sformatf("LLR stream done with R at tile %0d of %0d and vectors at symbol %0d of %0d", rld_tile,
                     rld_stop, rxv_sym, rxv_stop));
  endtask

  task automatic play(input int first, input int stop);
    start_agent(first, stop, first - 1, first);
    start_streams(first, stop, 1'b0);
    cfg_hold = 1'b0;
    wait_llr_done();
  endtask

  task automatic check_err(input string what);
    logic [31:0] value;

    repeat (SETTLE_PCLK) @(posedge pclk);
    apb_read(ADDR_ERR, value);
    if (((value ^ err_required) & ~err_dontcare) != 0)
      fail($sformatf("%s: ERR reads %h, expected %h (don't care %h, case err.hex %h)", what, value,
                     err_required, err_dontcare, case_err));
  endtask

  task automatic clear_err(input logic [31:0] bits);
    apb_write(ADDR_ERR, bits);
  endtask

  // mid-traffic trigger, checked a third of a cycle after each edge
  task automatic wait_mid_traffic(input int min_words, input bit need_idle_agent, output bit found);
    found = 1'b0;
    for (int tries = 0; tries < 400000 && !found; tries++) begin
      @(posedge clk);
      #(0.37 * period_ns);
      if (rld_tile < rld_stop && (rld_line - tile_rld_first[rld_tile]) % 2 == 1
          && rxv_sym < rxv_stop && rxv_line != sym_rxv_first[rxv_sym]
          && llr_pass_words >= min_words && llr_sym < llr_stop
          && (!need_idle_agent || !agent_busy)) begin
        found = 1'b1;
        if (need_idle_agent)
          cfg_hold = 1'b1;
      end
      if (llr_sym >= llr_stop)
        break;
    end
    if (!found)
      fail("traffic never reached the point chosen for the reset");
  endtask

  // core reset in mid-traffic, a write during it, a restart at tile 0 offered at release
  task automatic core_reset_mid_traffic(input int min_words, input int length);
    bit          found;
    logic [31:0] value;
    real         start;

    wait_mid_traffic(min_words, 1'b1, found);
    if (!found)
      return;
    start = $realtime;
    rst_n = 1'b0;
    $display("core reset at %0t for %0d cycles: R beat %0d, vector %0d, LLR word %0d", $realtime, length,
             rld_line, rxv_line, llr_line);
    errors_unsettled();
    start_streams(0, tile_count, 1'b1);
    start_agent(1, tile_count, 0, -1);

    // apb during the core reset
    @(posedge pclk);
    expect_register(ADDR_ID, '1, ID_VALUE, "during the core reset");
    write_config(tile_mod[0], tile_llr[0], 1'b0);
    expect_register(ADDR_CFG_MOD, '1, tile_mod[0], "during the core reset");
    expect_register(ADDR_CFG_LLR, '1, tile_llr[0], "during the core reset");
    while ($realtime < start + (length - 24) * period_ns)
      @(posedge pclk);
    apb_read(ADDR_STATUS, value);
    if (value[1] !== 1'b0)
      fail($sformatf("STATUS reads %h late in a core reset, CORE_READY expected low", value));
    if ($realtime > start + length * period_ns)
      fail("apb accesses outlasted the core reset");
    #(start + length * period_ns - $realtime);
    rst_n = 1'b1;
    cfg_hold = 1'b0;
  endtask

  task automatic run_reset_core();
    start_agent(0, tile_count, -1, 0);
    start_streams(0, tile_count, 1'b0);
    cfg_hold = 1'b0;
    core_reset_mid_traffic(1, 240);
    core_reset_mid_traffic(8, 300);
    wait_llr_done();
    $display("transfers before the resets took effect: %0d R beats, %0d vectors, %0d LLR words",
             rld_reset_transfers, rxv_reset_transfers, llr_reset_transfers);
    check_err("after the core resets");
  endtask

  // apb reset in mid-traffic, the first access right at release
  task automatic apb_reset_mid_traffic(input int length, input bit with_core);
    bit          found = 1'b0;
    int          restart;
    logic [31:0] value;
    logic        slverr;

    // hold the agent once a tile has started on its own configuration, then wait for mid-tone
    for (int tries = 0; tries < 400000 && !found; tries++) begin
      @(posedge clk);
      #(0.37 * period_ns);
      if (!cfg_hold) begin
        if (!agent_busy && rld_tile < rld_stop && rld_started == rld_tile && cfg_ready_tile == rld_tile
            && llr_pass_words > 0 && llr_sym < llr_stop)
          cfg_hold = 1'b1;
      end else if (rld_tile != cfg_ready_tile) begin
        cfg_hold = 1'b0;
      end else if ((rld_line - tile_rld_first[rld_tile]) % 2 == 1) begin
        found = 1'b1;
      end
      if (llr_sym >= llr_stop)
        break;
    end
    if (!found) begin
      fail("traffic never reached the point chosen for the apb reset");
      cfg_hold = 1'b0;
      return;
    end

    @(posedge pclk);
    #(0.3 * pclk_ns);
    presetn = 1'b0;
    if (with_core)
      rst_n = 1'b0;
    $display("%s at %0t: R beat %0d of tile %0d, LLR word %0d", with_core ? "both resets" : "apb reset",
             $realtime, rld_line, rld_tile, llr_line);
    errors_unsettled();
    if (with_core) begin
      restart = rld_tile;
      start_streams(restart, rld_stop, 1'b0);
      start_agent(restart, rld_stop, restart - 1, restart);
      fork
        #(RST_MIN_CYCLES * period_ns) rst_n = 1'b1;
      join_none
    end else begin
      start_agent(cfg_ready_tile + 1, rld_stop, cfg_ready_tile, -1);
    end
    #(length * pclk_ns);
    presetn = 1'b1;

    apb_access(1'b0, ADDR_CFG_MOD, '0, '0, value, slverr);
    if (value !== CFG_MOD_RESET || slverr !== 1'b0)
      fail($sformatf("first access after the apb reset reads CFG_MOD %h with apb_pslverr %b", value, slverr));
    read_reset_values("after the apb reset");
    cfg_mod_reg = CFG_MOD_RESET;
    cfg_llr_reg = CFG_LLR_RESET;
    wait_core_ready();
    cfg_hold = 1'b0;
  endtask

  task automatic run_reset_apb();
    start_agent(0, tile_count, -1, 0);
    start_streams(0, tile_count, 1'b0);
    cfg_hold = 1'b0;
    apb_reset_mid_traffic(20, 1'b0);
    wait_llr_done();
    check_err("after the apb reset");
  endtask

  // minimum-length resets from a random start, then swept over a configuration transfer
  task automatic core_reset_min_mid_traffic();
    bit found;
    int restart;

    wait_mid_traffic(1, 1'b1, found);
    if (!found)
      return;
    rst_n = 1'b0;
    // restart at the first tile whose configuration the register block holds
    restart = rld_tile;
    while (restart < cfg_ready_tile && (tile_mod[restart] != cfg_mod_reg || tile_llr[restart] != cfg_llr_reg))
      restart++;
    $display("minimum core reset at %0t: R beat %0d, restart at tile %0d", $realtime, rld_line, restart);
    errors_unsettled();
    start_streams(restart, rld_stop, 1'b1);
    start_agent(restart + 1, rld_stop, restart, -1);
    #(RST_MIN_CYCLES * period_ns);
    rst_n = 1'b1;
    cfg_hold = 1'b0;
  endtask

  task automatic sweep_transfer(input int first_offset, input int last_offset);
    int          tiles [$];
    int          tile;
    int          previous;
    real         write_end;
    real         target;
    logic [31:0] status;

    for (int t = 0; t < tile_count; t++)
      if (tile_tones[t] <= 100)
        tiles.push_back(t);
    if (tiles.size() < 2) begin
      fail("case has too few short tiles for the reset sweep");
      return;
    end

    previous = -1;
    for (int offset = first_offset; offset <= last_offset; offset++) begin
      tile = tiles[(offset - first_offset) % tiles.size()];
      if (tile == previous)
        tile = tiles[(offset - first_offset + 1) % tiles.size()];
      previous = tile;

      // modulation first, then the swept transfer of CFG_LLR
      @(posedge pclk);
      apb_write(ADDR_CFG_MOD, tile_mod[tile]);
      wait_cfg_idle(1'b1);
      cfg_mod_reg = tile_mod[tile];
      apb_align();
      write_end = pclk_phase + pclk_ns * ($floor(($realtime - pclk_phase) / pclk_ns) + 2.0);
      fork
        begin
          apb_write(ADDR_CFG_LLR, tile_llr[tile]);
          cfg_llr_reg = tile_llr[tile];
        end
        begin
          target = write_end + offset * period_ns;
          if (target > $realtime)
            #(target - $realtime);
          @(posedge clk);
          #(0.37 * period_ns);
          rst_n = 1'b0;
          $display("sweep %0d: core reset at %0t, CFG_LLR written at %0t, tile %0d follows", offset, $realtime,
                   write_end, tile);
          errors_unsettled();
          start_agent(tile + 1, tile + 1, tile, -1);
          start_streams(tile, tile + 1, 1'b1);
          #(RST_MIN_CYCLES * period_ns);
          rst_n = 1'b1;
        end
      join
      wait_llr_done();
      apb_read(ADDR_STATUS, status);
      if (status[0] !== 1'b0)
        fail($sformatf("CFG_BUSY still set after tile %0d", tile));
    end
  endtask

  task automatic run_reset_min();
    int          stop;
    int          transfer_cycles;
    longint      written;
    logic [31:0] status;

    // rst_n alone
    stop = tile_count < 6 ? tile_count : 6;
    start_agent(0, stop, -1, 0);
    start_streams(0, stop, 1'b0);
    cfg_hold = 1'b0;
    core_reset_min_mid_traffic();
    wait_llr_done();

    // presetn alone
    start_agent(0, stop, -1, 0);
    start_streams(0, stop, 1'b0);
    cfg_hold = 1'b0;
    apb_reset_mid_traffic(PRESET_MIN_CYCLES, 1'b0);
    wait_llr_done();

    // both
    start_agent(0, stop, -1, 0);
    start_streams(0, stop, 1'b0);
    cfg_hold = 1'b0;
    apb_reset_mid_traffic(PRESET_MIN_CYCLES, 1'b1);
    wait_llr_done();
    check_err("after the minimum resets");
    hold_agent();

    // length of one transfer, from the write to CFG_BUSY read clear
    @(posedge pclk);
    apb_write(ADDR_CFG_LLR, CFG_LLR_RESET);
    written = cycle;
    wait_cfg_idle(1'b1);
    transfer_cycles = int'(cycle - written);
    apb_write(ADDR_CFG_LLR, cfg_llr_reg);
    wait_cfg_idle(1'b1);
    $display("configuration transfer seen in %0d cycles, reset swept from -4 to %0d", transfer_cycles,
             transfer_cycles + 4);
    sweep_transfer(-4, transfer_cycles + 4);
    check_err("after the reset sweep");
    apb_read(ADDR_STATUS, status);
    if (status[1:0] !== 2'b10)
      fail($sformatf("STATUS reads %h at the end", status));
  endtask

  // core resets with nothing written and no error pending, STATUS read through each
  task automatic run_reset_status();
    real         start;
    int          length;
    longint      released;
    int          latency;
    int          shortest = STALL_CYCLES;
    int          longest = 0;
    logic [31:0] status;
    bit          busy;

    for (int trial = 0; trial < STATUS_TRIALS; trial++) begin
      repeat (8 + rand_main() % 64) @(posedge clk);
      #((rand_main() % 100) / 100.0 * period_ns);
      length = RST_MIN_CYCLES + 24 + rand_main() % 64;
      rst_n = 1'b0;
      start = $realtime;
      busy = 1'b0;
      while ($realtime + 4.0 * pclk_ns < start + length * period_ns) begin
        apb_read(ADDR_STATUS, status);
        busy |= status[0] !== 1'b0;
      end
      if (busy)
        fail($sformatf("STATUS shows CFG_BUSY during core reset %0d of %0d cycles, with nothing written",
                       trial, length));
      #(start + length * period_ns - $realtime);
      rst_n = 1'b1;

      released = cycle;
      while (s_rld_tready !== 1'b1 && cycle - released < longint'(STALL_CYCLES))
        @(posedge clk);
      latency = int'(cycle - released);
      shortest = latency < shortest ? latency : shortest;
      longest = latency > longest ? latency : longest;
      wait_core_ready();
    end
    $display("%0d core resets: readies %0d to %0d cycles after the release", STATUS_TRIALS, shortest, longest);
    play(0, tile_count);
    check_err("after the core resets");
  endtask

  // framing errors twice, cleared in between
  task automatic run_framing();
    logic [31:0] value;
    logic [31:0] lowest;

    for (int pass = 0; pass < 2; pass++) begin
      play(0, tile_count);
      check_err($sformatf("framing pass %0d", pass));
      apb_read(ADDR_ERR, value);
      if (value[4:0] != case_err[4:0])
        fail($sformatf("framing pass %0d: ERR reads %h, err.hex %h", pass, value, case_err));
      lowest = case_err & -case_err;
      clear_err(lowest);
      expect_register(ADDR_ERR, '1, case_err & ~lowest, "ERR after clearing its lowest bit");
      clear_err(case_err);
      expect_register(ADDR_ERR, '1, 32'h0, "ERR after clearing");
      errors_cleared();
    end
  endtask

  task automatic run_plain();
    real rate;

    play(0, tile_count);
    check_err("end of case");
    if (test_name == "workload") begin
      if (tile_count < 2)
        fail("workload case needs two tiles for a bank switch");
      rate = (llr_counted - 1) / ((llr_last_cycle - llr_first_cycle) * period_ns) * 1000.0;
      $display("FIGURE mtones_per_s %0.1f", rate);
      $display("FIGURE steady_start_ns %0.1f", llr_first_cycle * period_ns);
      $display("FIGURE steady_end_ns %0.1f", llr_last_cycle * period_ns);
    end
  endtask

  // clock gates of the top
  // The names exist only in the RTL, so the netlist runs of the sign-off
  // leave this out. A group may change at an edge only when the bench's own
  // view of its load condition held in the cycle before that edge.
`ifdef GATE_CHECKS
  localparam int GATE_ENGINES = 6;
  localparam int FIFO_ENTRIES = 5;
  localparam int RESET_SETTLE = 8;

  // The units leave reset a few edges after the pin rises, and no beat or
  // LLR word reaches them before then, so the bench holds its own write
  // pointers at entry 0 over the same span and checks nothing in it.
  int gate_clear = 0;
  bit gate_armed = 1'b0;

  always @(posedge clk) begin
    gate_clear <= rst_n !== 1'b1 ? 0 : gate_clear + (gate_clear < RESET_SETTLE);
    gate_armed <= armed && gate_clear == RESET_SETTLE;
  end

  function automatic bit gate_checked();
    return armed && gate_armed;
  endfunction

  function automatic void gate_fail(string gate, string register, string reason);
    fail($sformatf("clock gate %s: %s changed without %s", gate, register, reason));
  endfunction

  initial
    if ($bits(dut.engine_llr_valid) != GATE_ENGINES)
      fail($sformatf("the clock-gate checks cover %0d engines, the top has %0d", GATE_ENGINES,
                     $bits(dut.engine_llr_valid)));

  // skid entries of both streams
  logic rld_accept;
  logic rxv_accept;
  bit   rld_pointer = 1'b0;
  bit   rxv_pointer = 1'b0;

  assign rld_accept = s_rld_tvalid === 1'b1 && s_rld_tready === 1'b1;
  assign rxv_accept = s_rxv_tvalid === 1'b1 && s_rxv_tready === 1'b1;

  always @(posedge clk) begin
    if (gate_clear < RESET_SETTLE) begin
      rld_pointer <= 1'b0;
      rxv_pointer <= 1'b0;
    end else begin
      rld_pointer <= rld_pointer ^ rld_accept;
      rxv_pointer <= rxv_pointer ^ rxv_accept;
    end
  end

  for (genvar index = 0; index < 2; index++) begin : g_skid_check
    logic         rld_loads;
    logic         rxv_loads;
    logic [256:0] rld_seen;
    logic [128:0] rxv_seen;

    always @(posedge clk) begin
      if (gate_checked() && !rld_loads && dut.u_rld_in.g_entry[index].storage !== rld_seen)
        gate_fail($sformatf("u_rld_in.g_entry[%0d].u_gate", index), "storage",
                  $sformatf("a beat accepted into entry %0d", index));
      if (gate_checked() && !rxv_loads && dut.u_rxv_in.g_entry[index].storage !== rxv_seen)
        gate_fail($sformatf("u_rxv_in.g_entry[%0d].u_gate", index), "storage",
                  $sformatf("a beat accepted into entry %0d", index));
      rld_loads <= rld_accept && rld_pointer == 1'(index);
      rxv_loads <= rxv_accept && rxv_pointer == 1'(index);
      rld_seen <= dut.u_rld_in.g_entry[index].storage;
      rxv_seen <= dut.u_rxv_in.g_entry[index].storage;
    end
  end

  // llr fifo entries of every engine
  for (genvar engine = 0; engine < GATE_ENGINES; engine++) begin : g_fifo_check
    logic llr_valid;
    int   write_entry = 0;

    assign llr_valid = dut.engine_llr_valid[engine] === 1'b1;

    always @(posedge clk) begin
      if (gate_clear < RESET_SETTLE)
        write_entry <= 0;
      else if (llr_valid)
        write_entry <= (write_entry + 1) % FIFO_ENTRIES;
    end

    for (genvar index = 0; index < FIFO_ENTRIES; index++) begin : g_entry_check
      logic         entry_loads;
      logic [191:0] entry_seen;

      always @(posedge clk) begin
        if (gate_checked() && !entry_loads && dut.u_merge.g_fifo[engine].g_entry[index].storage !== entry_seen)
          gate_fail($sformatf("u_merge.g_fifo[%0d].g_entry[%0d].u_gate", engine, index), "storage",
                    $sformatf("llr_valid of engine %0d writing entry %0d", engine, index));
        entry_loads <= llr_valid && write_entry == index;
        entry_seen <= dut.u_merge.g_fifo[engine].g_entry[index].storage;
      end
    end
  end

  // output and skid registers of the merge
  logic         merge_pop;
  logic         out_loads;
  logic         skid_loads;
  logic [191:0] out_seen;
  logic [191:0] skid_seen;

  assign merge_pop = dut.u_merge.pop === 1'b1;

  always @(posedge clk) begin
    if (gate_checked() && !out_loads && m_llr_tdata !== out_seen)
      gate_fail("u_merge.u_out_gate", "m_llr_tdata", "a word taken by the output register");
    if (gate_checked() && !skid_loads && dut.u_merge.skid_data !== skid_seen)
      gate_fail("u_merge.u_skid_gate", "skid_data", "a word leaving the FIFOs");
    out_loads <= (m_llr_tvalid !== 1'b1 || m_llr_tready === 1'b1) && (dut.u_merge.skid_valid === 1'b1 || merge_pop);
    skid_loads <= merge_pop;
    out_seen <= m_llr_tdata;
    skid_seen <= dut.u_merge.skid_data;
  end
`endif

  // main sequence
  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    case_name = test_name;
    case (test_name)
      "backpressure": case_name = "framing";
      "reset_core":   case_name = "reset";
      "reset_apb":    case_name = "modulations";
      "reset_min":    case_name = "cfg_change";
      "reset_status": case_name = "reset";
      default: ;
    endcase
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("fail_limit=%d", fail_limit));
    if (test_name == "backpressure") begin
      rld_gap = 30;
      rxv_gap = 40;
      llr_stall = 40;
    end
    if (test_name == "cfg_change") begin
      cfg_always = 1'b1;
      cfg_random_time = 1'b1;
    end
    void'($value$plusargs("rld_gap=%d", rld_gap));
    void'($value$plusargs("rxv_gap=%d", rxv_gap));
    void'($value$plusargs("llr_stall=%d", llr_stall));
    rng_rld = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
    rng_rxv = 32'h2345_6789 ^ (seed * 32'h85EB_CA6B);
    rng_llr = 32'h3456_789A ^ (seed * 32'hC2B2_AE35);
    rng_cfg = 32'h4567_89AB ^ (seed * 32'h27D4_EB2F);
    rng_main = 32'h5678_9ABC ^ (seed * 32'h1656_67B1);
    for (int tile = 0; tile < MAX_TILES; tile++) begin
      tile_touched[tile] = 1'b0;
      tile_done[tile] = 1'b0;
    end
    $display("run %s on case %s, seed %0d, clk %0.3f ns", test_name, case_name, seed, period_ns);
    load_case();

    // The design's own assertions watch state that only a reset defines, so
    // they are held off from a random start until both first resets end.
    $assertoff(0, dut);

    // both resets from time zero, at exactly the minimum length in reset_min
    rst_n = 1'b0;
    presetn = 1'b0;
    run_clocks();
    fork
      #((test_name == "reset_min" ? RST_MIN_CYCLES : 40) * period_ns) rst_n = 1'b1;
      #((test_name == "reset_min" ? PRESET_MIN_CYCLES : 12) * pclk_ns) presetn = 1'b1;
    join
    $asserton(0, dut);
    progress_cycle = cycle;
    armed = 1'b1;
    check_registers();
    frame_case();
    if (failures != 0)
      end_run();
    fork
      config_agent();
    join_none

    case (test_name)
      "framing":    run_framing();
      "reset_core": run_reset_core();
      "reset_apb":  run_reset_apb();
      "reset_min":  run_reset_min();
      "reset_status": run_reset_status();
      default:      run_plain();
    endcase
    end_run();
  end

endmodule
