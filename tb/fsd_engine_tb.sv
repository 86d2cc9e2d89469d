module fsd_engine_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int RLD_LINES = 8192;
  localparam int RXV_LINES = 8192;
  localparam int LLR_LINES = 8192;
  localparam int CAND_LINES = 65536;
  localparam int MAX_TILES = 256;
  localparam int BRANCHES = 16;
  localparam int BANKS = 2;
  localparam int RING_ENTRIES = 128;
  localparam int LLR_CREDITS = 5;
  localparam int LATENCY_LIMIT = 64;
  localparam int STALL_CYCLES = 20000;

  localparam logic [3:0] OP_BEAT = 4'd0;
  localparam logic [3:0] OP_TILE_END = 4'd1;
  localparam logic [3:0] OP_END = 4'd8;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         rld_valid = 1'b0;
  logic [255:0] rld_data = '0;
  logic         rld_tile_end = 1'b0;
  logic         rld_bank_credit;
  logic         rxv_valid = 1'b0;
  logic [127:0] rxv_data = '0;
  logic         rxv_pad = 1'b0;
  logic         rxv_credit;
  logic         llr_valid;
  logic [191:0] llr_data;
  logic         llr_credit = 1'b0;
  logic [7:0]   cfg_mod = '0;
  logic [9:0]   cfg_scale = '0;
  logic [4:0]   cfg_clip = '0;
  logic         eng_ready;
  logic         sts_perm_error;

  fsd_engine dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (4'b0),
    .scan_out        (),
    .rld_valid       (rld_valid),
    .rld_data        (rld_data),
    .rld_tile_end    (rld_tile_end),
    .rld_bank_credit (rld_bank_credit),
    .rxv_valid       (rxv_valid),
    .rxv_data        (rxv_data),
    .rxv_pad         (rxv_pad),
    .rxv_credit      (rxv_credit),
    .llr_valid       (llr_valid),
    .llr_data        (llr_data),
    .llr_credit      (llr_credit),
    .cfg_mod         (cfg_mod),
    .cfg_scale       (cfg_scale),
    .cfg_clip        (cfg_clip),
    .eng_ready       (eng_ready),
    .sts_perm_error  (sts_perm_error)
  );

  // settings
  string       case_name = "engine_basic";
  string       mode = "random";
  int unsigned seed = 1;
  real         period_ns = 0.909;
  bit          back_to_back = 1'b0;
  bit          vectors_first = 1'b0;
  int          failures = 0;
  int unsigned rng_rld = 1;
  int unsigned rng_rxv = 2;
  int unsigned rng_llr = 3;

  // case data
  logic [259:0] rld_mem [RLD_LINES];
  logic [131:0] rxv_mem [RXV_LINES];
  logic [195:0] llr_mem [LLR_LINES];
  logic [67:0]  cand_mem [CAND_LINES];
  int           rld_lines = 0;
  int           rxv_lines = 0;
  int           llr_lines = 0;
  int           cand_lines = 0;
  int           tile_count = 0;
  int           tile_tones [MAX_TILES];
  int           tile_end_line [MAX_TILES];
  int           bad_perm_tones = 0;

  // driver and monitor state
  bit     running = 1'b0;
  longint cycle = 0;
  longint progress_cycle = 0;
  int     rld_line = 0;
  int     bank_credits = BANKS;
  bit     tile_open = 1'b0;
  int     tiles_sent = 0;
  int     tiles_freed = 0;
  int     rxv_allowed = 0;
  longint end_due = -1;
  int     rxv_line = 0;
  int     rxv_credits = RING_ENTRIES;
  longint rxv_last_cycle = -10;
  int     llr_index = 0;
  int     llr_outstanding = 0;
  longint credit_due [$];
  int     cand_index = 0;
  longint read_cycles [$];
  int     reads = 0;
  int     latency_max = 0;
  int     latency_min = 1000;
  int     perm_pulses = 0;
  longint first_read = -1;
  longint last_read = -1;
  longint read_gap_min = 1000;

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

  function automatic void fail(string message);
    failures++;
    if (failures <= 20)
      $display("BENCH FAIL: %s at %0t: %s", case_name, $realtime, message);
  endfunction

  function automatic void end_run();
    $display("engine run %s %s: %0d cycles, %0d failures", case_name, mode, cycle, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures", failures);
      $error("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic bit perm_ok(logic [255:0] beat1);
    logic [3:0] seen = '0;
    for (int c = 0; c < 4; c++)
      seen[beat1[248 + 2 * c +: 2]] = 1'b1;
    return seen == 4'hF;
  endfunction

  function automatic void load_case();
    string folder = {"tests/cases/", case_name, "/"};
    int    beats = 0;
    int    tones = 0;

    for (int i = 0; i < RLD_LINES; i++) rld_mem[i] = '0;
    for (int i = 0; i < RXV_LINES; i++) rxv_mem[i] = '0;
    for (int i = 0; i < LLR_LINES; i++) llr_mem[i] = '0;
    for (int i = 0; i < CAND_LINES; i++) cand_mem[i] = '0;
    $readmemh({folder, "eng_rld.hex"}, rld_mem);
    $readmemh({folder, "eng_rxv.hex"}, rxv_mem);
    $readmemh({folder, "eng_llr.hex"}, llr_mem);
    $readmemh({folder, "eng_cand.hex"}, cand_mem);

    rld_lines = -1;
    for (int i = 0; i < RLD_LINES; i++)
      if (rld_mem[i][259:256] == OP_END) begin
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
    cand_lines = -1;
    for (int i = 0; i < CAND_LINES; i++)
      if (cand_mem[i][67]) begin
        cand_lines = i;
        break;
      end
    if (rld_lines < 0 || rxv_lines < 0 || llr_lines < 0 || cand_lines < 0) begin
      fail($sformatf("case %s is missing, too long for the bench or has no end line", case_name));
      return;
    end

    for (int line = 0; line < rld_lines; line++) begin
      if (rld_mem[line][259:256] == OP_BEAT) begin
        beats++;
        if (beats % 2 == 0 && !perm_ok(rld_mem[line][255:0]))
          bad_perm_tones++;
      end else if (rld_mem[line][259:256] == OP_TILE_END) begin
        if (beats % 2 != 0 || beats > 128)
          fail($sformatf("tile %0d of case %s has %0d beats", tile_count, case_name, beats));
        tile_tones[tile_count] = beats / 2;
        tile_end_line[tile_count] = line;
        tile_count++;
        tones += beats / 2;
        beats = 0;
      end else begin
        fail($sformatf("eng_rld.hex line %0d has operation %h", line, rld_mem[line][259:256]));
      end
    end
    if (beats != 0)
      fail("eng_rld.hex ends inside a tile");
    if (rxv_lines != 2 * tones || llr_lines != 2 * tones || cand_lines != BRANCHES * llr_lines)
      fail($sformatf("case %s: %0d tones, %0d vectors, %0d LLR words, %0d candidates", case_name, tones,
                     rxv_lines, llr_lines, cand_lines));
    $display("case %s: %0d tiles, %0d tones, %0d tones with a bad perm", case_name, tile_count, tones,
             bad_perm_tones);
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (running && cycle - progress_cycle > STALL_CYCLES) begin
      fail($sformatf("no progress for %0d cycles: R line %0d, vector %0d, LLR word %0d, candidate %0d",
                     STALL_CYCLES, rld_line, rxv_line, llr_index, cand_index));
      end_run();
    end
    if (failures > 20)
      end_run();
  end

  // r beats and tile ends, as the deal sends them
  always @(posedge clk) begin
    logic [3:0] op;
    logic       go;

    if (running && rld_bank_credit === 1'b1) begin
      bank_credits++;
      tiles_freed++;
      if (bank_credits > BANKS || tiles_freed > tiles_sent)
        fail("rld_bank_credit for a bank that was not in use");
    end
    rld_valid <= 1'b0;
    rld_tile_end <= 1'b0;
    rld_data <= back_to_back ? rld_data : {8{rand_rld()}};
    if (!tile_open && !back_to_back) begin
      cfg_mod <= 8'(rand_rld());
      cfg_scale <= 10'(rand_rld());
      cfg_clip <= 5'(rand_rld());
    end
    go = running && rld_line < rld_lines && (back_to_back || rand_rld() % 100 >= 25);
    if (go && !tile_open) begin
      if (bank_credits > 0) begin
        bank_credits--;
        tile_open = 1'b1;
      end else begin
        go = 1'b0;
      end
    end
    op = rld_mem[rld_line][259:256];

    // a tile's vectors may go ahead of its tile end, which then waits
    if (go && vectors_first && op == OP_TILE_END) begin
      if (end_due < 0) begin
        end_due = cycle + 8 + rand_rld() % 48;
        rxv_allowed += 2 * tile_tones[tiles_sent];
      end
      if (cycle < end_due)
        go = 1'b0;
    end

    if (go) begin
      cfg_mod <= rld_mem[tile_end_line[tiles_sent]][7:0];
      cfg_scale <= rld_mem[tile_end_line[tiles_sent]][17:8];
      cfg_clip <= rld_mem[tile_end_line[tiles_sent]][22:18];
      if (op == OP_BEAT) begin
        rld_valid <= 1'b1;
        rld_data <= rld_mem[rld_line][255:0];
      end else begin
        rld_tile_end <= 1'b1;
        tile_open = 1'b0;
        if (!vectors_first)
          rxv_allowed += 2 * tile_tones[tiles_sent];
        end_due = -1;
        tiles_sent++;
      end
      rld_line++;
      progress_cycle = cycle;
    end
  end

  // received vectors, two cycles apart at least
  always @(posedge clk) begin
    logic go;

    if (running && rxv_credit === 1'b1) begin
      rxv_credits++;
      if (rxv_credits > RING_ENTRIES)
        fail("rxv_credit beyond the ring size");
    end
    rxv_valid <= 1'b0;
    if (!back_to_back) begin
      rxv_data <= {4{rand_rxv()}};
      rxv_pad <= rand_rxv() % 2 == 0;
    end
    go = running && rxv_line < rxv_allowed && rxv_credits > 0 && cycle - rxv_last_cycle >= 2
         && (back_to_back || rand_rxv() % 100 >= 40);
    if (go) begin
      rxv_valid <= 1'b1;
      rxv_data <= rxv_mem[rxv_line][127:0];
      rxv_pad <= rxv_mem[rxv_line][128];
      rxv_credits--;
      rxv_line++;
      rxv_last_cycle = cycle;
      progress_cycle = cycle;
    end
  end

  // llr_data holds its word between llr_valid cycles
  logic [191:0] llr_data_held;

  always @(posedge clk) begin
    if (running && llr_valid !== 1'b1 && llr_data !== llr_data_held)
      fail($sformatf("clock gate u_llr_gate: llr_data changed without llr_valid: %h after %h", llr_data,
                     llr_data_held));
    llr_data_held <= llr_data;
  end

  // llr words and credit return
  always @(posedge clk) begin
    int delay;

    if (llr_credit)
      llr_outstanding--;
    if (running && $isunknown({llr_valid, rld_bank_credit, rxv_credit, eng_ready, sts_perm_error}))
      fail("unknown control output");
    if (running && llr_valid === 1'b1) begin
      progress_cycle = cycle;
      if (llr_index >= llr_lines) begin
        fail($sformatf("LLR word after the last expected one: %h", llr_data));
      end else if (llr_data !== llr_mem[llr_index][191:0]) begin
        fail($sformatf("case %s LLR word %0d: expected %h, got %h", case_name, llr_index,
                       llr_mem[llr_index][191:0], llr_data));
      end
      llr_index++;
      llr_outstanding++;
      if (llr_outstanding > LLR_CREDITS)
        fail("llr_valid without an LLR credit");
      delay = back_to_back ? 0 : rand_llr() % 41;
      credit_due.push_back(cycle + delay);

      // latency from the read of the tone's R
`ifndef PORTS_ONLY
      if (read_cycles.size() == 0) begin
        fail("LLR word with no tone read before it");
      end else begin
        delay = int'(cycle - read_cycles.pop_front());
        if (delay > latency_max)
          latency_max = delay;
        if (delay < latency_min)
          latency_min = delay;
        if (delay > LATENCY_LIMIT)
          fail($sformatf("LLR word %0d came %0d cycles after its tone read", llr_index - 1, delay));
      end
`endif
    end
    llr_credit <= 1'b0;
    if (credit_due.size() != 0 && credit_due[0] <= cycle) begin
      void'(credit_due.pop_front());
      llr_credit <= 1'b1;
    end
  end

  // tone reads and candidates inside the engine
  // PORTS_ONLY leaves them out, for runs on a netlist without the hierarchy.
`ifndef PORTS_ONLY
  always @(posedge clk) begin
    if (running && dut.tone_read === 1'b1) begin
      read_cycles.push_back(cycle);
      reads++;
      if (last_read >= 0 && cycle - last_read < read_gap_min)
        read_gap_min = cycle - last_read;
      if (first_read < 0)
        first_read = cycle;
      last_read = cycle;
    end
    if (running && dut.u_list_llr.cand_valid === 1'b1) begin
      if (cand_index >= cand_lines) begin
        fail("candidate after the last expected one");
      end else if (dut.u_list_llr.cand_metric !== cand_mem[cand_index][63:40]
                   || dut.u_list_llr.cand_levels !== cand_mem[cand_index][39:0]) begin
        fail($sformatf("case %s tone %0d branch %0d: expected metric %0d levels %h, got metric %0d levels %h",
                       case_name, cand_index / BRANCHES, cand_index % BRANCHES, cand_mem[cand_index][63:40],
                       cand_mem[cand_index][39:0], dut.u_list_llr.cand_metric, dut.u_list_llr.cand_levels));
      end
      cand_index++;
    end
  end

  // clock gates of the engine
  // A group may change at an edge only if the bench's own view of its load
  // condition held in the cycle before that edge.
  bit gate_armed = 1'b0;

  always @(posedge clk)
    gate_armed <= running;

  function automatic bit gate_checked();
    return running && gate_armed;
  endfunction

  function automatic void gate_fail(string gate, string register, string reason);
    fail($sformatf("clock gate %s: %s changed without %s", gate, register, reason));
  endfunction

  // port registers and ring, as the engine sees them a cycle later
  bit     rxv_registered = 1'b0;
  bit     vector_waiting = 1'b0;
  bit     rld_registered = 1'b0;
  bit     rld_registered_bank = 1'b0;
  bit     rld_registered_beat = 1'b0;
  bit     tile_end_registered = 1'b0;
  bit     tile_end_bank = 1'b0;
  bit     load_bank_model = 1'b0;
  bit     beat_model = 1'b0;
  int     tile_ends_seen = 0;
  bit     read_registered = 1'b0;
  bit     read_bank_model = 1'b0;
  int     read_tile = 0;
  int     tile_reads = 0;

  always @(posedge clk) begin
    int tile;
    int reads;

    rxv_registered <= rxv_valid === 1'b1;
    vector_waiting <= rxv_registered || (vector_waiting && dut.tone_read === 1'b1);
    rld_registered <= rld_valid === 1'b1;
    rld_registered_bank <= load_bank_model;
    rld_registered_beat <= beat_model;
    tile_end_registered <= rld_tile_end === 1'b1;
    tile_end_bank <= load_bank_model;
    read_registered <= dut.tone_read === 1'b1;

    // beats alternate, and an empty tile leaves the load bank as it was
    if (rld_valid === 1'b1)
      beat_model <= !beat_model;
    if (rld_tile_end === 1'b1) begin
      beat_model <= 1'b0;
      if (tile_ends_seen < tile_count && tile_tones[tile_ends_seen] != 0)
        load_bank_model <= !load_bank_model;
      tile_ends_seen <= tile_ends_seen + 1;
    end

    // every tone of a tile is read once for each symbol, empty tiles skipped
    if (dut.tone_read === 1'b1) begin
      tile = read_tile;
      while (tile < tile_count && tile_tones[tile] == 0)
        tile++;
      reads = tile_reads + 1;
      if (tile < tile_count && reads == 2 * tile_tones[tile]) begin
        read_bank_model <= !read_bank_model;
        tile++;
        reads = 0;
      end
      read_tile <= tile;
      tile_reads <= reads;
    end
  end

  logic         hold_loads;
  logic [127:0] vector_hold_seen;
  logic         pad_hold_seen;
  logic         pad_loads;
  logic [127:0] pad_flags_seen;
  logic         read_loads;
  logic [255:0] beat0_seen;
  logic [255:0] beat1_seen;
  logic [127:0] vector_seen;
  logic         pad_seen;
  logic [22:0]  config_seen;

  always @(posedge clk) begin
    if (gate_checked() && !hold_loads) begin
      if (dut.u_tile_buffer.vector_hold !== vector_hold_seen)
        gate_fail("u_tile_buffer.u_hold_gate", "vector_hold", "a received vector in the port register");
      if (dut.u_tile_buffer.pad_hold !== pad_hold_seen)
        gate_fail("u_tile_buffer.u_hold_gate", "pad_hold", "a received vector in the port register");
    end
    if (gate_checked() && !pad_loads && dut.u_tile_buffer.pad_flags !== pad_flags_seen)
      gate_fail("u_tile_buffer.u_pad_gate", "pad_flags", "a waiting vector");
    if (gate_checked() && !read_loads) begin
      if (dut.u_tile_buffer.beat0_q !== beat0_seen)
        gate_fail("u_tile_buffer.u_beat0_gate", "beat0_q", "a tone read");
      if (dut.u_tile_buffer.beat1_q !== beat1_seen)
        gate_fail("u_tile_buffer.u_beat1_gate", "beat1_q", "a tone read");
      if (dut.u_tile_buffer.vector_q !== vector_seen)
        gate_fail("u_tile_buffer.u_vector_gate", "vector_q", "a tone read");
      if (dut.u_tile_buffer.pad_q !== pad_seen)
        gate_fail("u_tile_buffer.u_vector_gate", "pad_q", "a tone read");
      if (dut.u_tile_buffer.config_q !== config_seen)
        gate_fail("u_tile_buffer.u_vector_gate", "config_q", "a tone read");
    end
    hold_loads <= rxv_registered;
    vector_hold_seen <= dut.u_tile_buffer.vector_hold;
    pad_hold_seen <= dut.u_tile_buffer.pad_hold;
    pad_loads <= vector_waiting;
    pad_flags_seen <= dut.u_tile_buffer.pad_flags;
    read_loads <= read_registered;
    beat0_seen <= dut.u_tile_buffer.beat0_q;
    beat1_seen <= dut.u_tile_buffer.beat1_q;
    vector_seen <= dut.u_tile_buffer.vector_q;
    pad_seen <= dut.u_tile_buffer.pad_q;
    config_seen <= dut.u_tile_buffer.config_q;
  end

  // banks: configuration and the two r srams
  // The depth is a variable so that Verilator keeps the address loop below,
  // whose unrolled form doubles the build time.
  int bank_depth = 64;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_check
    logic         config_loads;
    logic         beat0_access;
    logic         beat1_access;
    logic [22:0]  config_held_seen;
    logic [255:0] beat0_read_seen;
    logic [255:0] beat1_read_seen;
    logic [255:0] beat0_memory_seen [64];
    logic [255:0] beat1_memory_seen [64];
    logic         beat0_memory_changed;
    logic         beat1_memory_changed;

    always @(posedge clk) begin
      if (gate_checked() && !config_loads && dut.u_tile_buffer.g_bank[bank].config_held !== config_held_seen)
        gate_fail($sformatf("u_tile_buffer.g_bank[%0d].u_config_gate", bank),
                  "config_held", $sformatf("a tile end for bank %0d", bank));

      beat0_memory_changed = 1'b0;
      beat1_memory_changed = 1'b0;
      for (int address = 0; address < bank_depth; address++) begin
        beat0_memory_changed |= dut.u_tile_buffer.g_bank[bank].u_beat0_sram.u_macro.memory[address]
                                !== beat0_memory_seen[address];
        beat1_memory_changed |= dut.u_tile_buffer.g_bank[bank].u_beat1_sram.u_macro.memory[address]
                                !== beat1_memory_seen[address];
        beat0_memory_seen[address] <= dut.u_tile_buffer.g_bank[bank].u_beat0_sram.u_macro.memory[address];
        beat1_memory_seen[address] <= dut.u_tile_buffer.g_bank[bank].u_beat1_sram.u_macro.memory[address];
      end
      if (gate_checked() && !beat0_access) begin
        if (beat0_memory_changed)
          gate_fail($sformatf("u_tile_buffer.g_bank[%0d].u_beat0_sram.u_clock_gate", bank), "memory", "an access");
        if (dut.u_tile_buffer.g_bank[bank].u_beat0_sram.u_macro.rd_out !== beat0_read_seen)
          gate_fail($sformatf("u_tile_buffer.g_bank[%0d].u_beat0_sram.u_clock_gate", bank), "rd_out", "an access");
      end
      if (gate_checked() && !beat1_access) begin
        if (beat1_memory_changed)
          gate_fail($sformatf("u_tile_buffer.g_bank[%0d].u_beat1_sram.u_clock_gate", bank), "memory", "an access");
        if (dut.u_tile_buffer.g_bank[bank].u_beat1_sram.u_macro.rd_out !== beat1_read_seen)
          gate_fail($sformatf("u_tile_buffer.g_bank[%0d].u_beat1_sram.u_clock_gate", bank), "rd_out", "an access");
      end

      config_loads <= tile_end_registered && tile_end_bank == 1'(bank);
      beat0_access <= (dut.tone_read === 1'b1 && read_bank_model == 1'(bank))
                      || (rld_registered && rld_registered_bank == 1'(bank) && !rld_registered_beat);
      beat1_access <= (dut.tone_read === 1'b1 && read_bank_model == 1'(bank))
                      || (rld_registered && rld_registered_bank == 1'(bank) && rld_registered_beat);
      config_held_seen <= dut.u_tile_buffer.g_bank[bank].config_held;
      beat0_read_seen <= dut.u_tile_buffer.g_bank[bank].u_beat0_sram.u_macro.rd_out;
      beat1_read_seen <= dut.u_tile_buffer.g_bank[bank].u_beat1_sram.u_macro.rd_out;
    end
  end

  // received-vector ring srams
  logic        ring_access;
  logic [63:0] ring_low_read_seen;
  logic [63:0] ring_high_read_seen;
  logic [63:0] ring_low_memory_seen [128];
  logic [63:0] ring_high_memory_seen [128];

  always @(posedge clk) begin
    logic low_changed;
    logic high_changed;

    low_changed = 1'b0;
    high_changed = 1'b0;
    for (int address = 0; address < 128; address++) begin
      low_changed |= dut.u_tile_buffer.u_ring_low_sram.u_macro.memory[address] !== ring_low_memory_seen[address];
      high_changed |= dut.u_tile_buffer.u_ring_high_sram.u_macro.memory[address] !== ring_high_memory_seen[address];
      ring_low_memory_seen[address] <= dut.u_tile_buffer.u_ring_low_sram.u_macro.memory[address];
      ring_high_memory_seen[address] <= dut.u_tile_buffer.u_ring_high_sram.u_macro.memory[address];
    end
    if (gate_checked() && !ring_access) begin
      if (low_changed)
        gate_fail("u_tile_buffer.u_ring_low_sram.u_clock_gate", "memory", "an access");
      if (dut.u_tile_buffer.u_ring_low_sram.u_macro.rd_out !== ring_low_read_seen)
        gate_fail("u_tile_buffer.u_ring_low_sram.u_clock_gate", "rd_out", "an access");
      if (high_changed)
        gate_fail("u_tile_buffer.u_ring_high_sram.u_clock_gate", "memory", "an access");
      if (dut.u_tile_buffer.u_ring_high_sram.u_macro.rd_out !== ring_high_read_seen)
        gate_fail("u_tile_buffer.u_ring_high_sram.u_clock_gate", "rd_out", "an access");
    end
    ring_access <= dut.tone_read === 1'b1 || vector_waiting;
    ring_low_read_seen <= dut.u_tile_buffer.u_ring_low_sram.u_macro.rd_out;
    ring_high_read_seen <= dut.u_tile_buffer.u_ring_high_sram.u_macro.rd_out;
  end

  // expander
  logic         tone_loads;
  logic [127:0] expander_z_seen;
  logic [1:0]   expander_code_seen;
  logic [111:0] expander_column_seen;

  always @(posedge clk) begin
    if (gate_checked() && !tone_loads) begin
      if (dut.u_expander.z !== expander_z_seen)
        gate_fail("u_expander.u_tone_gate", "z", "tone_start");
      if (dut.u_expander.code !== expander_code_seen)
        gate_fail("u_expander.u_tone_gate", "code", "tone_start");
      if (dut.u_expander.column !== expander_column_seen)
        gate_fail("u_expander.u_tone_gate", "column", "tone_start");
    end
    tone_loads <= dut.tone_start === 1'b1;
    expander_z_seen <= dut.u_expander.z;
    expander_code_seen <= dut.u_expander.code;
    expander_column_seen <= dut.u_expander.column;
  end

  // descent stages
  // A change of the slice registers is allowed at the edge just before the
  // tone's first candidate reaches the stage, so it is checked one edge late.
  for (genvar layer = 1; layer <= 7; layer++) begin : g_stage_check
    logic                                 first_now;
    logic                                 cancel_loads;
    logic [13:0]                          magnitude_seen;
    logic [15:0]                          magnitude3_seen;
    logic [16:0]                          magnitude5_seen;
    logic [16:0]                          magnitude7_seen;
    logic [1:0]                           code_seen;
    logic [fsd_pkg::ENTRY_WIDTH*layer-1:0] column_seen;

    assign first_now = dut.g_descent[layer].u_stage.in_valid === 1'b1
                       && dut.g_descent[layer].u_stage.in_first === 1'b1;

    always @(posedge clk) begin
      if (gate_checked() && !first_now) begin
        if (dut.g_descent[layer].u_stage.magnitude !== magnitude_seen)
          gate_fail($sformatf("g_descent[%0d].u_stage.u_slice_gate", layer),
                    "magnitude", "a first candidate in the next cycle");
        if (dut.g_descent[layer].u_stage.magnitude3 !== magnitude3_seen)
          gate_fail($sformatf("g_descent[%0d].u_stage.u_slice_gate", layer),
                    "magnitude3", "a first candidate in the next cycle");
        if (dut.g_descent[layer].u_stage.magnitude5 !== magnitude5_seen)
          gate_fail($sformatf("g_descent[%0d].u_stage.u_slice_gate", layer),
                    "magnitude5", "a first candidate in the next cycle");
        if (dut.g_descent[layer].u_stage.magnitude7 !== magnitude7_seen)
          gate_fail($sformatf("g_descent[%0d].u_stage.u_slice_gate", layer),
                    "magnitude7", "a first candidate in the next cycle");
        if (dut.g_descent[layer].u_stage.code !== code_seen)
          gate_fail($sformatf("g_descent[%0d].u_stage.u_slice_gate", layer),
                    "code", "a first candidate in the next cycle");
      end
      if (gate_checked() && !cancel_loads && dut.g_descent[layer].u_stage.column !== column_seen)
        gate_fail($sformatf("g_descent[%0d].u_stage.u_cancel_gate", layer), "column", "a first candidate");
      cancel_loads <= first_now;
      magnitude_seen <= dut.g_descent[layer].u_stage.magnitude;
      magnitude3_seen <= dut.g_descent[layer].u_stage.magnitude3;
      magnitude5_seen <= dut.g_descent[layer].u_stage.magnitude5;
      magnitude7_seen <= dut.g_descent[layer].u_stage.magnitude7;
      code_seen <= dut.g_descent[layer].u_stage.code;
      column_seen <= dut.g_descent[layer].u_stage.column;
    end
  end

  // list and llr: the bench's own counts of the tone
  localparam int RESCORE_LAST = 17;

  int                    tone_cycle = 0;
  int                    cand_position = 0;
  int                    list_position = 0;
  fsd_pkg::metric_t      best_so_far;
  logic [RESCORE_LAST:1] finish_history = '0;

  logic cand_valid_now;
  logic list_valid_now;
  logic load_capture;
  logic first_candidate;
  logic load_rescore_r;
  logic load_best;
  logic load_finish;
  logic load_best_copy;
  logic load_counter;

  assign cand_valid_now = dut.u_list_llr.cand_valid === 1'b1;
  assign list_valid_now = dut.u_list_llr.list_valid === 1'b1;
  assign load_capture = tone_cycle == 16;
  assign first_candidate = cand_valid_now && cand_position == 0;
  assign load_rescore_r = cand_valid_now && cand_position == 13;
  assign load_best = cand_valid_now && (cand_position == 0 || dut.u_list_llr.cand_metric < best_so_far);
  assign load_finish = cand_valid_now && cand_position == 15;
  assign load_best_copy = list_valid_now && list_position == 15;
  assign load_counter = finish_history[1];

  // tone_cycle counts the cycles of a tone, tone_start being cycle 1
  always @(posedge clk) begin
    if (dut.tone_start === 1'b1)
      tone_cycle <= 2;
    else if (tone_cycle != 0)
      tone_cycle <= tone_cycle == 16 ? 0 : tone_cycle + 1;
    if (cand_valid_now)
      cand_position <= (cand_position + 1) % BRANCHES;
    if (list_valid_now)
      list_position <= (list_position + 1) % BRANCHES;
    if (load_best)
      best_so_far <= dut.u_list_llr.cand_metric;
    finish_history <= {finish_history[RESCORE_LAST-1:1], load_best_copy};
  end

  localparam string COUNTER_REASON = "the cycle after the 16th candidate in the list register";

  logic         capture_loads;
  logic         rescore_r_loads;
  logic         best_loads;
  logic         finish_loads;
  logic         best_copy_loads;
  logic         counter_loads;
  logic [31:0]  held_config_seen;
  logic [503:0] held_r_seen;
  logic [31:0]  list_config_seen;
  logic [503:0] rescore_r_seen;
  logic [23:0]  best_metric_seen;
  logic [39:0]  best_levels_seen;
  logic [167:0] best_errors_seen;
  logic [27:0]  finish_map_seen;
  logic [9:0]   finish_scale_seen;
  logic [4:0]   finish_clip_seen;
  logic         finish_pad_seen;
  logic [23:0]  finish_best_metric_seen;
  logic [39:0]  finish_best_levels_seen;
  logic [167:0] finish_best_errors_seen;
  logic [23:0]  held_minimum_seen [32];
  logic [31:0]  held_present_seen;
  logic [31:0]  held_best_bits_seen;
  logic [9:0]   held_scale_seen;
  logic [4:0]   held_clip_seen;
  logic         held_pad_seen;

  always @(posedge clk) begin
    logic minimum_changed;

    if (gate_checked() && !capture_loads) begin
      if (dut.u_list_llr.held_config !== held_config_seen)
        gate_fail("u_list_llr.u_capture_gate", "held_config", "the 16th cycle of a tone");
      if (dut.u_list_llr.held_r !== held_r_seen)
        gate_fail("u_list_llr.u_capture_gate", "held_r", "the 16th cycle of a tone");
    end
    if (gate_checked() && !first_candidate && dut.u_list_llr.list_config !== list_config_seen)
      gate_fail("u_list_llr.u_list_gate", "list_config", "a first candidate in the next cycle");
    if (gate_checked() && !rescore_r_loads && dut.u_list_llr.rescore_r !== rescore_r_seen)
      gate_fail("u_list_llr.u_rescore_r_gate", "rescore_r", "the 14th candidate");
    if (gate_checked() && !best_loads) begin
      if (dut.u_list_llr.best_metric !== best_metric_seen)
        gate_fail("u_list_llr.u_best_gate", "best_metric", "a first or lower candidate");
      if (dut.u_list_llr.best_levels !== best_levels_seen)
        gate_fail("u_list_llr.u_best_gate", "best_levels", "a first or lower candidate");
      if (dut.u_list_llr.best_errors !== best_errors_seen)
        gate_fail("u_list_llr.u_best_gate", "best_errors", "a first or lower candidate");
    end
    if (gate_checked() && !finish_loads) begin
      if (dut.u_list_llr.finish_map !== finish_map_seen)
        gate_fail("u_list_llr.u_finish_gate", "finish_map", "the 16th candidate");
      if (dut.u_list_llr.finish_scale !== finish_scale_seen)
        gate_fail("u_list_llr.u_finish_gate", "finish_scale", "the 16th candidate");
      if (dut.u_list_llr.finish_clip !== finish_clip_seen)
        gate_fail("u_list_llr.u_finish_gate", "finish_clip", "the 16th candidate");
      if (dut.u_list_llr.finish_pad !== finish_pad_seen)
        gate_fail("u_list_llr.u_finish_gate", "finish_pad", "the 16th candidate");
    end
    if (gate_checked() && !best_copy_loads) begin
      if (dut.u_list_llr.finish_best_metric !== finish_best_metric_seen)
        gate_fail("u_list_llr.u_best_copy_gate", "finish_best_metric", "the 16th candidate in the list register");
      if (dut.u_list_llr.finish_best_levels !== finish_best_levels_seen)
        gate_fail("u_list_llr.u_best_copy_gate", "finish_best_levels", "the 16th candidate in the list register");
      if (dut.u_list_llr.finish_best_errors !== finish_best_errors_seen)
        gate_fail("u_list_llr.u_best_copy_gate", "finish_best_errors", "the 16th candidate in the list register");
    end

    minimum_changed = 1'b0;
    for (int lane = 0; lane < 32; lane++) begin
      minimum_changed |= dut.u_list_llr.held_minimum[lane] !== held_minimum_seen[lane];
      held_minimum_seen[lane] <= dut.u_list_llr.held_minimum[lane];
    end
    if (gate_checked() && !counter_loads) begin
      if (minimum_changed)
        gate_fail("u_list_llr.u_counter_gate", "held_minimum", COUNTER_REASON);
      if (dut.u_list_llr.held_present !== held_present_seen)
        gate_fail("u_list_llr.u_counter_gate", "held_present", COUNTER_REASON);
      if (dut.u_list_llr.held_best_bits !== held_best_bits_seen)
        gate_fail("u_list_llr.u_counter_gate", "held_best_bits", COUNTER_REASON);
      if (dut.u_list_llr.held_scale !== held_scale_seen)
        gate_fail("u_list_llr.u_counter_gate", "held_scale", COUNTER_REASON);
      if (dut.u_list_llr.held_clip !== held_clip_seen)
        gate_fail("u_list_llr.u_counter_gate", "held_clip", COUNTER_REASON);
      if (dut.u_list_llr.held_pad !== held_pad_seen)
        gate_fail("u_list_llr.u_counter_gate", "held_pad", COUNTER_REASON);
    end

    capture_loads <= load_capture;
    rescore_r_loads <= load_rescore_r;
    best_loads <= load_best;
    finish_loads <= load_finish;
    best_copy_loads <= load_best_copy;
    counter_loads <= load_counter;
    held_config_seen <= dut.u_list_llr.held_config;
    held_r_seen <= dut.u_list_llr.held_r;
    list_config_seen <= dut.u_list_llr.list_config;
    rescore_r_seen <= dut.u_list_llr.rescore_r;
    best_metric_seen <= dut.u_list_llr.best_metric;
    best_levels_seen <= dut.u_list_llr.best_levels;
    best_errors_seen <= dut.u_list_llr.best_errors;
    finish_map_seen <= dut.u_list_llr.finish_map;
    finish_scale_seen <= dut.u_list_llr.finish_scale;
    finish_clip_seen <= dut.u_list_llr.finish_clip;
    finish_pad_seen <= dut.u_list_llr.finish_pad;
    finish_best_metric_seen <= dut.u_list_llr.finish_best_metric;
    finish_best_levels_seen <= dut.u_list_llr.finish_best_levels;
    finish_best_errors_seen <= dut.u_list_llr.finish_best_errors;
    held_present_seen <= dut.u_list_llr.held_present;
    held_best_bits_seen <= dut.u_list_llr.held_best_bits;
    held_scale_seen <= dut.u_list_llr.held_scale;
    held_clip_seen <= dut.u_list_llr.held_clip;
    held_pad_seen <= dut.u_list_llr.held_pad;
  end

  // per-bit minima, with the bench's own minimum and presence of each value
  for (genvar lane = 0; lane < 32; lane++) begin : g_lane_check
    for (genvar value = 0; value < 2; value++) begin : g_value_check
      fsd_pkg::metric_t own_minimum;
      bit               own_present = 1'b0;
      logic             list_bit;
      fsd_pkg::metric_t list_metric;
      logic             load_minimum;
      logic             minimum_loads;
      fsd_pkg::metric_t minimum_seen;

      assign list_bit = dut.u_list_llr.list_bits[lane];
      assign list_metric = dut.u_list_llr.list_metric[lane/8];
      assign load_minimum = list_valid_now && list_bit === 1'(value)
                            && (list_position == 0 || !own_present || list_metric < own_minimum);

      always @(posedge clk) begin
        if (gate_checked() && !minimum_loads
            && dut.u_list_llr.g_lane[lane].g_value[value].value_minimum !== minimum_seen)
          gate_fail($sformatf("u_list_llr.g_lane[%0d].g_value[%0d].u_minimum_gate", lane, value), "value_minimum",
                    "a first, new or lower candidate of its value");
        if (load_minimum)
          own_minimum <= list_metric;
        if (list_valid_now)
          own_present <= list_bit === 1'(value) || (own_present && list_position != 0);
        minimum_loads <= load_minimum;
        minimum_seen <= dut.u_list_llr.g_lane[lane].g_value[value].value_minimum;
      end
    end
  end

  // llr lanes: each is written in its own slot after the candidates or in
  // one of the eight rescore cycles
  localparam int PRESENT_WRITE = 4;
  localparam int RESCORE_FIRST = 10;

  for (genvar lane = 0; lane < 32; lane++) begin : g_llr_check
    logic       load_llr;
    logic       llr_loads;
    logic [5:0] llr_seen;

    assign load_llr = finish_history[PRESENT_WRITE + lane / 3] || |finish_history[RESCORE_LAST:RESCORE_FIRST];

    always @(posedge clk) begin
      if (gate_checked() && !llr_loads && dut.u_list_llr.g_llr[lane].llr_q !== llr_seen)
        gate_fail($sformatf("u_list_llr.g_llr[%0d].u_llr_gate", lane), "llr_q", "a write of its LLR");
      llr_loads <= load_llr;
      llr_seen <= dut.u_list_llr.g_llr[lane].llr_q;
    end
  end
`endif

  always @(posedge clk) begin
    if (running && sts_perm_error === 1'b1)
      perm_pulses++;
  end

  initial begin
    int waited;

    waited = 0;
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("mode=%s", mode));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    back_to_back = mode == "b2b";
    vectors_first = mode == "early";
    rng_rld = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
    rng_rxv = 32'h2345_6789 ^ (seed * 32'h85EB_CA6B);
    rng_llr = 32'h3456_789A ^ (seed * 32'hC2B2_AE35);
    $display("engine run %s, mode %s, seed %0d", case_name, mode, seed);
    load_case();
    if (failures != 0)
      end_run();

    fork
      forever begin
        #(period_ns / 2.0) clk = 1'b1;
        #(period_ns / 2.0) clk = 1'b0;
      end
    join_none

    // synchronous reset, eng_ready low throughout
    repeat (20) begin
      @(posedge clk);
      if (eng_ready !== 1'b0 && cycle > 4)
        fail($sformatf("eng_ready is %b in reset", eng_ready));
    end
    @(negedge clk);
    rst_n = 1'b1;
    while (eng_ready !== 1'b1 && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    if (waited == 1000)
      fail("eng_ready never rose after reset");
    @(posedge clk);
    progress_cycle = cycle;
    running = 1'b1;

`ifdef PORTS_ONLY
    cand_index = cand_lines;
    reads = llr_lines;
`endif
    while (llr_index < llr_lines || cand_index < cand_lines)
      @(posedge clk);
    repeat (200) @(posedge clk);
    running = 1'b0;

    // everything returned
    if (bank_credits != BANKS || rxv_credits != RING_ENTRIES || llr_outstanding != 0)
      fail($sformatf("credits at the end: %0d banks, %0d ring entries, %0d LLR words unreturned", bank_credits,
                     rxv_credits, llr_outstanding));
    if (reads != llr_lines)
      fail($sformatf("%0d tone reads for %0d LLR words", reads, llr_lines));
    if (read_gap_min < 16)
      fail($sformatf("two tone reads %0d cycles apart", read_gap_min));
    if ((bad_perm_tones == 0) != (perm_pulses == 0) || perm_pulses < bad_perm_tones)
      fail($sformatf("%0d sts_perm_error pulses for %0d tones with a bad perm", perm_pulses, bad_perm_tones));
    $display("latency from tone read to llr_valid: %0d to %0d cycles", latency_min, latency_max);
    $display("FIGURE latency_cycles %0d", latency_max);
    if (reads > 1)
      $display("FIGURE cycles_per_tone %0.2f", real'(last_read - first_read) / (reads - 1));
    end_run();
  end

endmodule
