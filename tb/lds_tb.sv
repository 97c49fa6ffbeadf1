// LDS top-level testbench

`timescale 1ns/1ps

`include "lds_defines.vh"

module lds_tb;
  import lds_ref_pkg::*;

  localparam int WAVE_BEATS = (32 + LANES - 1) / LANES;
  localparam int NEAR_LIMIT = 9;
  localparam int FAR_LIMIT = 11;
  localparam int RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 4;
  localparam int REG_TIMEOUT = 400;
  localparam int PART_WORDS = 8192;
  localparam bit [3:0] REG_MODE = 4'd0;
  localparam bit [3:0] REG_STATUS = 4'd1;
  localparam bit [3:0] REG_CONFIG = 4'd2;
  localparam bit [31:0] CONFIG_VALUE = 32'(LANES) | (32'(BANKS) << 8);

  // Contention bounds. A refused lane is reissued within RETRY_CYCLES, and
  // the bounds allow every lane three refusals in a row. The round-robin pick
  // and the forced write-back of a full buffer need fewer, while a core that
  // the other one starves stays refused for the whole of the other's stream.
  localparam int RETRY_CYCLES = 8;
  localparam int STARVE_LIMIT = FAR_LIMIT + 3 * RETRY_CYCLES * LANES;
  localparam int FAIR_GAP = 3 * RETRY_CYCLES;
  localparam int FAIR_BEATS = 48;
  localparam int PRESSURE_BEATS = 40;
  localparam int LOCK_POLLS = 24;
  localparam int TIE_BEATS = 24;
  localparam lane_mask_t ALL = '1;

  // One core port: beats to offer, the beat on the port, beats awaiting return
  class core_agent;
    int      core;
    lds_beat offer [$];
    lds_beat flight [$];
    lds_beat current;
    longint  accepted;
    longint  returned;
    longint  dropped;

    function new(int core);
      this.core = core;
      current = null;
      accepted = 0;
      returned = 0;
      dropped = 0;
    endfunction

    function bit idle();
      return offer.size() == 0 && current == null && flight.size() == 0;
    endfunction
  endclass

  // One lane operation of a beat on a word that both cores use
  class lane_op;
    int        core;
    int        order;
    int        index;
    bit [3:0]  op;
    bit [31:0] data;
    bit [31:0] swap;
    bit [31:0] got;
  endclass

  // Clocks
  real  period_ns = 0.909;
  real  reg_period_ns = 5.0;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  // clk_run gates the pulses of clk and keeps their grid
  bit   clk_run = 1'b1;

  initial begin
    real high;
    void'($value$plusargs("period_ns=%f", period_ns));
    high = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high) clk = clk_run;
      #(high) clk = 1'b0;
    end
  end

  // reg_slip_ns lengthens one low phase, to move reg_clk against clk
  real  reg_slip_ns = 0.0;

  initial begin
    forever begin
      #(reg_period_ns / 2.0) reg_clk = 1'b1;
      #(reg_period_ns / 2.0) reg_clk = 1'b0;
      if (reg_slip_ns > 0.0) begin
        #(reg_slip_ns);
        reg_slip_ns = 0.0;
      end
    end
  end

  // Design ports
  logic                  rst_n = 1'b0;
  logic                  reg_rst_n = 1'b0;
  logic [1:0]            req_valid;
  wire  [1:0]            req_ready;
  logic [LANES*16-1:0]   req_addr [2];
  logic [LANES*32-1:0]   req_data [2];
  logic [LANES-1:0]      req_mask [2];
  logic [3:0]            req_op [2];
  logic [4:0]            req_wave [2];
  wire  [1:0]            ret_valid;
  wire  [LANES*32-1:0]   ret_data [2];
  logic                  reg_req = 1'b0;
  logic                  reg_write = 1'b0;
  logic [3:0]            reg_addr = '0;
  logic [31:0]           reg_wdata = '0;
  wire                   reg_ack;
  wire  [31:0]           reg_rdata;
  logic                  scan_en = 1'b0;
  logic [31:0]           scan_in = '0;
  wire  [31:0]           scan_out;

  initial begin
    req_valid = '0;
    for (int c = 0; c < 2; c++) begin
      req_addr[c] = '0;
      req_data[c] = '0;
      req_mask[c] = '0;
      req_op[c] = '0;
      req_wave[c] = '0;
    end
  end

  lds dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .a_req_valid (req_valid[0]),
    .a_req_ready (req_ready[0]),
    .a_req_addr  (req_addr[0]),
    .a_req_data  (req_data[0]),
    .a_req_mask  (req_mask[0]),
    .a_req_op    (req_op[0]),
    .a_req_wave  (req_wave[0]),
    .a_ret_valid (ret_valid[0]),
    .a_ret_data  (ret_data[0]),
    .b_req_valid (req_valid[1]),
    .b_req_ready (req_ready[1]),
    .b_req_addr  (req_addr[1]),
    .b_req_data  (req_data[1]),
    .b_req_mask  (req_mask[1]),
    .b_req_op    (req_op[1]),
    .b_req_wave  (req_wave[1]),
    .b_ret_valid (ret_valid[1]),
    .b_ret_data  (ret_data[1]),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_ack     (reg_ack),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Bench state
  lds_ref    model = new();
  core_agent agent [2];
  longint    cycle = 0;
  longint    reg_cycle = 0;
  int        errors = 0;
  bit        decode_paired = 1'b0;
  bit        track_latency = 1'b0;
  bit        idle_junk = 1'b1;
  int        max_near [2];
  int        max_far [2];
  int        near_count = 0;
  int        far_count = 0;

  // mode change watch
  bit        mode_arm = 1'b0;
  bit        mode_target = 1'b0;
  bit        mode_steady = 1'b0;
  longint    mode_window_cycle = -1;
  bit        mode_fresh = 1'b0;
  longint    drain_deadline = -1;

  // reset watch
  bit        rst_seen = 1'b0;
  bit        port_settled = 1'b0;
  // rst_n counts as high before the first cycle, so that the power-up reset has a first cycle too
  bit        rst_prev = 1'b1;
  bit        rst_prev2 = 1'b1;
  longint    rst_rise_cycle = -1;
  bit [1:0]  ready_since_rise = '0;
  bit        reg_rst_seen = 1'b0;

  // ready and reg_ack come from registers: sampled mid-cycle and at the edge
  bit [1:0]  mid_ready;
  bit        mid_rst_n;
  bit        mid_reg_ack;
  bit        mid_reg_rst_n;

  // sampled at each rising edge, for the test threads
  event      clk_tick;
  bit [1:0]  s_ready;
  bit [1:0]  s_ret_valid;
  event      reg_tick;
  longint    reg_s_cycle;
  bit        reg_s_ack;
  bit [31:0] reg_s_rdata;

  initial begin
    agent[0] = new(0);
    agent[1] = new(1);
    for (int c = 0; c < 2; c++) begin
      max_near[c] = 0;
      max_far[c] = 0;
    end
  end

  function automatic string core_name(int core);
    return core == 0 ? "A" : "B";
  endfunction

  function automatic void error(string message);
    errors++;
    if (errors <= 24)
      $display("ERROR [cycle %0d] %0s", cycle, message);
  endfunction

  function automatic void stop_on_error();
    if (errors != 0) begin
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[cycle %0d] %0s", cycle, message);
  endfunction

  // Watchdog
  initial begin
    int limit_us;
    limit_us = 40;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(limit_us * 1000.0);
    $display("ERROR watchdog: run did not end within %0d us of simulated time", limit_us);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // Check one return beat against the model
  function automatic void check_return(int core, lds_beat b);
    int latency;
    int limit;
    for (int i = 0; i < LANES; i++) begin
      if (b.expect_sure[i] && b.got[i] !== b.expect_data[i])
        error($sformatf("core %0s lane %0d addr 0x%04h: expected 0x%08h, got 0x%08h (%0s)",
                        core_name(core), i, b.addr[i], b.expect_data[i], b.got[i], b.describe()));
    end
    latency = b.latency();
    if (!b.track)
      return;
    limit = b.far ? FAR_LIMIT : NEAR_LIMIT;
    if (latency > limit)
      error($sformatf("core %0s %0s beat latency %0d above the limit of %0d (%0s)",
                      core_name(core), b.far ? "far" : "near", latency, limit, b.describe()));
    if (b.far) begin
      far_count++;
      if (latency > max_far[core])
        max_far[core] = latency;
    end else begin
      near_count++;
      if (latency > max_near[core])
        max_near[core] = latency;
    end
  endfunction

  // Monitor on the main clock: returns first, then acceptance
  always @(posedge clk) begin
    longint now;
    lds_beat b;
    int outstanding;
    bit reset_first;
    now = cycle;
    cycle = cycle + 1;
    reset_first = !rst_n && (rst_prev || rst_prev2);
    s_ready = req_ready;
    s_ret_valid = ret_valid;
    if (rst_n && mid_rst_n && rst_prev && mid_ready != req_ready)
      error($sformatf("ready changed within a cycle, from %b to %b", mid_ready, req_ready));

    if (!rst_n) begin
      if (port_settled && (req_ready != 2'b00 || ret_valid != 2'b00))
        error($sformatf("ready %b or ret_valid %b high while rst_n is low", req_ready, ret_valid));
      rst_seen = 1'b1;
      for (int c = 0; c < 2; c++) begin
        agent[c].dropped += agent[c].flight.size();
        agent[c].flight.delete();
      end
    end else if (rst_seen && !rst_prev) begin
      rst_rise_cycle = now;
      ready_since_rise = '0;
      if (req_ready != 2'b00)
        error($sformatf("ready %b high in the first cycle after rst_n rises", req_ready));
    end
    rst_prev2 = rst_prev;
    rst_prev = rst_n;

    // ready after reset
    if (rst_n && rst_rise_cycle >= 0) begin
      for (int c = 0; c < 2; c++) begin
        if (req_ready[c])
          ready_since_rise[c] = 1'b1;
        else if (!ready_since_rise[c] && now - rst_rise_cycle >= 8)
          error($sformatf("core %0s ready still low %0d cycles after rst_n rose", core_name(c), now - rst_rise_cycle));
      end
      if (ready_since_rise == 2'b11)
        rst_rise_cycle = -1;
    end

    for (int c = 0; c < 2; c++) begin
      if (ret_valid[c] && rst_n) begin
        if (agent[c].flight.size() == 0) begin
          error($sformatf("core %0s return without an accepted beat", core_name(c)));
        end else begin
          b = agent[c].flight.pop_front();
          b.returned = now;
          b.got = ret_data[c];
          b.done = 1'b1;
          agent[c].returned++;
          check_return(c, b);
        end
      end else if (port_settled && !reset_first && ret_data[c] != '0) begin
        error($sformatf("core %0s ret_data 0x%h while ret_valid is low", core_name(c), ret_data[c]));
      end
    end

    if (rst_n && req_ready == 2'b00) begin
      if (mode_arm) begin
        decode_paired = mode_target;
        mode_arm = 1'b0;
        mode_window_cycle = now;
        mode_fresh = 1'b1;
      end
      if (mode_steady)
        error("both ready low during a write that keeps the mode or a register reset");
    end

    outstanding = agent[0].flight.size() + agent[1].flight.size();
    for (int c = 0; c < 2; c++) begin
      if (req_valid[c] && req_ready[c] && rst_n) begin
        b = agent[c].current;
        if (b == null) begin
          error($sformatf("core %0s accepted a beat the bench did not offer", core_name(c)));
        end else begin
          // the mode changes only once both cores have drained
          if (mode_fresh && outstanding != 0)
            error($sformatf("core %0s beat accepted in the new mode while %0d beats of the old mode were outstanding",
                            core_name(c), outstanding));
          b.accepted = now;
          b.track = track_latency;
          if (b.shared)
            model.apply_shared(b, decode_paired);
          else
            model.apply(b, decode_paired);
          agent[c].flight.push_back(b);
          agent[c].current = null;
          agent[c].accepted++;
        end
      end
    end
    if (req_valid != 2'b00 && (req_valid & req_ready) != 2'b00)
      mode_fresh = 1'b0;

    if (drain_deadline >= 0 && now > drain_deadline && !(agent[0].idle() && agent[1].idle()))
      error($sformatf("traffic did not drain in time: core A %0d queued %0d in flight, core B %0d queued %0d in flight",
                      agent[0].offer.size(), agent[0].flight.size(), agent[1].offer.size(), agent[1].flight.size()));

    // outputs count once the reset has acted on an edge
    port_settled = rst_seen;
    stop_on_error();
    -> clk_tick;
  end

  // Driver on the main clock: a beat stays on the port until it is taken
  always @(negedge clk) begin
    lds_beat b;
    mid_ready = req_ready;
    mid_rst_n = rst_n;
    for (int c = 0; c < 2; c++) begin
      if (agent[c].current == null && agent[c].offer.size() != 0 && agent[c].offer[0].not_before <= cycle) begin
        agent[c].current = agent[c].offer.pop_front();
        agent[c].current.offered = cycle;
      end
      b = agent[c].current;
      if (b != null) begin
        req_valid[c] <= 1'b1;
        req_addr[c] <= b.addr;
        req_data[c] <= b.data;
        req_mask[c] <= b.mask;
        req_op[c] <= b.op;
        req_wave[c] <= b.wave;
      end else begin
        req_valid[c] <= 1'b0;
        req_addr[c] <= idle_junk ? {LANES{16'($urandom)}} : '0;
        req_data[c] <= idle_junk ? {LANES{$urandom}} : '0;
        req_mask[c] <= idle_junk ? LANES'($urandom) : '0;
        req_op[c] <= idle_junk ? 4'($urandom) : '0;
        req_wave[c] <= idle_junk ? 5'($urandom) : '0;
      end
    end
  end

  always @(negedge reg_clk) begin
    mid_reg_ack = reg_ack;
    mid_reg_rst_n = reg_rst_n;
  end

  // Monitor on the register clock
  always @(posedge reg_clk) begin
    reg_s_cycle = reg_cycle;
    reg_cycle = reg_cycle + 1;
    reg_s_ack = reg_ack;
    reg_s_rdata = reg_rdata;
    if (reg_rst_n && mid_reg_rst_n && reg_rst_seen && mid_reg_ack != reg_ack)
      error("reg_ack changed within a cycle");
    if (!reg_rst_n) begin
      if (reg_ack && reg_rst_seen)
        error("reg_ack high while reg_rst_n is low");
      reg_rst_seen = 1'b1;
    end else if (reg_rst_seen && !reg_ack && reg_rdata != '0) begin
      error($sformatf("reg_rdata 0x%08h while reg_ack is low", reg_rdata));
    end
    stop_on_error();
    -> reg_tick;
  end

  //--------------------------------------------------------------------------
  // Register port
  //--------------------------------------------------------------------------

  // One register access, as queued for the register host
  class reg_request;
    bit        write;
    bit [3:0]  address;
    bit [31:0] wdata;
    bit [31:0] rdata;
    bit        fixed;
    bit        raise_now;
    longint    wanted;
    bit        done;
  endclass

  reg_request reg_queue [$];
  event       reg_kick;
  event       reg_done;

  // Register host: four-phase accesses one at a time. Fixed accesses must be
  // acknowledged in the second cycle after reg_req is sampled.
  initial begin : register_host
    reg_request r;
    longint raised;
    int waited;
    forever begin
      while (reg_queue.size() == 0)
        @(reg_kick);
      r = reg_queue[0];

      // wait for the previous acknowledge to fall
      waited = 0;
      while (reg_s_ack) begin
        @(reg_tick);
        if (++waited > REG_TIMEOUT) begin
          error("reg_ack stuck high");
          stop_on_error();
        end
      end

      if (!r.raise_now)
        @(negedge reg_clk);
      reg_req = 1'b1;
      reg_write = r.write;
      reg_addr = r.address;
      reg_wdata = r.wdata;
      raised = reg_cycle;
      if (r.raise_now && raised != r.wanted)
        error($sformatf("bench: register access raised in cycle %0d, not %0d", raised, r.wanted));

      waited = 0;
      do begin
        @(reg_tick);
        if (++waited > REG_TIMEOUT) begin
          error($sformatf("no reg_ack for a %0s of register %0d", r.write ? "write" : "read", r.address));
          stop_on_error();
        end
      end while (!reg_s_ack);
      r.rdata = reg_s_rdata;
      if (r.fixed && reg_s_cycle != raised + 2)
        error($sformatf("register %0d %0s acknowledged %0d cycles after reg_req rose, expected 2",
                        r.address, r.write ? "write" : "read", reg_s_cycle - raised));

      // hold a cycle to see the acknowledge and data stay
      @(negedge reg_clk);
      reg_req = 1'b0;
      reg_write = $urandom_range(0, 1);
      reg_addr = 4'($urandom);
      reg_wdata = $urandom;
      @(reg_tick);
      if (!reg_s_ack)
        error("reg_ack fell while reg_req was still seen high");
      else if (!r.write && reg_s_rdata != r.rdata)
        error($sformatf("reg_rdata changed while reg_ack was high: 0x%08h then 0x%08h", r.rdata, reg_s_rdata));
      @(reg_tick);
      if (reg_s_ack)
        error("reg_ack still high in the cycle after reg_req was seen low");
      stop_on_error();
      r.done = 1'b1;
      void'(reg_queue.pop_front());
      -> reg_done;
    end
  end

  task automatic reg_access(input bit write, input bit [3:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata, input bit fixed = 1'b1, input bit raise_now = 1'b0);
    reg_request r;
    r = new();
    r.write = write;
    r.address = address;
    r.wdata = wdata;
    r.fixed = fixed;
    r.raise_now = raise_now;
    r.wanted = reg_cycle;
    r.done = 1'b0;
    reg_queue.push_back(r);
    -> reg_kick;
    while (!r.done)
      @(reg_done);
    rdata = r.rdata;
  endtask

  task automatic reg_read_expect(input bit [3:0] address, input bit [31:0] expected, input string what);
    bit [31:0] value;
    reg_access(1'b0, address, '0, value);
    if (value !== expected)
      error($sformatf("register %0d (%0s): expected 0x%08h, got 0x%08h", address, what, expected, value));
  endtask

  task automatic reg_write_fixed(input bit [3:0] address, input bit [31:0] value);
    bit [31:0] unused;
    reg_access(1'b1, address, value, unused);
  endtask

  // Change the mode and track where the decode switches: beats accepted before
  // the first cycle with both ready low use the old map, later beats the new
  task automatic set_mode(input bit paired);
    bit [31:0] unused;
    bit change;
    change = paired != decode_paired;
    note($sformatf("mode write: %0s%0s", paired ? "paired" : "split", change ? "" : " (no change)"));
    mode_target = paired;
    mode_window_cycle = -1;
    if (change)
      mode_arm = 1'b1;
    else
      mode_steady = 1'b1;
    reg_access(1'b1, REG_MODE, 32'(paired) | (32'($urandom) & 32'hffff_fffe), unused, 1'b0);
    mode_steady = 1'b0;
    if (mode_arm) begin
      mode_arm = 1'b0;
      error("MODE write acknowledged without a cycle with both ready low");
    end
    if (change)
      note($sformatf("mode applied after the ready-low window in cycle %0d", mode_window_cycle));
    reg_read_expect(REG_STATUS, 32'(paired), "STATUS after mode write");
    reg_read_expect(REG_MODE, 32'(paired), "MODE");
    stop_on_error();
  endtask

  task automatic check_registers();
    bit [31:0] unused;
    reg_read_expect(REG_CONFIG, CONFIG_VALUE, "CONFIG");
    reg_read_expect(REG_STATUS, 32'(decode_paired), "STATUS");
    reg_read_expect(REG_MODE, 32'(decode_paired), "MODE");
    for (int address = 3; address < 16; address += $urandom_range(1, 5)) begin
      reg_write_fixed(4'(address), $urandom);
      reg_read_expect(4'(address), '0, "reserved");
    end
    reg_write_fixed(REG_STATUS, $urandom);
    reg_write_fixed(REG_CONFIG, $urandom);
    reg_read_expect(REG_CONFIG, CONFIG_VALUE, "CONFIG after a write");
    reg_read_expect(REG_STATUS, 32'(decode_paired), "STATUS after a write");
  endtask

  //--------------------------------------------------------------------------
  // Beats and traffic
  //--------------------------------------------------------------------------

  // Stimulus helpers; class methods keep Verilator from inlining them at
  // every call site
  class traffic;
    static function bit [31:0] random_word();
      case ($urandom_range(0, 9))
        0: return '0;
        1: return 32'hffff_ffff;
        2: return 32'h8000_0000;
        3: return 32'h7fff_ffff;
        4: return $urandom_range(0, 3);
        5: return 32'h8000_0000 | $urandom_range(0, 3);
        default: return $urandom;
      endcase
    endfunction

    // Byte address of a word; bits [1:0] are ignored by the block
    static function bit [15:0] byte_addr(int word);
      return 16'(word << 2) | 16'($urandom_range(0, 3));
    endfunction

    // Address bit 15 is the core in both modes, so the cores never share a word
    static function int own_word(int core, int word);
      return (core << 13) | (word & 13'h1fff);
    endfunction

    static function lds_beat stride_beat(int core, bit [3:0] op, int word, lane_mask_t mask);
      lds_beat b = new(core);
      b.op = op;
      b.mask = mask;
      b.wave = 5'($urandom);
      for (int i = 0; i < LANES; i++) begin
        b.addr[i] = byte_addr(word + i);
        b.data[i] = random_word();
      end
      return b;
    endfunction

    static function bit [3:0] random_op();
      int pick;
      pick = $urandom_range(0, 19);
      if (pick < 5) return OP_READ;
      if (pick < 9) return OP_WRITE;
      if (pick < 18) return 4'($urandom_range(2, 11));
      return 4'($urandom_range(12, 15));
    endfunction

    static function bit [3:0] wave_op();
      int pick;
      pick = $urandom_range(0, 9);
      if (pick < 4) return OP_READ;
      if (pick < 6) return OP_WRITE;
      return 4'($urandom_range(2, 10));
    endfunction

    static function lane_mask_t random_mask();
      case ($urandom_range(0, 5))
        0, 1, 2: return ALL;
        3: return lane_mask_t'(1) << $urandom_range(0, LANES - 1);
        default: return lane_mask_t'($urandom);
      endcase
    endfunction

    // A beat within a core's window of words, with collisions of every kind
    static function lds_beat random_beat(int core, int base, int words);
      lds_beat b;
      int start;
      int pick [3];
      b = new(core);
      b.op = random_op();
      b.mask = random_mask();
      b.wave = 5'($urandom);
      start = $urandom_range(0, words - 1);
      for (int k = 0; k < 3; k++)
        pick[k] = $urandom_range(0, words - 1);
      case ($urandom_range(0, 6))
        0: for (int i = 0; i < LANES; i++) b.addr[i] = byte_addr(own_word(core, base + (start + i) % words));
        1, 2: for (int i = 0; i < LANES; i++) b.addr[i] = byte_addr(own_word(core, base + $urandom_range(0, words - 1)));
        3: for (int i = 0; i < LANES; i++) b.addr[i] = byte_addr(own_word(core, base + start));
        4: for (int i = 0; i < LANES; i++) b.addr[i] = byte_addr(own_word(core, base + pick[$urandom_range(0, 2)]));
        // one bank, several rows, in either mode
        5: for (int i = 0; i < LANES; i++) b.addr[i] = byte_addr(own_word(core, base + (start + 32 * $urandom_range(0, 7)) % words));
        default: for (int i = 0; i < LANES; i++) b.addr[i] = byte_addr(own_word(core, base + (start + 16 * i) % words));
      endcase
      for (int i = 0; i < LANES; i++)
        b.data[i] = random_word();
      return b;
    endfunction
  endclass

  function automatic void offer(lds_beat b);
    agent[b.core].offer.push_back(b);
  endfunction

  // Unit-stride beats over words [base, base+words), starting at base+rotate
  function automatic void offer_window(int core, bit [3:0] op, int base, int words, int rotate);
    for (int w = 0; w < words; w += LANES)
      offer(traffic::stride_beat(core, op, base + (rotate + w) % words, ALL));
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(clk_tick);
  endtask

  // The monitor fails the run when traffic is still there at the deadline
  task automatic wait_idle(input int limit = 5000);
    drain_deadline = cycle + limit;
    while (!(agent[0].idle() && agent[1].idle()))
      @(clk_tick);
    drain_deadline = -1;
  endtask

  // Write a window of each core, or read it back
  task automatic fill_windows(input int base, input int words);
    for (int c = 0; c < 2; c++)
      offer_window(c, OP_WRITE, traffic::own_word(c, base), words, 16 * c);
    wait_idle();
  endtask

  task automatic read_windows(input int base, input int words);
    for (int c = 0; c < 2; c++)
      offer_window(c, OP_READ, traffic::own_word(c, base), words, 16 * c);
    wait_idle();
  endtask

  // Read every word of the memory and compare the known ones with the model
  task automatic sweep();
    int checked;
    note($sformatf("sweep of all words in %0s mode", decode_paired ? "paired" : "split"));
    checked = 0;
    foreach (model.known[i])
      checked += model.known[i];
    for (int c = 0; c < 2; c++)
      offer_window(c, OP_READ, traffic::own_word(c, 0), PART_WORDS, 16 * c);
    wait_idle();
    note($sformatf("sweep done, %0d known words compared", checked));
  endtask

  // Random beats with random gaps on both cores, each in its own window
  task automatic random_traffic(input int beats, input int base, input int words);
    longint start;
    lds_beat b;
    start = cycle + 2;
    for (int c = 0; c < 2; c++) begin
      for (int k = 0; k < beats; k++) begin
        b = traffic::random_beat(c, base, words);
        if ($urandom_range(0, 3) == 0)
          b.not_before = start + k + $urandom_range(0, 12);
        offer(b);
      end
    end
  endtask

  // Background register traffic that must not disturb the core ports
  task automatic register_traffic(input int accesses);
    for (int k = 0; k < accesses; k++) begin
      case ($urandom_range(0, 4))
        0: reg_read_expect(REG_CONFIG, CONFIG_VALUE, "CONFIG");
        1: reg_read_expect(REG_STATUS, 32'(decode_paired), "STATUS");
        2: reg_read_expect(REG_MODE, 32'(decode_paired), "MODE");
        3: reg_read_expect(4'($urandom_range(3, 15)), '0, "reserved");
        default: reg_write_fixed(4'($urandom_range(1, 15)), $urandom);
      endcase
    end
  endtask

  //--------------------------------------------------------------------------
  // Waves
  //--------------------------------------------------------------------------

  // Beats of the last offer_waves call, in the order each core issues them
  lds_beat planned_a [$];
  lds_beat planned_b [$];

  // Count where a schedule of one beat per cycle on each core breaks the
  // conflict-free rule: two lanes at one bank in one cycle (near lanes reach
  // it in cycle 2, far lanes in cycle 3, reads of one word aside), or atomics
  // of one core to one SRAM in consecutive cycles
  function automatic int count_conflicts(longint start_a, longint start_b, bit paired);
    int         word_at [longint];
    bit         read_at [longint];
    longint     last_atomic [int];
    lds_beat    b;
    lane_mask_t active;
    longint     issue;
    longint     key;
    int         index;
    int         sram;
    bit         reading;
    int         conflicts;
    conflicts = 0;
    for (int c = 0; c < 2; c++) begin
      for (int k = 0; k < (c == 0 ? planned_a.size() : planned_b.size()); k++) begin
        b = c == 0 ? planned_a[k] : planned_b[k];
        issue = (c == 0 ? start_a : start_b) + k;
        active = lds_ref::active_lanes(b.op, b.mask);
        reading = !is_atomic(b.op) && b.op != OP_WRITE;
        for (int i = 0; i < LANES; i++) begin
          if (!active[i])
            continue;
          index = lds_ref::word_index(c, b.addr[i], paired);
          key = (issue + 2 + longint'(lds_ref::lane_far(c, b.addr[i], paired))) * 64 + lds_ref::bank_of(index);
          if (!word_at.exists(key)) begin
            word_at[key] = index;
            read_at[key] = reading;
          end else if (!(word_at[key] == index && reading && read_at[key])) begin
            conflicts++;
          end
          if (is_atomic(b.op)) begin
            sram = c * 64 + lds_ref::sram_of(index);
            if (last_atomic.exists(sram) && issue - last_atomic[sram] < 2)
              conflicts++;
            last_atomic[sram] = issue;
          end
        end
      end
    end
    return conflicts;
  endfunction

  // Count where the same schedule gives an SRAM two accesses in one cycle
  // once the write-back of each atomic is counted against the cycle after it
  function automatic int count_overload(longint start_a, longint start_b, bit paired);
    int         load [longint];
    int         seen [longint];
    lds_beat    b;
    lane_mask_t active;
    longint     issue;
    longint     key;
    int         index;
    int         overloads;
    for (int c = 0; c < 2; c++) begin
      for (int k = 0; k < (c == 0 ? planned_a.size() : planned_b.size()); k++) begin
        b = c == 0 ? planned_a[k] : planned_b[k];
        issue = (c == 0 ? start_a : start_b) + k;
        active = lds_ref::active_lanes(b.op, b.mask);
        seen.delete();
        for (int i = 0; i < LANES; i++) begin
          if (!active[i])
            continue;
          index = lds_ref::word_index(c, b.addr[i], paired);
          // lanes of one read or write beat on one word make one access
          if (!is_atomic(b.op) && seen.exists(index))
            continue;
          seen[index] = 1;
          key = longint'(lds_ref::sram_of(index)) * (longint'(1) << 32)
              + issue + 2 + longint'(lds_ref::lane_far(c, b.addr[i], paired));
          for (int w = 0; w < (is_atomic(b.op) ? 2 : 1); w++) begin
            if (!load.exists(key + w))
              load[key + w] = 0;
            load[key + w]++;
          end
        end
      end
    end
    overloads = 0;
    foreach (load[k])
      if (load[k] > 1)
        overloads++;
    return overloads;
  endfunction

  // Lanes of beat j of a wave32 that hold a thread
  function automatic lane_mask_t wave_mask(int j);
    int lanes;
    lanes = 32 - LANES * j;
    if (lanes >= LANES)
      return ALL;
    return lane_mask_t'((longint'(1) << lanes) - 1);
  endfunction

  // Unit-stride wave32 streams on both cores, planned but not yet offered.
  // Core B starts b_shift words further on and b_delay cycles later.
  task automatic plan_waves(input int waves, input int write_waves, input int region,
                            input int b_shift, input longint start, input longint b_delay,
                            ref lds_beat first [2], ref lds_beat last [2]);
    lds_beat b;
    bit [3:0] op;
    int word;
    planned_a.delete();
    planned_b.delete();
    for (int c = 0; c < 2; c++) begin
      for (int k = 0; k < waves; k++) begin
        op = k < write_waves ? OP_WRITE : traffic::wave_op();
        for (int j = 0; j < WAVE_BEATS; j++) begin
          word = traffic::own_word(c, ((c == 1 ? b_shift : 0) + 32 * k + LANES * j) % region);
          b = traffic::stride_beat(c, op, word, wave_mask(j));
          b.wave = 5'(k);
          if (k == 0 && j == 0) begin
            b.not_before = start + (c == 1 ? b_delay : 0);
            first[c] = b;
          end
          last[c] = b;
          if (c == 0)
            planned_a.push_back(b);
          else
            planned_b.push_back(b);
        end
      end
    end
  endtask

  function automatic void offer_planned();
    foreach (planned_a[k])
      offer(planned_a[k]);
    foreach (planned_b[k])
      offer(planned_b[k]);
  endfunction

  // Plan the waves and offer them at once
  task automatic offer_waves(input int waves, input int write_waves, input int region,
                             input int b_shift, input longint start, input longint b_delay,
                             ref lds_beat first [2], ref lds_beat last [2]);
    plan_waves(waves, write_waves, region, b_shift, start, b_delay, first, last);
    offer_planned();
  endtask

  //--------------------------------------------------------------------------
  // Checks on words that both cores use
  //--------------------------------------------------------------------------

  // Interleavings of the two cores' operations on one word; class methods,
  // so that Verilator does not inline them
  class interleaving;
    // Lane operations of finished beats on one word, in program order
    static function void collect(lds_beat beats [$], int index, ref lane_op ops [$]);
      lane_mask_t active;
      int order [2];
      lane_op op;
      order[0] = 0;
      order[1] = 0;
      foreach (beats[k]) begin
        active = lds_ref::active_lanes(beats[k].op, beats[k].mask);
        for (int i = 0; i < LANES; i++) begin
          if (!active[i] || lds_ref::word_index(beats[k].core, beats[k].addr[i], beats[k].paired) != index)
            continue;
          op = new();
          op.core = beats[k].core;
          op.order = order[op.core]++;
          op.index = index;
          op.op = beats[k].op;
          op.data = beats[k].data[i];
          op.swap = i + 1 < LANES ? beats[k].data[i+1] : '0;
          op.got = beats[k].got[i];
          ops.push_back(op);
        end
      end
    endfunction

    // A write returns nothing to check; every other operation must have seen
    // the word
    static function bit step(lane_op op, bit [31:0] word, output bit [31:0] next);
      if (op.op == OP_WRITE) begin
        next = op.data;
        return 1'b1;
      end
      next = is_atomic(op.op) ? lds_ref::update(op.op, word, op.data, op.swap) : word;
      return op.got == word;
    endfunction

    // Search the interleavings that keep each core's order; give the final
    // words of those that explain every return, and how far the longest got.
    // The depth leaves through an argument because Verilator 5.046 folds a
    // returned local that the loop raises to its first value.
    static function void search(lane_op ops [$], bit [31:0] old, ref bit [31:0] finals [$], output int depth);
      lane_op    seq_a [$];
      lane_op    seq_b [$];
      longint    frontier [$];
      bit        seen [longint];
      longint    state;
      longint    next;
      int        i;
      int        j;
      bit [31:0] word;
      bit [31:0] after;
      int        placed;

      foreach (ops[k])
        if (ops[k].core == 0)
          seq_a.push_back(ops[k]);
        else
          seq_b.push_back(ops[k]);
      depth = 0;
      frontier.push_back({32'd0, old});
      while (frontier.size() != 0) begin
        state = frontier.pop_front();
        i = int'(state[63:48]);
        j = int'(state[47:32]);
        word = state[31:0];
        placed = i + j;
        if (placed > depth)
          depth = placed;
        if (i == seq_a.size() && j == seq_b.size()) begin
          finals.push_back(word);
          continue;
        end
        if (i < seq_a.size() && step(seq_a[i], word, after)) begin
          next = {16'(i + 1), 16'(j), after};
          if (!seen.exists(next)) begin
            seen[next] = 1'b1;
            frontier.push_back(next);
          end
        end
        if (j < seq_b.size() && step(seq_b[j], word, after)) begin
          next = {16'(i), 16'(j + 1), after};
          if (!seen.exists(next)) begin
            seen[next] = 1'b1;
            frontier.push_back(next);
          end
        end
      end
    endfunction
  endclass

  // Check shared beats word by word, read each word back, and tell the model
  task automatic check_shared(input string what, input lds_beat list [$], input int words [$], input bit [31:0] olds [$]);
    lds_beat   b;
    lds_beat   reads [$];
    lane_op    ops [$];
    bit [31:0] finals [$];
    bit        found;
    int        depth;
    int        index;
    int        total;

    // read lanes of one beat on one word see one word
    foreach (list[k])
      if (!is_atomic(list[k].op) && list[k].op != OP_WRITE)
        for (int i = 0; i < LANES; i++)
          for (int j = i + 1; j < LANES; j++)
            if (list[k].mask[i] && list[k].mask[j] && list[k].addr[i][15:2] == list[k].addr[j][15:2]
                && list[k].got[i] != list[k].got[j])
              error($sformatf("%0s: read lanes %0d and %0d of one beat on one word returned 0x%08h and 0x%08h",
                              what, i, j, list[k].got[i], list[k].got[j]));

    // the words left behind
    foreach (words[w]) begin
      b = traffic::stride_beat(0, OP_READ, 0, ALL);
      b.addr = {LANES{traffic::byte_addr(words[w])}};
      b.shared = 1'b1;
      reads.push_back(b);
      offer(b);
    end
    wait_idle();

    total = 0;
    foreach (words[w]) begin
      index = lds_ref::word_index(0, traffic::byte_addr(words[w]), 1'b1);
      ops.delete();
      finals.delete();
      interleaving::collect(list, index, ops);
      total += ops.size();
      interleaving::search(ops, olds[w], finals, depth);
      found = 1'b0;
      foreach (finals[k])
        found |= finals[k] == reads[w].got[0];
      if (finals.size() == 0) begin
        error($sformatf("%0s: no interleaving of the cores' %0d operations on word 0x%04h gives the returned words (old word 0x%08h, %0d placed)",
                        what, ops.size(), words[w], olds[w], depth));
        foreach (ops[k])
          if (k < 32)
            $display("  core %0s operation %0d: %0s data 0x%08h swap 0x%08h returned 0x%08h", core_name(ops[k].core),
                     ops[k].order, op_name(ops[k].op), ops[k].data, ops[k].swap, ops[k].got);
      end else if (!found) begin
        error($sformatf("%0s: word 0x%04h is left at 0x%08h, which no interleaving that explains the returns gives (for example 0x%08h)",
                        what, words[w], reads[w].got[0], finals[0]));
      end
      model.store(index, reads[w].got[0]);
    end
    note($sformatf("%0s: %0d operations on %0d shared words explained", what, total, words.size()));

    // both cores must now read the same words
    for (int c = 0; c < 2; c++) begin
      b = traffic::stride_beat(c, OP_READ, 0, traffic::random_mask());
      foreach (b.addr[i])
        b.addr[i] = traffic::byte_addr(words[$urandom_range(0, words.size() - 1)]);
      offer(b);
    end
    wait_idle();
    stop_on_error();
  endtask

  // Write known words to be shared
  task automatic share_words(input int words [$], ref bit [31:0] olds [$]);
    lds_beat b;
    if (!decode_paired)
      error("bench: words are shared only in paired mode");
    olds.delete();
    foreach (words[w]) begin
      olds.push_back($urandom_range(0, 1) ? $urandom_range(0, 3) : $urandom);
      b = traffic::stride_beat(0, OP_WRITE, 0, lane_mask_t'(1));
      b.addr = {LANES{traffic::byte_addr(words[w])}};
      b.data = {LANES{olds[w]}};
      offer(b);
    end
    wait_idle();
  endtask

  // Atomics of one kind from both cores on one word
  task automatic shared_phase(input string what, input bit [3:0] op, input int word, input int beats,
                              input bit [31:0] old, input int own_beats);
    lds_beat   list [$];
    lds_beat   b;
    int        words [$];
    bit [31:0] olds [$];
    int        sent [2];
    longint    start;

    note($sformatf("shared %0s on one word from both cores", what));
    words.push_back(word);
    share_words(words, olds);
    if (old != olds[0]) begin
      b = traffic::stride_beat(0, OP_WRITE, 0, ALL);
      b.addr = {LANES{traffic::byte_addr(word)}};
      b.data = {LANES{old}};
      offer(b);
      wait_idle();
      olds[0] = old;
    end

    start = cycle + 2;
    sent[0] = 0;
    sent[1] = 0;
    for (int k = 0; k < 2 * beats; k++) begin
      int c;
      c = k % 2;
      b = new(c);
      b.op = op;
      b.shared = 1'b1;
      b.mask = k < 2 ? ALL : traffic::random_mask();
      b.wave = 5'($urandom);
      for (int i = 0; i < LANES; i++) begin
        b.addr[i] = traffic::byte_addr(word);
        case (op)
          OP_ADD: b.data[i] = c == 0 ? 32'd1 : 32'h0001_0000;
          OP_OR: begin
            b.data[i] = (32'd1 << (16 * c)) << sent[c];
            if (b.mask[i] && sent[c] < 16)
              sent[c]++;
            else
              b.mask[i] = 1'b0;
          end
          OP_CMPSWAP: b.data[i] = $urandom_range(0, 3);
          default: b.data[i] = {c == 0 ? 8'ha0 : 8'hb0, 8'(k / 2), 8'(i), 8'h5a};
        endcase
      end
      if (k < 2)
        b.not_before = start;
      list.push_back(b);
      offer(b);
      for (int j = 0; j < own_beats; j++)
        offer(traffic::random_beat(c, 1024, 256));
    end
    wait_idle();
    check_shared($sformatf("shared %0s", what), list, words, olds);
  endtask

  // Random operations of both cores on a few shared words
  task automatic shared_random(input int count, input int beats);
    lds_beat   list [$];
    lds_beat   b;
    int        words [$];
    bit [31:0] olds [$];
    longint    start;

    for (int w = 0; w < count; w++)
      words.push_back(32 * (120 + $urandom_range(0, 7)) + 16 * (w % 2) + $urandom_range(0, 15));
    words = words.unique();
    note($sformatf("random operations of both cores on %0d shared words", words.size()));
    share_words(words, olds);
    start = cycle + 2;
    for (int k = 0; k < 2 * beats; k++) begin
      b = new(k % 2);
      b.op = traffic::random_op();
      b.mask = traffic::random_mask();
      b.shared = 1'b1;
      b.wave = 5'($urandom);
      for (int i = 0; i < LANES; i++) begin
        b.addr[i] = traffic::byte_addr(words[$urandom_range(0, words.size() - 1)]);
        b.data[i] = $urandom_range(0, 3) == 0 ? $urandom : $urandom_range(0, 3);
      end
      b.not_before = start + k / 2 + $urandom_range(0, 2);
      list.push_back(b);
      offer(b);
    end
    wait_idle();
    check_shared("shared random", list, words, olds);
  endtask

  //--------------------------------------------------------------------------
  // Start-up
  //--------------------------------------------------------------------------

  task automatic startup();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (40) @(negedge clk);
    rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (2) @(reg_tick);
    note("out of reset");
    reg_read_expect(REG_CONFIG, CONFIG_VALUE, "CONFIG");
    reg_read_expect(REG_STATUS, '0, "STATUS");
    reg_read_expect(REG_MODE, '0, "MODE");
  endtask

  // Power-up with reg_rst_n released before clk runs. Both resets are low
  // and clk is stopped on entry; the lengths are drawn from the seed.
  task automatic power_up();
    int        reg_reset_cycles;
    int        clk_wait_cycles;
    int        reset_cycles;
    bit        reading;
    bit        ready_seen;
    int        ready_drops;
    bit [31:0] mode;
    bit [31:0] status;

    reg_reset_cycles = $urandom_range(REG_RESET_CYCLES, 2 * REG_RESET_CYCLES);
    clk_wait_cycles = $urandom_range(2, 7);
    reset_cycles = $urandom_range(RESET_CYCLES, 40);
    note($sformatf("power-up: reg_rst_n low for %0d reg_clk cycles, clk starts %0d reg_clk cycles later, rst_n low for %0d clk cycles",
                   reg_reset_cycles, clk_wait_cycles, reset_cycles));

    // release reg_rst_n with clk stopped
    repeat (reg_reset_cycles) @(negedge reg_clk);
    reg_rst_n = 1'b1;

    // start clk under rst_n
    repeat (clk_wait_cycles) @(negedge reg_clk);
    clk_run = 1'b1;
    repeat (reset_cycles) @(negedge clk);
    rst_n = 1'b1;
    note("rst_n high");

    // read MODE and STATUS 30 cycles on, while both readies rise and stay up
    reading = 1'b1;
    ready_seen = 1'b0;
    ready_drops = 0;
    fork
      begin
        wait_cycles(30);
        reg_access(1'b0, REG_MODE, '0, mode);
        reg_access(1'b0, REG_STATUS, '0, status);
        reading = 1'b0;
      end
      while (reading) begin
        @(clk_tick);
        if (s_ready == 2'b11)
          ready_seen = 1'b1;
        else if (ready_seen)
          ready_drops++;
      end
    join
    note($sformatf("after power-up: MODE 0x%0h, STATUS 0x%0h", mode, status));
    if (mode != '0 || status != '0)
      error($sformatf("after power-up MODE reads 0x%08h and STATUS 0x%08h, expected 0 for split mode", mode, status));
    if (!ready_seen)
      error("ready not high on both cores after power-up");
    if (ready_drops != 0)
      error($sformatf("ready low on a core in %0d cycles after power-up, with no MODE write", ready_drops));
    stop_on_error();
  endtask

  // Stop clk in its low phase and pull both resets. The applied-mode flop
  // keeps the last applied mode, as a power-up may leave it; the bench sets
  // that state through the ports, since it does not reach inside the design.
  task automatic power_down();
    @(negedge clk);
    clk_run = 1'b0;
    @(negedge reg_clk);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    decode_paired = 1'b0;
    note("clk stopped, both resets low");
  endtask

  //--------------------------------------------------------------------------
  // Tests
  //--------------------------------------------------------------------------

  task automatic test_workload();
    lds_beat first [2];
    lds_beat last [2];
    longint span [2];
    int waves_total;
    real wave_cycles [2];
    real slower;
    bit phases [3];
    int waves;
    int write_waves;
    int delay;

    waves = 160;
    write_waves = 64;
    void'($value$plusargs("waves=%d", waves));
    phases[0] = 1'b1;
    phases[1] = 1'b0;
    phases[2] = 1'b1;
    idle_junk = 1'b0;
    span[0] = 0;
    span[1] = 0;
    waves_total = 0;

    foreach (phases[p]) begin
      set_mode(phases[p]);
      note($sformatf("workload phase %0d: %0d waves per core in %0s mode", p, waves,
                     phases[p] ? "paired" : "split"));
      track_latency = 1'b1;
      plan_waves(waves, write_waves, 2048, 16, cycle + 4, 0, first, last);
      delay = -1;
      for (int d = 0; d < 4 * WAVE_BEATS && delay < 0; d++)
        if (count_conflicts(0, d, phases[p]) == 0 && count_overload(0, d, phases[p]) == 0)
          delay = d;
      if (delay < 0) begin
        error("bench: workload traffic is not conflict-free at any delay of core B");
        stop_on_error();
      end
      note($sformatf("  core B starts %0d cycles after core A; no bank conflict, no SRAM above one access per cycle", delay));
      planned_b[0].not_before += delay;
      offer_planned();
      wait_idle();
      track_latency = 1'b0;
      for (int c = 0; c < 2; c++) begin
        longint phase_span;
        phase_span = last[c].accepted - first[c].accepted + 1;
        note($sformatf("  core %0s: %0d beats accepted in %0d cycles", core_name(c), waves * WAVE_BEATS, phase_span));
        span[c] += phase_span;
      end
      waves_total += waves;
    end

    for (int c = 0; c < 2; c++)
      wave_cycles[c] = real'(span[c]) / real'(waves_total);
    slower = wave_cycles[0] > wave_cycles[1] ? wave_cycles[0] : wave_cycles[1];
    note($sformatf("cycles per wave32: core A %0.4f, core B %0.4f", wave_cycles[0], wave_cycles[1]));
    note($sformatf("beats timed: %0d near, %0d far", near_count, far_count));
    if (slower > real'(WAVE_BEATS) + 1e-9)
      error($sformatf("conflict-free traffic took %0.4f cycles per wave32, more than %0d", slower, WAVE_BEATS));
    if (far_count == 0 || near_count == 0)
      error("workload timed no near or no far beats");
    $display("FIGURE near_latency %0d", max_near[0] > max_near[1] ? max_near[0] : max_near[1]);
    $display("FIGURE far_latency %0d", max_far[0] > max_far[1] ? max_far[0] : max_far[1]);
    $display("FIGURE wave_cycles %0.4f", slower);
    $display("FIGURE wave_beats %0d", WAVE_BEATS);
  endtask

  task automatic test_random(input bit start_paired);
    int beats;
    int base [2];
    beats = 400;
    void'($value$plusargs("beats=%d", beats));
    base[0] = $urandom_range(0, 31) * 256;
    base[1] = $urandom_range(0, 31) * 256;

    for (int phase = 0; phase < 2; phase++) begin
      bit paired;
      paired = phase == 0 ? start_paired : !start_paired;
      if (phase == 1) begin
        set_mode(paired);
        note("read back the window through the new map");
        read_windows(base[0], 256);
      end else if (paired) begin
        set_mode(1'b1);
      end
      note($sformatf("random phase %0d in %0s mode, window at word %0d", phase, paired ? "paired" : "split", base[phase]));
      fill_windows(base[phase], 256);
      fork
        random_traffic(beats, base[phase], 256);
        register_traffic(6);
      join
      wait_idle();
      if (paired)
        shared_random(3, 40);
      read_windows(base[phase], 256);
    end
    sweep();
  endtask

  task automatic test_ops();
    lds_beat b;
    for (int phase = 0; phase < 2; phase++) begin
      set_mode(phase == 1);
      note($sformatf("every operation code in %0s mode", phase ? "paired" : "split"));
      fill_windows(64 * phase, 64);
      for (int op = 0; op < 16; op++) begin
        for (int c = 0; c < 2; c++) begin
          for (int k = 0; k < 6; k++) begin
            b = traffic::random_beat(c, 64 * phase, 64);
            b.op = 4'(op);
            if (k == 0)
              b.mask = ALL;
            else if (k == 1)
              b.mask = '0;
            offer(b);
          end
        end
      end
      wait_idle();
      read_windows(64 * phase, 64);
    end
  endtask

  task automatic test_same_word();
    lds_beat b;
    lds_beat list [$];
    int word;
    longint start;

    set_mode(1'b1);
    fill_windows(0, 2048);

    // read broadcast, write and atomics on one word, near and far
    note("one word per beat: broadcast read, write, every atomic, near and far");
    for (int c = 0; c < 2; c++) begin
      for (int far = 0; far < 2; far++) begin
        for (int op = 0; op < 12; op++) begin
          for (int k = 0; k < 3; k++) begin
            word = traffic::own_word(c, 32 * $urandom_range(0, 15) + 16 * (c ^ far) + $urandom_range(0, 15));
            b = traffic::stride_beat(c, 4'(op), 0, k == 0 ? ALL : traffic::random_mask());
            for (int i = 0; i < LANES; i++)
              b.addr[i] = traffic::byte_addr(word);
            offer(b);
          end
        end
      end
    end
    wait_idle();

    // lane i of an add of 1 on one word returns old + i
    note("adds of 1 on one word: lane i returns old + i");
    for (int c = 0; c < 2; c++) begin
      for (int far = 0; far < 2; far++) begin
        word = traffic::own_word(c, 64 + 16 * (c ^ far) + 5);
        b = traffic::stride_beat(c, OP_ADD, 0, ALL);
        b.addr = {LANES{traffic::byte_addr(word)}};
        b.data = {LANES{32'd1}};
        offer(b);
      end
    end
    wait_idle();

    // the same from both cores on one word, near for one and far for the other
    for (int half = 0; half < 2; half++)
      shared_phase($sformatf("add in half %0s", core_name(half)), OP_ADD, 16 * half + 32 * 100, 4, $urandom, 0);

    // a wave32 of adds on one word
    for (int far = 0; far < 2; far++) begin
      word = traffic::own_word(0, 32 * 7 + 16 * far + 3);
      start = cycle + 2;
      list.delete();
      for (int j = 0; j < WAVE_BEATS; j++) begin
        b = traffic::stride_beat(0, OP_ADD, 0, wave_mask(j));
        b.addr = {LANES{traffic::byte_addr(word)}};
        b.data = {LANES{32'd1}};
        list.push_back(b);
        offer(b);
      end
      wait_idle();
      note($sformatf("32 same-word adds (%0s): accepted over %0d cycles, last return %0d cycles after the first acceptance",
                     far ? "far" : "near", list[$].accepted - list[0].accepted + 1,
                     list[$].returned - list[0].accepted));
      if (list[$].returned - list[0].accepted > 2 * 31 + (far ? 9 : 7))
        error("32 adds on one word ran slower than one every second cycle");
    end

    // 32 adds on 32 words of one SRAM
    list.delete();
    for (int j = 0; j < WAVE_BEATS; j++) begin
      b = traffic::stride_beat(0, OP_ADD, 0, wave_mask(j));
      for (int i = 0; i < LANES; i++)
        b.addr[i] = traffic::byte_addr(traffic::own_word(0, 64 * (LANES * j + i) + 6));
      list.push_back(b);
      offer(b);
    end
    wait_idle();
    note($sformatf("32 adds on one SRAM: accepted over %0d cycles, last return %0d cycles after the first acceptance",
                   list[$].accepted - list[0].accepted + 1, list[$].returned - list[0].accepted));
    if (list[$].returned - list[0].accepted > 2 * 31 + 7)
      error("32 adds on one SRAM ran slower than one every second cycle");

    // latency of isolated beats, and of near beats behind a far beat
    track_latency = 1'b1;
    for (int c = 0; c < 2; c++) begin
      for (int far = 0; far < 2; far++) begin
        for (int op = 0; op < 12; op += 1 + op / 2) begin
          b = traffic::stride_beat(c, 4'(op), traffic::own_word(c, 32 * 9 + 16 * (c ^ far)), ALL);
          offer(b);
          wait_idle();
          if (b.latency() != (far ? 9 : 7))
            error($sformatf("isolated %0s %0s beat of core %0s: latency %0d, not %0d", far ? "far" : "near",
                            op_name(b.op), core_name(c), b.latency(), far ? 9 : 7));
          if (c == 0 && op == 0)
            note($sformatf("isolated %0s read: latency %0d", far ? "far" : "near", b.latency()));
        end
      end
    end
    list.delete();
    start = cycle + 2;
    for (int j = 0; j < 4; j++) begin
      b = traffic::stride_beat(0, j == 0 ? OP_READ : traffic::wave_op(), traffic::own_word(0, 32 * j + (j == 0 ? 16 : 0)), ALL);
      b.not_before = start;
      list.push_back(b);
      offer(b);
    end
    wait_idle();
    track_latency = 1'b0;
    for (int j = 0; j < 4; j++) begin
      if (list[j].accepted != list[0].accepted + j)
        error($sformatf("far-then-near beat %0d accepted in cycle %0d, not back to back", j, list[j].accepted));
      if (list[j].far != (j == 0))
        error("bench: far-then-near beats decoded with the wrong reach");
    end
    note($sformatf("far beat then three near beats: latencies %0d %0d %0d %0d",
                   list[0].latency(), list[1].latency(), list[2].latency(), list[3].latency()));
    read_windows(0, 2048);
    write_behind_atomic();

    note("beats of one core on its own words of every bank, against reads of the other core");
    for (int half = 0; half < 2; half++)
      for (int ordered = 0; ordered < 2; ordered++)
        contention_order(half, ordered);

    note("a write of one core a cycle behind an add of the other on one word, with two results buffered");
    for (int half = 0; half < 2; half++)
      for (int x_near = 0; x_near < 2; x_near++) begin
        for (int bank = 0; bank < 16; bank++)
          cancel_phase(half, bank, x_near);
        note($sformatf("  every bank of half %0s, adds of core %0s, writes of core %0s: every word as one order gives",
                       core_name(half), core_name(x_near ? half : 1 - half), core_name(x_near ? 1 - half : half)));
      end
  endtask

  // A plain write one, two or three beats behind an atomic on the same word
  // meets the atomic in stage X, in the result register or in the write
  // buffer. The write must win, and a read and an atomic right behind it
  // must see its data.
  task automatic write_behind_atomic();
    lds_beat list [$];
    lds_beat b;
    int trial;
    int group;
    int other;
    int spot;
    int word;
    int add_lane;
    int write_lane;
    int late_lane;
    int groups [$];
    bit [31:0] value;

    note("plain write one to three beats behind an atomic add on one word");
    trial = 0;
    for (int c = 0; c < 2; c++) begin
      for (int far = 0; far < 2; far++) begin
        for (int gap = 1; gap <= 3; gap++) begin
          // sixteen words of one row, one per bank of a half
          group = traffic::own_word(c, 32 * (20 + 2 * trial) + 16 * (c ^ far));
          other = group + 32;
          spot = $urandom_range(0, 15);
          word = group + spot;
          add_lane = $urandom_range(0, LANES - 1);
          write_lane = $urandom_range(0, LANES - 1);
          late_lane = $urandom_range(0, LANES - 1);
          value = $urandom;
          groups.push_back(group);
          list.delete();

          // add on the word, other lanes on the other banks
          b = traffic::stride_beat(c, OP_ADD, 0, ALL);
          for (int i = 0; i < LANES; i++)
            b.addr[i] = traffic::byte_addr(group + (spot + i - add_lane + 16) % 16);
          b.not_before = cycle + 2;
          list.push_back(b);

          // reads of the next row fill the gap
          for (int k = 1; k < gap; k++)
            list.push_back(traffic::stride_beat(c, OP_READ, other + LANES * (k - 1), ALL));

          // the write, other lanes on the next row
          b = traffic::stride_beat(c, OP_WRITE, 0, ALL);
          for (int i = 0; i < LANES; i++)
            b.addr[i] = traffic::byte_addr(i == write_lane ? word : other + (spot + i - write_lane + 16) % 16);
          b.data[write_lane] = value;
          list.push_back(b);

          // a read of the word, then an atomic on it
          b = traffic::stride_beat(c, OP_READ, 0, ALL);
          b.addr = {LANES{traffic::byte_addr(word)}};
          list.push_back(b);
          b = traffic::stride_beat(c, OP_ADD, 0, lane_mask_t'(1) << late_lane);
          b.addr[late_lane] = traffic::byte_addr(word);
          list.push_back(b);

          foreach (list[k])
            offer(list[k]);
          wait_idle();

          for (int k = 1; k < list.size(); k++)
            if (list[k].accepted != list[0].accepted + k)
              error($sformatf("bench: beat %0d of the write-behind-atomic sequence accepted in cycle %0d, not %0d",
                              k, list[k].accepted, list[0].accepted + k));
          if (list[gap + 1].got[0] != value || list[gap + 2].got[late_lane] != value)
            error($sformatf("write %0d beats behind an add (core %0s, %0s): read 0x%08h, atomic saw 0x%08h, written 0x%08h",
                            gap, core_name(c), far ? "far" : "near", list[gap + 1].got[0], list[gap + 2].got[late_lane], value));
          note($sformatf("  core %0s %0s, write %0d %0s behind the add: read and later add saw 0x%08h, as written",
                         core_name(c), far ? "far" : "near", gap, gap == 1 ? "beat" : "beats", value));
          trial++;
        end
      end
    end

    // The same on every bank of a half. The reads in the gap use the other
    // SRAM, so that the pacing of atomics cannot move the write.
    note($sformatf("plain writes one to three beats behind atomic adds on %0d banks at once", LANES));
    for (int c = 0; c < 2; c++) begin
      for (int far = 0; far < 2; far++) begin
        for (int gap = 1; gap <= 3; gap++) begin
          for (int part = 0; part < (16 + LANES - 1) / LANES; part++) begin
            lane_mask_t lanes;
            group = traffic::own_word(c, 32 * (8 + 2 * (trial % 24)) + 16 * (c ^ far));
            other = group + 32 + LANES * part;
            groups.push_back(group);
            list.delete();
            lanes = ALL;
            for (int i = 0; i < LANES; i++)
              lanes[i] = LANES * part + i < 16;
            b = traffic::stride_beat(c, OP_ADD, group + LANES * part, lanes);
            b.not_before = cycle + 2;
            list.push_back(b);
            for (int k = 1; k < gap; k++)
              list.push_back(traffic::stride_beat(c, OP_READ, other + 64 * (k - 1), lanes));
            list.push_back(traffic::stride_beat(c, OP_WRITE, group + LANES * part, lanes));
            list.push_back(traffic::stride_beat(c, OP_READ, group + LANES * part, lanes));
            b = traffic::stride_beat(c, OP_ADD, group + LANES * part, lanes);
            b.data = {LANES{32'd1}};
            list.push_back(b);
            foreach (list[k])
              offer(list[k]);
            wait_idle();
            trial++;
          end
          note($sformatf("  core %0s %0s, writes %0d %0s behind the adds: reads and later adds saw the written words",
                         core_name(c), far ? "far" : "near", gap, gap == 1 ? "beat" : "beats"));
        end
      end
    end

    // what the adds and writes left
    foreach (groups[g])
      for (int k = 0; k < 32; k += LANES)
        offer(traffic::stride_beat(groups[g] >> 13, OP_READ, groups[g] + k, ALL));
    wait_idle();
  endtask

  // One core works on words of its own in eight banks of a half while the
  // other core reads them: pairs of beats on one word at gaps of 1 to 8
  // cycles, each first beat met by a read at every bank, then random beats
  // against reads in every cycle. However often the banks refuse the first
  // core, its operations on one word must apply in acceptance order.
  task automatic contention_order(input int half, input int ordered);
    lds_beat  b;
    lds_beat  last;
    int       hammer;
    int       words [16][$];
    int       pool [16][$];
    int       lanes;
    int       lane;
    int       beats;
    int       skew;
    int       bank [LANES];
    longint   at;
    longint   start;
    bit [3:0] first_ops [3] = '{OP_WRITE, OP_ADD, OP_SWAP};
    bit [3:0] second_ops [3] = '{OP_READ, OP_ADD, OP_WRITE};
    bit [3:0] ops [5] = '{OP_WRITE, OP_READ, OP_ADD, OP_SWAP, OP_READ};

    hammer = 1 - ordered;
    start = cycle;
    beats = 0;
    for (int j = 0; j < 16; j++) begin
      for (int k = 0; k < 3; k++)
        words[j].push_back(sram_word(ordered, half, j, 1 + k) + (k == 2 ? 32 : 0));
      for (int k = 0; k < 4; k++)
        pool[j].push_back(sram_word(hammer, half, j, 8 + k));
    end

    // A far lane reaches its bank a cycle after a near lane.
    skew = half == ordered ? -1 : 1;

    // two groups of banks, lanes turned by none or half a group
    for (int step = 0; step < 4; step++) begin
      // pairs and meeting reads, turned one bank further at each gap
      at = cycle + 6;
      for (int gap = 1; gap <= 8; gap++) begin
        for (int i = 0; i < LANES; i++)
          bank[i] = 8 * (step % 2) + (i + gap + 4 * (step / 2)) % 8;
        for (int k = 0; k < 2; k++) begin
          b = new(ordered);
          b.op = k == 0 ? first_ops[$urandom_range(0, 2)] : second_ops[$urandom_range(0, 2)];
          b.mask = ALL;
          b.wave = 5'($urandom);
          for (int i = 0; i < LANES; i++) begin
            b.addr[i] = traffic::byte_addr(words[bank[i]][step / 2]);
            b.data[i] = traffic::random_word();
          end
          b.not_before = at + (k == 0 ? 0 : gap);
          offer(b);
        end
        b = traffic::stride_beat(hammer, OP_READ, 0, ALL);
        for (int i = 0; i < LANES; i++)
          b.addr[i] = traffic::byte_addr(pool[bank[i]][beats % 4]);
        b.not_before = at + skew;
        beats++;
        offer(b);
        at += gap + 16;
      end
      wait_idle(1000);

      // random beats against reads in every cycle
      for (int i = 0; i < LANES; i++)
        bank[i] = 8 * (step % 2) + (i + 4 * (step / 2)) % 8;
      at = cycle + 6;
      for (int k = 0; k < 8; k++) begin
        b = new(ordered);
        b.op = ops[$urandom_range(0, 4)];
        b.wave = 5'($urandom);
        lanes = $urandom_range(0, 3) == 0 ? $urandom_range(2, 3) : 1;
        for (int j = 0; j < lanes; j++) begin
          lane = $urandom_range(0, LANES - 1);
          b.mask[lane] = 1'b1;
          b.addr[lane] = traffic::byte_addr(words[bank[$urandom_range(0, LANES - 1)]][j == 0 ? $urandom_range(0, 1) : $urandom_range(0, 2)]);
        end
        for (int i = 0; i < LANES; i++) begin
          b.data[i] = traffic::random_word();
          if (!b.mask[i])
            b.addr[i] = 16'($urandom);
        end
        b.not_before = at;
        at += $urandom_range(1, 6);
        offer(b);
      end
      last = b;
      drain_deadline = cycle + 1000;
      while (!last.done) begin
        if (agent[hammer].offer.size() < 2) begin
          b = traffic::stride_beat(hammer, OP_READ, 0, ALL);
          for (int i = 0; i < LANES; i++)
            b.addr[i] = traffic::byte_addr(pool[bank[i]][beats % 4]);
          beats++;
          offer(b);
        end
        @(clk_tick);
      end
      wait_idle(1000);
    end
    note($sformatf("  core %0s %0s against %0d read beats of core %0s on every bank of half %0s: %0d cycles, every word in order",
                   core_name(ordered), half == ordered ? "near" : "far", beats, core_name(hammer), core_name(half), cycle - start));
  endtask

  // Core X adds on four words of one SRAM while core Y reads there, so that
  // the bank's write buffer holds two results when core Y writes the fourth
  // word one cycle behind core X's add on it. Whichever of the two comes
  // first, the fourth word must end as that order gives, and the other
  // words must keep their sums.
  task automatic cancel_phase(input int half, input int bank, input bit x_near);
    lds_beat   b;
    lds_beat   add;
    lds_beat   write;
    int        x;
    int        y;
    int        core;
    int        word;
    int        lane;
    int        index;
    longint    at;
    bit [31:0] old;
    bit [31:0] seen;
    bit [31:0] want;
    // core (0 is X), operation, word, cycle at the bank
    int        plan [10][4] = '{
      '{0, OP_ADD, 16, 0}, '{1, OP_READ, 20, 1}, '{0, OP_ADD, 17, 2}, '{1, OP_READ, 21, 3},
      '{0, OP_ADD, 18, 5}, '{1, OP_READ, 22, 6}, '{0, OP_ADD, 19, 7}, '{1, OP_WRITE, 19, 8},
      '{1, OP_READ, 20, 9}, '{1, OP_READ, 21, 10}};

    x = x_near ? half : 1 - half;
    y = 1 - x;
    index = lds_ref::word_index(x, traffic::byte_addr(sram_word(x, half, bank, 19)), 1'b1);
    old = model.mem[index];
    if (!model.known[index])
      error("bench: the word for the cancelled add is not known");

    // A near lane reaches its bank three cycles after acceptance, a far lane four.
    at = cycle + 8;
    foreach (plan[k]) begin
      core = plan[k][0] == 0 ? x : y;
      word = sram_word(plan[k][2] == 19 ? x : core, half, bank, plan[k][2]);
      lane = $urandom_range(0, LANES - 1);
      b = traffic::stride_beat(core, 4'(plan[k][1]), 0, lane_mask_t'(1) << lane);
      b.addr[lane] = traffic::byte_addr(word);
      b.not_before = at + plan[k][3] - (core == half ? 3 : 4);
      if (plan[k][2] == 19) begin
        b.shared = 1'b1;
        if (core == x) begin
          add = b;
        end else begin
          b.data[lane] = ~old;
          write = b;
        end
      end
      offer(b);
    end
    wait_idle();

    // read back the four words
    b = traffic::stride_beat(x, OP_READ, 0, 8'h07);
    for (int i = 0; i < 3; i++)
      b.addr[i] = traffic::byte_addr(sram_word(x, half, bank, 16 + i));
    offer(b);
    b = traffic::stride_beat(x, OP_READ, 0, ALL);
    b.addr = {LANES{traffic::byte_addr(sram_word(x, half, bank, 19))}};
    b.shared = 1'b1;
    offer(b);
    wait_idle();
    seen = add.got[$clog2(add.mask)];
    want = ~old;
    if (seen == ~old)
      want = seen + add.data[$clog2(add.mask)];
    else if (seen != old)
      error($sformatf("add of core %0s on word 0x%04h returned 0x%08h, neither the old word 0x%08h nor the written 0x%08h",
                      core_name(x), sram_word(x, half, bank, 19), seen, old, ~old));
    if (b.got[0] != want)
      error($sformatf("word 0x%04h left at 0x%08h after an add of core %0s that saw 0x%08h and a write of core %0s a cycle behind it, not 0x%08h",
                      sram_word(x, half, bank, 19), b.got[0], core_name(x), seen, core_name(y), want));
    model.store(index, b.got[0]);
  endtask

  task automatic test_cmpswap();
    lds_beat b;
    int pool [2][8];
    for (int phase = 0; phase < 2; phase++) begin
      set_mode(phase == 0);
      note($sformatf("compare-swap, all %0d masks, in %0s mode", 1 << LANES, phase == 0 ? "paired" : "split"));
      for (int c = 0; c < 2; c++) begin
        for (int k = 0; k < 8; k++) begin
          pool[c][k] = traffic::own_word(c, 16 * k + $urandom_range(0, 15) + 200 * phase);
          b = traffic::stride_beat(c, OP_WRITE, 0, ALL);
          b.addr = {LANES{traffic::byte_addr(pool[c][k])}};
          b.data = {LANES{32'($urandom_range(0, 3))}};
          offer(b);
        end
      end
      wait_idle();
      for (int mask = 0; mask < (1 << LANES); mask++) begin
        for (int c = 0; c < 2; c++) begin
          b = new(c);
          b.op = OP_CMPSWAP;
          b.mask = lane_mask_t'(mask);
          b.wave = 5'($urandom);
          for (int i = 0; i < LANES; i++) begin
            if (i % 2 == 0)
              b.addr[i] = traffic::byte_addr(pool[c][$urandom_range(0, mask % 3 == 0 ? 1 : 7)]);
            else
              b.addr[i] = 16'($urandom);
            b.data[i] = $urandom_range(0, 9) == 0 ? $urandom : $urandom_range(0, 3);
          end
          if ($urandom_range(0, 3) == 0)
            b.not_before = cycle + $urandom_range(0, 20);
          offer(b);
        end
      end
      wait_idle();
      for (int c = 0; c < 2; c++)
        for (int k = 0; k < 8; k++) begin
          b = traffic::stride_beat(c, OP_READ, 0, ALL);
          b.addr = {LANES{traffic::byte_addr(pool[c][k])}};
          offer(b);
        end
      wait_idle();
    end

    // compare-swap as a lock from both cores
    set_mode(1'b1);
    cmpswap_swap_bits();
    shared_phase("cmpswap", OP_CMPSWAP, 16 * 3 + 32 * 90, 4, 32'd0, 1);
  endtask

  // Word of one core for a lane pair and a bank (0 to 31, half A first)
  function automatic int cmpswap_word(int core, int pair, int bank);
    return traffic::own_word(core, 64 * (80 + pair) + bank);
  endfunction

  // Compare-swaps that succeed, from every lane pair of both cores to every
  // bank of both halves, with a swap value of all ones and then all zeros,
  // so that every bit of every swap path is seen at both values
  task automatic cmpswap_swap_bits();
    lds_beat b;
    bit [31:0] value [2][4][32];
    bit [31:0] swaps [3];

    note("compare-swaps on every lane pair, bank and source, swap values of all ones and all zeros");
    for (int c = 0; c < 2; c++)
      for (int pair = 0; pair < LANES / 2; pair++)
        for (int group = 0; group < 4; group++) begin
          b = traffic::stride_beat(c, OP_WRITE, cmpswap_word(c, pair, 8 * group), ALL);
          for (int i = 0; i < LANES; i++)
            value[c][pair][8 * group + i] = b.data[i];
          offer(b);
        end
    wait_idle();

    swaps = '{32'hffff_ffff, 32'h0000_0000, $urandom};
    foreach (swaps[round]) begin
      for (int k = 0; k < 32; k++)
        for (int c = 0; c < 2; c++) begin
          b = new(c);
          b.op = OP_CMPSWAP;
          b.mask = ALL;
          b.wave = 5'($urandom);
          for (int pair = 0; pair < LANES / 2; pair++) begin
            int bank;
            bank = (k + 8 * pair) % 32;
            b.addr[2 * pair] = traffic::byte_addr(cmpswap_word(c, pair, bank));
            b.addr[2 * pair + 1] = 16'($urandom);
            b.data[2 * pair] = value[c][pair][bank];
            b.data[2 * pair + 1] = swaps[round];
            value[c][pair][bank] = swaps[round];
          end
          offer(b);
        end
      wait_idle();
      for (int c = 0; c < 2; c++)
        for (int pair = 0; pair < LANES / 2; pair++)
          for (int group = 0; group < 4; group++)
            offer(traffic::stride_beat(c, OP_READ, cmpswap_word(c, pair, 8 * group), ALL));
      wait_idle();
    end
  endtask

  task automatic test_offsets();
    lds_beat first [2];
    lds_beat last [2];
    lds_beat b;
    real per_wave [2];
    int waves;

    set_mode(1'b1);
    waves = 24;
    fill_windows(0, 32 * waves);

    // both cores in one bank order, core B d cycles behind
    for (int offset = 0; offset < 4; offset++) begin
      int conflicts;
      offer_waves(waves, 0, 32 * waves, 0, cycle + 4, offset, first, last);
      conflicts = count_conflicts(0, offset, 1'b1);
      wait_idle();
      for (int c = 0; c < 2; c++)
        per_wave[c] = real'(last[c].accepted - first[c].accepted + 1) / real'(waves);
      if (conflicts == 0)
        $display("offset %0d: core A %0.3f, core B %0.3f cycles per wave32 (conflict-free)",
                 offset, per_wave[0], per_wave[1]);
      else
        $display("offset %0d: core A %0.3f, core B %0.3f cycles per wave32 (%0d bank conflicts in the schedule)",
                 offset, per_wave[0], per_wave[1], conflicts);
      if (conflicts == 0 && (per_wave[0] > real'(WAVE_BEATS) || per_wave[1] > real'(WAVE_BEATS)))
        error($sformatf("offset %0d is conflict-free but took more than %0d cycles per wave32", offset, WAVE_BEATS));
    end
    conflict_free_phase(300, 1024, 1024);

    // several lanes of one beat on one bank
    for (int phase = 0; phase < 2; phase++) begin
      set_mode(phase == 1);
      fill_windows(512, 512);
      note($sformatf("lanes of one beat on one bank, %0s mode", phase ? "paired" : "split"));
      for (int lanes = 2; lanes <= LANES; lanes++) begin
        foreach (agent[c]) begin
          for (int op = 0; op < 12; op++) begin
            b = traffic::stride_beat(c, 4'(op), 0, ALL);
            for (int i = 0; i < LANES; i++)
              b.addr[i] = traffic::byte_addr(traffic::own_word(c, 512 + (i < lanes ? 32 * i + 3 : 16 * i + 9) + 32 * $urandom_range(0, 7)));
            offer(b);
          end
        end
      end
      wait_idle();
      for (int op = 0; op < 3; op += 2) begin
        string line;
        line = "";
        for (int lanes = 1; lanes <= LANES; lanes++) begin
          b = traffic::stride_beat(0, 4'(op), 0, ALL);
          for (int i = 0; i < LANES; i++)
            b.addr[i] = traffic::byte_addr(traffic::own_word(0, 512 + (i < lanes ? 32 * i + 7 : 8 + i)));
          offer(b);
          wait_idle();
          line = {line, $sformatf(" %0d", b.latency())};
          if (b.latency() != 7 + extra_cycles(b))
            error($sformatf("%0s beat with %0d lanes on one bank: latency %0d, not %0d",
                            op_name(b.op), lanes, b.latency(), 7 + extra_cycles(b)));
        end
        note($sformatf("%0s beat with 1 to %0d lanes on one bank: latencies%0s", op_name(4'(op)), LANES, line));
      end
      atomic_beside_pair();
      read_windows(512, 512);
    end
    atomic_read_stream();
    conflict_free_phase(300, 1024, 1024);
  endtask

  // Byte address of a core's near word at a bank and row of the window at word 512
  function automatic bit [15:0] near_addr(int core, int bank, int row);
    return traffic::byte_addr(traffic::own_word(core, 512 + (decode_paired ? 32 * row + 16 * core : 16 * row) + bank));
  endfunction

  // Lone add beats of each core in which lane 0 takes an atomic to one SRAM
  // and two later lanes meet on the two SRAMs of another bank. Only the SRAM
  // that took the atomic is closed in the next pass, so the second lane of
  // the pair costs one cycle, as at any bank, whatever banks and lanes are used.
  task automatic atomic_beside_pair();
    lds_beat b;
    int      pair;
    int      count [int];
    string   line;

    note("add beats with an atomic lane beside two lanes on both SRAMs of one bank");
    foreach (agent[c])
      for (int odd = 0; odd < 2; odd++)
        for (int bank = 0; bank < 16; bank++)
          for (int second = 2; second < LANES; second++) begin
            pair = (bank + 8) % 16;
            b = traffic::stride_beat(c, OP_ADD, 0, ALL);

            // place the lanes, each other lane on a bank of its own
            for (int i = 1; i < LANES; i++)
              b.addr[i] = near_addr(c, (bank + 1 + i) % 16, 2 * i);
            b.addr[0] = near_addr(c, bank, odd);
            b.addr[second - 1] = near_addr(c, pair, 2 * second + 1 - odd);
            b.addr[second] = near_addr(c, pair, 2 * second + 2 + odd);

            // time the beat alone
            offer(b);
            wait_idle();
            if (!count.exists(b.latency()))
              count[b.latency()] = 0;
            count[b.latency()]++;
            if (b.latency() != 7 + extra_cycles(b))
              error($sformatf("add beat with lane 0 alone on bank %0d and lanes %0d and %0d on bank %0d: latency %0d, not %0d (%0s)",
                              bank, second - 1, second, pair, b.latency(), 7 + extra_cycles(b), b.describe()));
          end
    line = "";
    foreach (count[latency])
      line = {line, $sformatf(" %0d at latency %0d", count[latency], latency)};
    note($sformatf("  beats of both cores:%0s", line));
  endtask

  // Add beats and read beats in turn from one core, each lane on its own
  // bank and every word new, in even rows: each bank's even SRAM sees an
  // atomic every second cycle and a read in between. The rate is measured,
  // not bounded, because the write-back of each atomic needs an SRAM cycle too.
  task automatic atomic_read_stream();
    lds_beat list [$];
    lds_beat b;
    int beats;
    longint span;
    longint last_return;

    beats = 64;
    set_mode(1'b0);
    fill_windows(0, 32 * beats);
    note("adds and reads in turn on new words of one SRAM per bank, split mode");
    for (int c = 0; c < 2; c++) begin
      list.delete();
      planned_a.delete();
      planned_b.delete();
      for (int k = 0; k < beats; k++) begin
        b = traffic::stride_beat(c, k % 2 == 0 ? OP_ADD : OP_READ, traffic::own_word(c, 32 * k), ALL);
        if (k == 0)
          b.not_before = cycle + 2;
        list.push_back(b);
        if (c == 0)
          planned_a.push_back(b);
        else
          planned_b.push_back(b);
        offer(b);
      end
      wait_idle();
      span = list[$].accepted - list[0].accepted + 1;
      last_return = list[$].returned - list[0].accepted;
      note($sformatf("  core %0s: %0d beats accepted over %0d cycles (%0.3f beats per cycle), last return %0d cycles after the first acceptance",
                     core_name(c), beats, span, real'(beats) / real'(span), last_return));
      note($sformatf("  core %0s: schedule of one beat per cycle has %0d bank conflicts and %0d SRAM overloads with write-backs counted",
                     core_name(c), count_conflicts(0, 0, 1'b0), count_overload(0, 0, 1'b0)));
    end
    read_windows(0, 32 * beats);
  endtask

  // Schedule of lanes at banks and SRAMs, by cycle
  class conflict_free;
    int         bank_word [longint];
    int         bank_beat [longint];
    bit         bank_read [longint];
    bit         sram_lane [longint];
    bit         sram_atomic [longint];
    int         serial;

    function new();
      serial = 0;
    endfunction

    static function longint key(longint at, int unit);
      return at * 64 + unit;
    endfunction

    // Check the conflict-free rules for one lane
    function bit fits(lds_beat b, int index, longint at);
      int bank;
      int sram;
      bit atomic;
      bank = lds_ref::bank_of(index);
      sram = lds_ref::sram_of(index);
      atomic = is_atomic(b.op);
      if (bank_word.exists(key(at, bank)))
        return bank_beat[key(at, bank)] == serial && bank_word[key(at, bank)] == index
               && bank_read[key(at, bank)] && !atomic && b.op != OP_WRITE;
      if (sram_atomic.exists(key(at - 1, sram)))
        return 1'b0;
      if (atomic && sram_lane.exists(key(at + 1, sram)))
        return 1'b0;
      return 1'b1;
    endfunction

    function void take(lds_beat b, int index, longint at);
      int bank;
      int sram;
      bank = lds_ref::bank_of(index);
      sram = lds_ref::sram_of(index);
      bank_word[key(at, bank)] = index;
      bank_beat[key(at, bank)] = serial;
      bank_read[key(at, bank)] = !is_atomic(b.op) && b.op != OP_WRITE;
      sram_lane[key(at, sram)] = 1'b1;
      if (is_atomic(b.op))
        sram_atomic[key(at, sram)] = 1'b1;
    endfunction

    // Place a beat's lanes; a lane without a free bank is masked off
    function void place(lds_beat b, longint issue, int base, int words, bit paired);
      lane_mask_t active;
      bit         placed;
      int         index;
      int         other;
      longint     at;
      serial++;

      // now and then a read of one word on every lane
      if ($urandom_range(0, 7) == 0 && !is_atomic(b.op) && b.op != OP_WRITE) begin
        other = traffic::own_word(b.core, base + $urandom_range(0, words - 1));
        for (int i = 0; i < LANES; i++)
          b.addr[i] = traffic::byte_addr(other);
        index = lds_ref::word_index(b.core, b.addr[0], paired);
        at = issue + 2 + longint'(lds_ref::lane_far(b.core, b.addr[0], paired));
        if (fits(b, index, at))
          take(b, index, at);
        else
          b.mask = '0;
        return;
      end
      active = lds_ref::active_lanes(b.op, b.mask);
      for (int i = 0; i < LANES; i++) begin
        if (!active[i]) begin
          b.addr[i] = 16'($urandom);
          continue;
        end
        placed = 1'b0;
        // a read lane may share the word of a lower lane
        if (!is_atomic(b.op) && b.op != OP_WRITE && i > 0 && $urandom_range(0, 3) == 0) begin
          other = $urandom_range(0, i - 1);
          if (b.mask[other]) begin
            b.addr[i] = traffic::byte_addr(b.addr[other] >> 2);
            placed = 1'b1;
          end
        end
        for (int attempt = 0; attempt < 16 && !placed; attempt++) begin
          b.addr[i] = traffic::byte_addr(traffic::own_word(b.core, base + $urandom_range(0, words - 1)));
          index = lds_ref::word_index(b.core, b.addr[i], paired);
          at = issue + 2 + longint'(lds_ref::lane_far(b.core, b.addr[i], paired));
          if (fits(b, index, at)) begin
            take(b, index, at);
            placed = 1'b1;
          end
        end
        if (!placed)
          b.mask[i] = 1'b0;
      end
    endfunction
  endclass

  // Random traffic of both cores that the interface counts as conflict-free,
  // from empty write buffers. Every beat must be taken in the cycle in which
  // it is offered, and return in cycle acceptance + 7 (near) or + 9 (far), or
  // in the cycle after the core's previous return if that is later.
  task automatic conflict_free_phase(input int beats, input int base, input int words);
    conflict_free plan;
    lds_beat      list [2][$];
    lds_beat      b;
    longint       issue [2];
    longint       want;
    longint       previous;
    int           gaps;
    int           shared;
    int           early;
    int           late;

    note($sformatf("random conflict-free traffic of both cores, %0s mode, %0d beats each",
                   decode_paired ? "paired" : "split", beats));
    fill_windows(base, words);
    wait_cycles(8);
    plan = new();
    gaps = 0;
    shared = 0;
    issue[0] = cycle + 4;
    issue[1] = issue[0] + $urandom_range(0, 3);
    for (int k = 0; k < beats; k++) begin
      for (int c = 0; c < 2; c++) begin
        if ($urandom_range(0, 15) == 0) begin
          issue[c] += $urandom_range(1, 3);
          gaps++;
        end
        b = new(c);
        b.op = traffic::random_op();
        b.mask = $urandom_range(0, 31) == 0 ? '0 : traffic::random_mask();
        b.wave = 5'($urandom);
        for (int i = 0; i < LANES; i++)
          b.data[i] = traffic::random_word();
        plan.place(b, issue[c], base, words, decode_paired);
        for (int i = 1; i < LANES; i++)
          if (b.mask[i] && b.addr[i][15:2] == b.addr[0][15:2] && b.mask[0] && !is_atomic(b.op) && b.op != OP_WRITE)
            shared++;
        b.not_before = issue[c];
        issue[c]++;
        list[c].push_back(b);
        offer(b);
      end
    end
    track_latency = 1'b1;
    wait_idle();
    track_latency = 1'b0;

    early = 0;
    late = 0;
    for (int c = 0; c < 2; c++) begin
      previous = -1;
      foreach (list[c][k]) begin
        b = list[c][k];
        if (b.accepted != b.not_before) begin
          late++;
          error($sformatf("conflict-free beat %0d of core %0s offered in cycle %0d but taken in cycle %0d (%0s)",
                          k, core_name(c), b.not_before, b.accepted, b.describe()));
        end
        want = b.accepted + (b.far ? 9 : 7);
        if (previous + 1 > want)
          want = previous + 1;
        if (b.returned != want) begin
          if (b.returned < want)
            early++;
          else
            late++;
          error($sformatf("conflict-free %0s beat %0d of core %0s returned at latency %0d, not %0d (%0s)",
                          b.far ? "far" : "near", k, core_name(c), b.latency(), want - b.accepted, b.describe()));
        end
        previous = b.returned;
      end
    end
    note($sformatf("  %0d beats per core in %0d cycles with %0d gaps and %0d read lanes sharing lane 0's word: %0d late, %0d early",
                   beats, list[0][$].accepted - list[0][0].accepted + 1, gaps, shared, late, early));
  endtask

  // Cycles that a lone near beat adds for lanes meeting at one bank: one for
  // each extra lane, or two for each extra atomic lane on one SRAM
  function automatic int extra_cycles(lds_beat b);
    int lanes [int];
    int per_sram [int];
    int index;
    int extra;
    lane_mask_t active;
    active = lds_ref::active_lanes(b.op, b.mask);
    for (int i = 0; i < LANES; i++) begin
      if (!active[i])
        continue;
      index = lds_ref::word_index(b.core, b.addr[i], b.paired);
      if (!lanes.exists(lds_ref::bank_of(index)))
        lanes[lds_ref::bank_of(index)] = 0;
      if (!per_sram.exists(lds_ref::sram_of(index)))
        per_sram[lds_ref::sram_of(index)] = 0;
      lanes[lds_ref::bank_of(index)]++;
      per_sram[lds_ref::sram_of(index)]++;
    end
    extra = 0;
    foreach (lanes[bank])
      if (lanes[bank] - 1 > extra)
        extra = lanes[bank] - 1;
    if (is_atomic(b.op))
      foreach (per_sram[sram])
        if (2 * (per_sram[sram] - 1) > extra)
          extra = 2 * (per_sram[sram] - 1);
    return extra;
  endfunction

  task automatic test_shared();
    set_mode(1'b1);
    for (int c = 0; c < 2; c++)
      far_claim_phase(c);
    fill_windows(1024, 256);
    for (int k = 0; k < 6; k++) begin
      bit [3:0] ops [6] = '{OP_ADD, OP_ADD, OP_OR, OP_SWAP, OP_SWAP, OP_CMPSWAP};
      int words [6] = '{32 * 40 + 4, 32 * 41 + 16 + 9, 32 * 42 + 2, 32 * 43 + 16 + 1, 32 * 44 + 11, 32 * 45 + 16 + 6};
      shared_phase(op_name(ops[k]), ops[k], words[k], k % 2 ? 4 : 6, k == 2 ? 32'd0 : (k == 5 ? 32'd1 : $urandom), k % 2);
    end

    for (int k = 0; k < 3; k++)
      shared_random(k + 1, 30);

    // reads of the same words from both cores in one cycle
    note("reads of shared words from both cores");
    for (int k = 0; k < 8; k++) begin
      lds_beat b;
      int words [6] = '{32 * 40 + 4, 32 * 41 + 16 + 9, 32 * 42 + 2, 32 * 43 + 16 + 1, 32 * 44 + 11, 32 * 45 + 16 + 6};
      for (int c = 0; c < 2; c++) begin
        b = traffic::stride_beat(c, OP_READ, 0, traffic::random_mask());
        for (int i = 0; i < LANES; i++)
          b.addr[i] = traffic::byte_addr(words[(i + k) % 6]);
        b.not_before = cycle + 2 + k;
        offer(b);
      end
    end
    wait_idle();
    read_windows(1024, 256);

    note("atomics of one core every fourth cycle on one SRAM, reads of the other in between");
    fill_windows(0, 1024);
    for (int half = 0; half < 2; half++)
      for (int bank = 0; bank < 16; bank++)
        for (int near_atomics = 0; near_atomics < 2; near_atomics++)
          claim_phase(half, bank, near_atomics);

    note("both cores on one bank, every cycle");
    for (int offset = 0; offset < 4; offset++)
      fairness_phase(offset);
    note("core B streams atomics to one SRAM while core A uses it");
    for (int offset = 0; offset < 8; offset++)
      pressure_phase(offset);
    note("far atomics keep one SRAM's write buffer full while the near core reads and writes there");
    for (int half = 0; half < 2; half++)
      for (int bank = 0; bank < 16; bank++)
        tie_phase(half, bank, bank % 2);
    note("core B polls a lock with atomics until core A releases it");
    for (int offset = 0; offset < 8; offset++)
      lock_phase(offset);
  endtask

  // Core c alone streams adds and reads in turn to every bank of the other
  // half as the far source, each add on a new word of the even SRAM, and the
  // other core then reads the words as the near source of those SRAMs. A
  // refusal of either core that is never lifted trips the drain deadline.
  task automatic far_claim_phase(input int c);
    lds_beat b;
    lds_beat list [$];
    int half;
    int adds;
    longint span;

    half = 1 - c;
    adds = 16;
    note($sformatf("core %0s alone: adds and reads in turn on new words of every bank of half %0s",
                   core_name(c), core_name(half)));
    for (int group = 0; group < 2; group++) begin
      list.delete();
      for (int j = 0; j < adds; j++) begin
        b = traffic::stride_beat(c, OP_WRITE, traffic::own_word(c, 64 * (96 + j) + 16 * half + 8 * group), ALL);
        offer(b);
      end
      wait_idle();

      // back to back from the first beat on, each lane on every bank in turn
      for (int k = 0; k < 2 * adds; k++) begin
        b = traffic::stride_beat(c, k % 2 == 0 ? OP_ADD : OP_READ, 0, ALL);
        for (int i = 0; i < LANES; i++)
          b.addr[i] = traffic::byte_addr(traffic::own_word(c, 64 * (96 + (k % 2) * adds + k / 2) + 16 * half + 8 * group + (i + k / 2) % 8));
        if (k == 0)
          b.not_before = cycle + 2;
        list.push_back(b);
        offer(b);
      end
      wait_idle(1000);
      span = list[$].returned - list[0].accepted;

      // the other core as the near source of the same SRAMs
      for (int j = 0; j < adds; j++)
        offer(traffic::stride_beat(1 - c, OP_READ, traffic::own_word(c, 64 * (96 + j) + 16 * half + 8 * group), ALL));
      wait_idle(1000);
      note($sformatf("  banks %0d to %0d: %0d beats in %0d cycles, read back by core %0s",
                     8 * group, 8 * group + 7, 2 * adds, span, core_name(1 - c)));
    end
  endtask

  // Longest wait between a core's consecutive returns
  function automatic int return_gap(lds_beat list [$]);
    int gap;
    gap = 0;
    for (int k = 1; k < list.size(); k++)
      if (list[k].returned - list[k-1].returned > gap)
        gap = int'(list[k].returned - list[k-1].returned);
    return gap;
  endfunction

  // Write known start values to words of one core, one beat each
  task automatic set_words(input int core, input int words [$]);
    lds_beat b;
    foreach (words[w]) begin
      b = traffic::stride_beat(core, OP_WRITE, 0, lane_mask_t'(1));
      b.addr[0] = traffic::byte_addr(words[w]);
      offer(b);
    end
    wait_idle();
  endtask

  // Offer a beat and wait for its return; give what it waited from the offer
  task automatic round_trip(input lds_beat b, output int waited);
    offer(b);
    while (!b.done)
      @(clk_tick);
    waited = int'(b.returned - b.offered);
  endtask

  // Words of one core in one SRAM: a bank of a half, even rows
  function automatic int sram_word(int core, int half, int bank, int index);
    return traffic::own_word(core, 64 * index + 16 * half + bank);
  endfunction

  // A beat of one core with every active lane on the given words
  function automatic lds_beat pool_beat(int core, bit [3:0] op, int pool [$]);
    lds_beat b;
    b = traffic::stride_beat(core, op, 0, traffic::random_mask());
    foreach (b.addr[i])
      b.addr[i] = traffic::byte_addr(pool[$urandom_range(0, pool.size() - 1)]);
    return b;
  endfunction

  // One source sends an atomic on a new word of one SRAM every fourth cycle
  // and the other reads there in the three cycles between, so the SRAM is
  // never idle and the write buffer fills. Either source can be refused,
  // and the reads must still finish once the atomics have stopped.
  task automatic claim_phase(input int half, input int bank, input bit near_atomics);
    lds_beat b;
    int      atomic_core;
    int      read_core;
    int      shift;
    longint  at;

    atomic_core = near_atomics ? half : 1 - half;
    read_core = 1 - atomic_core;

    // A near lane reaches its bank three cycles after acceptance, a far lane four.
    shift = near_atomics ? -1 : 1;
    at = cycle + 4;
    for (int k = 0; k < 6; k++) begin
      b = traffic::stride_beat(atomic_core, OP_ADD, 0, lane_mask_t'(1) << k);
      b.addr[k] = traffic::byte_addr(sram_word(atomic_core, half, bank, 8 + k));
      b.not_before = at + 4 * k;
      offer(b);
      for (int j = 1; j <= 3; j++) begin
        b = traffic::stride_beat(read_core, OP_READ, 0, lane_mask_t'(1) << j);
        b.addr[j] = traffic::byte_addr(sram_word(read_core, half, bank, j));
        b.not_before = at + 4 * k + j + shift;
        offer(b);
      end
    end
    wait_idle(1000);
  endtask

  // Both cores on one bank in every cycle, core B starting offset cycles
  // later. The round-robin pick serves the loser of a collision at the next
  // one, so neither core may go long without a return.
  task automatic fairness_phase(input int offset);
    lds_beat list [2][$];
    lds_beat b;
    int half;
    int bank;
    int pool [2][$];
    int gap [2];
    longint start;

    half = offset % 2;
    bank = (7 * offset + 1) % 16;
    for (int c = 0; c < 2; c++) begin
      for (int j = 0; j < 8; j++)
        pool[c].push_back(traffic::own_word(c, 32 * j + 16 * half + bank));
      set_words(c, pool[c]);
    end
    start = cycle + 4;
    for (int c = 0; c < 2; c++)
      for (int k = 0; k < FAIR_BEATS; k++) begin
        b = traffic::stride_beat(c, $urandom_range(0, 2) == 0 ? OP_WRITE : OP_READ, 0, lane_mask_t'(1) << $urandom_range(0, LANES - 1));
        foreach (b.addr[i])
          b.addr[i] = traffic::byte_addr(pool[c][$urandom_range(0, 7)]);
        if (k == 0)
          b.not_before = start + (c == 1 ? offset : 0);
        list[c].push_back(b);
        offer(b);
      end
    wait_idle();
    for (int c = 0; c < 2; c++) begin
      gap[c] = return_gap(list[c]);
      if (gap[c] > FAIR_GAP)
        error($sformatf("core %0s waited %0d cycles between returns on a bank that both cores load, above %0d",
                        core_name(c), gap[c], FAIR_GAP));
    end
    note($sformatf("  offset %0d, bank %0d of half %0s: %0d beats each, longest wait between returns: core A %0d, core B %0d cycles",
                   offset, bank, core_name(half), FAIR_BEATS, gap[0], gap[1]));
  endtask

  // Core B keeps one SRAM's write buffer full with atomics on more words than
  // it holds, while core A goes on reading and updating its own words there
  task automatic pressure_phase(input int offset);
    lds_beat stream [$];
    lds_beat b;
    int half;
    int bank;
    int words;
    int pool [2][$];
    int waited;
    int worst;
    int beats;
    int gap;
    bit [3:0] op;
    longint start;

    half = offset % 2;
    bank = (3 * offset + 5) % 16;
    words = 3 + offset % 4;
    for (int j = 0; j < 6; j++)
      pool[0].push_back(sram_word(0, half, bank, j));
    for (int j = 0; j < words; j++)
      pool[1].push_back(sram_word(1, half, bank, 8 + j));
    set_words(0, pool[0]);
    set_words(1, pool[1]);

    // atomics alone, or atomic beats and read beats in turn, which keeps the
    // SRAM busy in every cycle and the buffer full
    start = cycle + 4;
    for (int k = 0; k < PRESSURE_BEATS; k++) begin
      if ((offset / 2) % 2 == 1 && k % 2 == 1)
        op = OP_READ;
      else
        op = k % 4 == 3 ? OP_XOR : OP_ADD;
      b = traffic::stride_beat(1, op, 0, ALL);
      for (int i = 0; i < LANES; i++)
        b.addr[i] = traffic::byte_addr(pool[1][(k * LANES + i) % words]);
      if (k == 0)
        b.not_before = start + offset;
      stream.push_back(b);
      offer(b);
    end

    // core A: one beat at a time until core B is through
    worst = 0;
    beats = 0;
    while (!stream[$].done) begin
      case ($urandom_range(0, 4))
        0: b = pool_beat(0, OP_READ, pool[0]);
        1: b = pool_beat(0, OP_WRITE, pool[0]);
        2: b = pool_beat(0, OP_UMAX, pool[0]);
        default: b = pool_beat(0, OP_ADD, pool[0]);
      endcase
      b.not_before = beats == 0 ? start : cycle + $urandom_range(0, 2);
      round_trip(b, waited);
      beats++;
      if (waited > worst)
        worst = waited;
      if (waited > STARVE_LIMIT)
        error($sformatf("core A beat on the SRAM that core B loads returned %0d cycles after it was offered, above %0d (%0s)",
                        waited, STARVE_LIMIT, b.describe()));
    end
    wait_idle();
    gap = return_gap(stream);
    if (gap > STARVE_LIMIT)
      error($sformatf("core B waited %0d cycles between returns while core A used its SRAM, above %0d", gap, STARVE_LIMIT));
    if (beats < 2)
      error("bench: core A made fewer than two accesses during core B's stream");
    note($sformatf("  offset %0d, bank %0d of half %0s, core B %0s on %0d words: core A %0d beats, longest %0d cycles from offer to return; core B longest wait between returns %0d cycles",
                   offset, bank, core_name(half), (offset / 2) % 2 == 1 ? "adds and reads" : "adds", words, beats, worst, gap));
  endtask

  // The far core streams atomics on new words of one SRAM while the near core
  // reads and writes its own words there, one lane a beat. The atomics keep
  // the write buffer full, so both cores' heads are often refused by it in
  // the same cycle. The claim then goes to the core that the pointer favours
  // and the pointer moves, so a near core that loses one such tie is favoured
  // at its next collision or tie, and its returns are held to the fairness
  // bound of a bank without atomics.
  task automatic tie_phase(input int half, input int bank, input int offset);
    lds_beat stream [$];
    lds_beat near_beats [$];
    lds_beat b;
    int streamer;
    int pool [2][$];
    int near_gap;
    int stream_gap;
    longint start;

    streamer = 1 - half;
    for (int j = 0; j < 4; j++)
      pool[half].push_back(sram_word(half, half, bank, j));
    for (int j = 0; j < 8; j++)
      pool[streamer].push_back(sram_word(streamer, half, bank, j));
    set_words(half, pool[half]);
    set_words(streamer, pool[streamer]);

    // far atomics on eight words of the even SRAM, more than the buffer holds
    start = cycle + 4;
    for (int k = 0; k < TIE_BEATS; k++) begin
      b = traffic::stride_beat(streamer, OP_ADD, 0, ALL);
      for (int i = 0; i < LANES; i++)
        b.addr[i] = traffic::byte_addr(pool[streamer][(k * LANES + i) % 8]);
      if (k == 0)
        b.not_before = start + offset;
      stream.push_back(b);
      offer(b);
    end

    // near reads and writes back to back on the same SRAM
    for (int k = 0; k < 2 * TIE_BEATS; k++) begin
      b = pool_beat(half, $urandom_range(0, 1) ? OP_WRITE : OP_READ, pool[half]);
      b.mask = lane_mask_t'(1) << $urandom_range(0, LANES - 1);
      if (k == 0)
        b.not_before = start;
      near_beats.push_back(b);
      offer(b);
    end
    wait_idle();

    near_gap = return_gap(near_beats);
    stream_gap = return_gap(stream);
    if (near_gap > FAIR_GAP)
      error($sformatf("core %0s waited %0d cycles between returns on bank %0d of its own half while core %0s's atomics filled the buffer, above %0d",
                      core_name(half), near_gap, bank, core_name(streamer), FAIR_GAP));
    if (stream_gap > STARVE_LIMIT)
      error($sformatf("core %0s waited %0d cycles between atomic returns on bank %0d of half %0s, above %0d",
                      core_name(streamer), stream_gap, bank, core_name(half), STARVE_LIMIT));
    note($sformatf("  bank %0d of half %0s: longest wait between returns, near core %0s %0d cycles, far core %0s %0d cycles",
                   bank, core_name(half), core_name(half), near_gap, core_name(streamer), stream_gap));
  endtask

  // Core B polls a lock with swaps, between atomics that fill its SRAM's
  // write buffer; core A releases the lock with a plain write. Exactly one
  // poll sees the release, and it must come soon after the write.
  task automatic lock_phase(input int offset);
    lds_beat polls [$];
    lds_beat release_beat;
    lds_beat b;
    int half;
    int bank;
    int lock;
    int index;
    int pool [2][$];
    int waited;
    int worst;
    int taken;
    int seen_at;
    longint start;

    half = offset % 2;
    bank = (5 * offset + 2) % 16;
    lock = 64 * 40 + 16 * half + bank;
    index = lds_ref::word_index(0, traffic::byte_addr(lock), 1'b1);
    for (int j = 0; j < 4; j++) begin
      pool[0].push_back(sram_word(0, half, bank, j));
      pool[1].push_back(sram_word(1, half, bank, 8 + j));
    end
    set_words(0, pool[0]);
    set_words(1, pool[1]);
    b = traffic::stride_beat(0, OP_WRITE, 0, lane_mask_t'(1));
    b.addr[0] = traffic::byte_addr(lock);
    b.data[0] = 32'd1;
    offer(b);
    wait_idle();

    start = cycle + 4;
    for (int k = 0; k < LOCK_POLLS; k++) begin
      b = traffic::stride_beat(1, OP_SWAP, 0, lane_mask_t'(1));
      b.addr[0] = traffic::byte_addr(lock);
      b.data[0] = 32'd1;
      b.shared = 1'b1;
      if (k == 0)
        b.not_before = start + offset;
      polls.push_back(b);
      offer(b);
      b = traffic::stride_beat(1, OP_ADD, 0, ALL);
      for (int i = 0; i < LANES; i++)
        b.addr[i] = traffic::byte_addr(pool[1][(k + i) % 4]);
      offer(b);
    end

    // core A: a few accesses, the release, a few more
    worst = 0;
    for (int k = 0; k < 6 + offset % 3; k++) begin
      if (k == 2 + offset % 3) begin
        b = traffic::stride_beat(0, OP_WRITE, 0, lane_mask_t'(1));
        b.addr[0] = traffic::byte_addr(lock);
        b.data[0] = 32'd0;
        b.shared = 1'b1;
        release_beat = b;
      end else begin
        b = pool_beat(0, k % 2 == 0 ? OP_READ : OP_ADD, pool[0]);
      end
      b.not_before = k == 0 ? start : cycle + $urandom_range(0, 2);
      round_trip(b, waited);
      if (waited > worst)
        worst = waited;
      if (waited > STARVE_LIMIT)
        error($sformatf("core A beat on the lock's SRAM returned %0d cycles after it was offered, above %0d (%0s)",
                        waited, STARVE_LIMIT, b.describe()));
    end
    wait_idle();

    taken = 0;
    seen_at = -1;
    foreach (polls[k]) begin
      if (polls[k].got[0] == 32'd0) begin
        taken++;
        seen_at = k;
      end else if (polls[k].got[0] != 32'd1) begin
        error($sformatf("lock poll %0d returned 0x%08h, not 0 or 1", k, polls[k].got[0]));
      end
    end
    if (taken != 1)
      error($sformatf("%0d of core B's %0d polls saw the release, not exactly one", taken, LOCK_POLLS));
    else if (polls[seen_at].returned - release_beat.returned > STARVE_LIMIT)
      error($sformatf("core B saw the release %0d cycles after core A's write returned, above %0d",
                      polls[seen_at].returned - release_beat.returned, STARVE_LIMIT));

    // both cores read the lock back
    b = traffic::stride_beat(0, OP_READ, 0, ALL);
    b.addr = {LANES{traffic::byte_addr(lock)}};
    b.shared = 1'b1;
    offer(b);
    wait_idle();
    if (b.got[0] != 32'd1)
      error($sformatf("lock left at 0x%08h after the polls, not 1", b.got[0]));
    model.store(index, b.got[0]);
    if (taken == 1)
      note($sformatf("  offset %0d, bank %0d of half %0s: poll %0d of %0d took the lock %0d cycles after the release returned; core A longest %0d cycles from offer to return",
                     offset, bank, core_name(half), seen_at, LOCK_POLLS, polls[seen_at].returned - release_beat.returned, worst));
  endtask

  // Earliest cycle in which ready can rise after a mode change, from the
  // accesses that the listed beats make to one SRAM. A near lane reaches its
  // bank in cycle 3 and a far lane in cycle 4, the SRAM makes one access per
  // cycle, and each word that atomics update needs a write-back after their
  // reads. The mode changes once the last access is over, and ready rises in
  // the cycle after that at the earliest.
  function automatic longint drain_bound(lds_beat list [$], int sram);
    longint     bound;
    longint     start;
    int         accesses;
    lane_mask_t active;
    bit         updated [int];
    bit         written [int];
    bit         touched [int];
    bound = -1;
    foreach (list[first]) begin
      start = -1;
      accesses = 0;
      updated.delete();
      written.delete();
      foreach (list[k]) begin
        if (list[k].accepted < list[first].accepted)
          continue;
        active = lds_ref::active_lanes(list[k].op, list[k].mask);
        touched.delete();
        for (int i = 0; i < LANES; i++) begin
          int index;
          longint arrival;
          if (!active[i])
            continue;
          index = lds_ref::word_index(list[k].core, list[k].addr[i], list[k].paired);
          if (lds_ref::sram_of(index) != sram)
            continue;
          arrival = list[k].accepted + 3 + lds_ref::lane_far(list[k].core, list[k].addr[i], list[k].paired);
          if (start < 0 || arrival < start)
            start = arrival;
          if (is_atomic(list[k].op)) begin
            accesses++;
            updated[index] = 1'b1;
          end else if (!touched.exists(index)) begin
            accesses++;
            touched[index] = 1'b1;
            if (list[k].op == OP_WRITE)
              written[index] = 1'b1;
          end
        end
      end

      // a later write can drop a write-back, so count only words never written
      foreach (updated[index])
        if (!written.exists(index))
          accesses++;
      if (start >= 0 && start + accesses + 1 > bound)
        bound = start + accesses + 1;
    end
    return bound;
  endfunction

  // Mode change with write-backs still owed. In paired mode the cores take
  // turns on SRAM s0 of bank 3 of slice 2 in half A, core A near and core B
  // far, so that lane k reaches the SRAM in cycle k + 3 and four results wait
  // for write-back behind the last lane. The write of MODE is raised at a
  // different offset in each trial, so that the ready-low window opens between
  // the last acceptance and the last return at least once.
  task automatic drain_phase();
    localparam int TRIALS = 6;
    localparam int BEATS = 7;
    bit [3:0] ops [BEATS] = '{OP_ADD, OP_XOR, OP_READ, OP_READ, OP_READ, OP_SWAP, OP_MAX};
    lds_beat  beats [$];
    lds_beat  b;
    longint   start;
    longint   fall;
    longint   rise;
    longint   bound;
    longint   last_return;
    int       sram;
    int       timed;

    sram = lds_ref::sram_of(lds_ref::word_index(0, traffic::byte_addr(11), 1'b1));
    note($sformatf("mode change with write-backs owed on SRAM %0d", sram));
    timed = 0;
    for (int trial = 0; trial < TRIALS; trial++) begin
      set_mode(1'b1);

      // known words first
      for (int k = 0; k < BEATS; k++) begin
        b = traffic::stride_beat(k % 2, OP_WRITE, 0, lane_mask_t'(1));
        b.addr[0] = traffic::byte_addr(traffic::own_word(k % 2, 11 + 64 * (BEATS * trial + k)));
        offer(b);
      end
      wait_idle();

      // one lane a beat, each core every second cycle
      beats.delete();
      start = cycle + 4;
      for (int k = 0; k < BEATS; k++) begin
        b = traffic::stride_beat(k % 2, ops[k], 0, lane_mask_t'(1));
        b.addr[0] = traffic::byte_addr(traffic::own_word(k % 2, 11 + 64 * (BEATS * trial + k)));
        b.not_before = start + 2 * (k / 2);
        beats.push_back(b);
        offer(b);
      end

      // write MODE, and watch ready fall and rise again
      fall = -1;
      rise = -1;
      fork
        begin
          while (cycle < start + trial)
            @(clk_tick);
          set_mode(1'b0);
        end
        begin
          while (rise < 0) begin
            @(clk_tick);
            if (fall < 0 && s_ready == 2'b00)
              fall = cycle - 1;
            else if (fall >= 0 && s_ready != 2'b00)
              rise = cycle - 1;
          end
        end
      join
      wait_idle();

      // only beats of the old mode owe write-backs before the change
      for (int k = beats.size() - 1; k >= 0; k--)
        if (beats[k].accepted < 0 || beats[k].accepted >= fall)
          beats.delete(k);
      bound = drain_bound(beats, sram);
      last_return = -1;
      foreach (beats[k])
        if (beats[k].returned > last_return)
          last_return = beats[k].returned;
      if (beats.size() == BEATS && fall <= last_return)
        timed++;
      note($sformatf("  trial %0d: %0d beats from cycle %0d, last return in cycle %0d, ready low from cycle %0d, high again in cycle %0d, not before %0d",
                     trial, beats.size(), start, last_return, fall, rise, bound));
      if (rise < bound)
        error($sformatf("ready rose in cycle %0d, before the write-backs owed on SRAM %0d can be done (cycle %0d)",
                        rise, sram, bound));
    end
    if (timed == 0)
      error("bench: no trial opened the ready-low window between the last acceptance and the last return");
  endtask

  task automatic test_mode_change();
    lds_beat first [2];
    lds_beat last [2];
    int region;
    region = 1024;

    note("fill both maps");
    offer_waves(region / 32, region / 32, region, 16, cycle + 2, 0, first, last);
    wait_idle();
    set_mode(1'b1);
    offer_waves(region / 32, region / 32, region, 16, cycle + 2, 0, first, last);
    wait_idle();
    set_mode(1'b0);

    note("mode changes under traffic");
    offer_waves(200, 0, region, 16, cycle + 2, 0, first, last);
    fork
      begin
        wait_cycles(40);
        set_mode(1'b1);
        wait_cycles(20);
        set_mode(1'b1);
        wait_cycles(10);
        set_mode(1'b0);
        wait_cycles(10);
        set_mode(1'b1);
        if (agent[0].offer.size() == 0 || agent[1].offer.size() == 0)
          error("bench: traffic ran out before the last mode change");
      end
    join
    wait_idle();
    note($sformatf("last beat of core A accepted in cycle %0d", last[0].accepted));
    read_windows(0, region);
    set_mode(1'b0);
    read_windows(0, region);
    drain_phase();
  endtask

  // Pulse rst_n for the minimum length with traffic queued, drop what the
  // bench still holds, and offer the given beats from the first cycle after
  task automatic pulse_reset(input lds_beat after [$], input bit check_mode);
    longint dropped_before;
    bit [31:0] mode;
    dropped_before = agent[0].dropped + agent[1].dropped;
    @(negedge clk);
    rst_n = 1'b0;
    note("rst_n low");
    fork
      begin
        if (check_mode) begin
          bit [31:0] value;
          reg_access(1'b0, REG_MODE, '0, value);
          if (value != 32'(decode_paired))
            error($sformatf("MODE read during rst_n: expected %0d, got %0d", decode_paired, value));
        end
      end
      begin
        repeat (RESET_CYCLES - 1) @(negedge clk);
        for (int c = 0; c < 2; c++) begin
          agent[c].offer.delete();
          agent[c].current = null;
        end
        model.forget_journal();
        model.journal_on = 1'b0;
        foreach (after[k]) begin
          after[k].not_before = cycle + 1;
          offer(after[k]);
        end
        @(negedge clk);
        rst_n = 1'b1;
        note($sformatf("rst_n high; %0d beats dropped", agent[0].dropped + agent[1].dropped - dropped_before));
      end
    join
  endtask

  task automatic test_reset_clk();
    lds_beat first [2];
    lds_beat last [2];
    lds_beat after [$];
    lds_beat b;
    longint dropped_before;
    bit [31:0] value;
    int word40;

    for (int phase = 0; phase < 2; phase++) begin
      bit paired;
      paired = phase == 0;
      set_mode(paired);
      note($sformatf("clock-domain reset in %0s mode", paired ? "paired" : "split"));
      fill_windows(256, 256);

      // a known word at byte address 0x40 of core A
      value = $urandom;
      b = traffic::stride_beat(0, OP_WRITE, 0, ALL);
      b.addr = {LANES{16'h0040}};
      b.data = {LANES{value}};
      offer(b);
      wait_idle();

      // reset under traffic, then read 0x40 from the first cycle after
      model.journal_on = 1'b1;
      random_traffic(300, 256, 256);
      wait_cycles(40);
      after.delete();
      b = traffic::stride_beat(0, OP_READ, 0, ALL);
      b.addr = {LANES{16'h0040}};
      b.addr[LANES-1] = 16'h0043;
      after.push_back(b);
      after.push_back(traffic::stride_beat(1, OP_READ, traffic::own_word(1, 256), ALL));
      after.push_back(traffic::stride_beat(0, OP_READ, traffic::own_word(0, 256 + 8), ALL));
      pulse_reset(after, 1'b1);
      wait_idle();
      word40 = lds_ref::word_index(0, 16'h0040, paired);
      if (after[0].expect_sure != ALL || after[0].expect_data[0] != value)
        error("bench: word 0x40 not known after the reset");
      note($sformatf("read of 0x0040 after reset: accepted %0d cycles after rst_n rose, latency %0d, %0s",
                     after[0].accepted - (after[0].not_before - 1), after[0].latency(),
                     after[0].far ? "far" : "near"));

      // reset with beats stuck behind bank conflicts
      note("reset with beats queued");
      dropped_before = agent[0].dropped + agent[1].dropped;
      model.journal_on = 1'b1;
      for (int c = 0; c < 2; c++)
        for (int k = 0; k < 24; k++) begin
          b = traffic::stride_beat(c, k % 3 == 0 ? OP_ADD : (k % 3 == 1 ? OP_WRITE : OP_READ), 0, ALL);
          for (int i = 0; i < LANES; i++)
            b.addr[i] = traffic::byte_addr(traffic::own_word(c, 256 + 32 * i + k % 4));
          offer(b);
        end
      wait_cycles(12);
      if (agent[0].flight.size() + agent[1].flight.size() == 0)
        error("bench: no beats in flight before the reset");
      after.delete();
      after.push_back(traffic::stride_beat(0, OP_READ, traffic::own_word(0, 256 + 64), ALL));
      pulse_reset(after, 1'b0);
      if (agent[0].dropped + agent[1].dropped == dropped_before)
        error("bench: the reset dropped no beats");
      wait_idle();
      read_windows(256, 256);
      b = traffic::stride_beat(0, OP_READ, 0, ALL);
      b.addr = {LANES{16'h0040}};
      offer(b);
      wait_idle();
      if (!model.known[word40])
        error("bench: word 0x40 lost from the model");
    end

    // rst_n while a write to MODE waits for the drain: the applied mode
    // becomes split, which is also the requested one
    set_mode(1'b1);
    note("rst_n while a write to MODE waits for the drain");
    model.journal_on = 1'b1;
    offer_waves(60, 0, 512, 16, cycle + 2, 0, first, last);
    wait_cycles(20);
    fork
      set_mode(1'b0);
      begin
        wait_cycles(1);
        while (mode_window_cycle < 0)
          @(clk_tick);
        wait_cycles(2);
        if (agent[0].flight.size() + agent[1].flight.size() == 0)
          error("bench: the drain was over before the reset");
        after.delete();
        after.push_back(traffic::stride_beat(0, OP_READ, traffic::own_word(0, 256), ALL));
        after.push_back(traffic::stride_beat(1, OP_READ, traffic::own_word(1, 256 + 24), ALL));
        pulse_reset(after, 1'b0);
      end
    join
    wait_idle();
    read_windows(256, 256);
  endtask

  task automatic test_reset_reg();
    lds_beat first [2];
    lds_beat last [2];
    bit [31:0] value;

    note("register map");
    check_registers();
    for (int phase = 0; phase < 2; phase++) begin
      bit paired;
      paired = phase == 0;
      set_mode(paired);
      note($sformatf("register-domain reset in %0s mode", paired ? "paired" : "split"));
      offer_waves(16, 16, 512, 16, cycle + 2, 0, first, last);
      wait_idle();
      offer_waves(120, 0, 512, 16, cycle + 2, 0, first, last);
      wait_cycles(30);

      // the mode must hold and the core ports must go on
      mode_steady = 1'b1;
      for (int access = 0; access < 3; access++) begin
        @(negedge reg_clk);
        reg_rst_n = 1'b0;
        repeat (REG_RESET_CYCLES) @(negedge reg_clk);
        reg_rst_n = 1'b1;
        case (access)
          0: begin
            reg_access(1'b0, REG_MODE, '0, value, 1'b1, 1'b1);
            if (value != 32'(paired))
              error($sformatf("MODE after reg_rst_n: expected %0d, got %0d", paired, value));
          end
          1: begin
            reg_access(1'b0, REG_CONFIG, '0, value, 1'b1, 1'b1);
            if (value != CONFIG_VALUE)
              error($sformatf("CONFIG after reg_rst_n: expected 0x%08h, got 0x%08h", CONFIG_VALUE, value));
          end
          default: begin
            reg_access(1'b1, REG_MODE, 32'(paired), value, 1'b0, 1'b1);
          end
        endcase
        reg_read_expect(REG_STATUS, 32'(paired), "STATUS after reg_rst_n");
        reg_read_expect(REG_MODE, 32'(paired), "MODE after reg_rst_n");
        note($sformatf("register-domain reset %0d done, mode kept", access));
      end
      mode_steady = 1'b0;
      if (agent[0].offer.size() == 0 || agent[1].offer.size() == 0)
        error("bench: traffic ran out during the register resets");

      // then a real change under the same traffic
      set_mode(!paired);
      wait_idle();
      set_mode(paired);
      read_windows(0, 512);
    end
    mode_write_resets();
  endtask

  // Register-domain reset during a write of MODE = paired from split mode.
  // Reads of one address per core tell the map in force: in split mode it
  // names a word holding one value, in paired mode a word holding another.
  bit        observe_on = 1'b0;
  lds_beat   observed [$];
  int        ready_low_windows;

  task automatic observe_map(input int words [2], input int spacing);
    lds_beat b;
    bit [1:0] previous;
    previous = 2'b11;
    ready_low_windows = 0;
    while (observe_on) begin
      for (int c = 0; c < 2; c++) begin
        if (agent[c].offer.size() == 0 && agent[c].current == null) begin
          b = traffic::stride_beat(c, OP_READ, 0, ALL);
          b.addr = {LANES{traffic::byte_addr(words[c])}};
          b.shared = 1'b1;
          b.not_before = cycle + spacing;
          observed.push_back(b);
          offer(b);
        end
      end
      @(clk_tick);
      if (s_ready == 2'b00 && previous != 2'b00)
        ready_low_windows++;
      previous = s_ready;
    end
  endtask

  task automatic mode_write_resets();
    int        lengths [2] = '{REG_RESET_CYCLES, 2 * REG_RESET_CYCLES};
    int        tries [$][4];
    int        address [2];
    bit [31:0] value [2][2];
    bit [31:0] status;
    bit [31:0] mode;
    lds_beat   b;
    lds_beat   order [$];
    int        changes;
    int        map;
    int        previous;
    string     path;

    set_mode(1'b0);
    note("register-domain reset during a write of MODE from split to paired");

    // word 16 of each core in split mode is what address 32 + 16 * core names in paired mode
    for (int c = 0; c < 2; c++) begin
      address[c] = 32 + 16 * c;
      value[c][0] = $urandom;
      value[c][1] = value[c][0] ^ (32'd1 << $urandom_range(0, 31));
      b = traffic::stride_beat(c, OP_WRITE, 0, lane_mask_t'(1));
      b.addr[0] = traffic::byte_addr(address[c]);
      b.data[0] = value[c][0];
      offer(b);
      b = traffic::stride_beat(c, OP_WRITE, 0, lane_mask_t'(1));
      b.addr[0] = traffic::byte_addr(16);
      b.data[0] = value[c][1];
      offer(b);
    end
    wait_idle();

    // every offset with four read rates and phases of reg_clk against clk;
    // where the reset meets the applied mode on its way back, all eleven phases
    for (int l = 0; l < 2; l++)
      for (int after = 0; after <= 6; after++)
        for (int v = 0; v < (after >= 1 && after <= 3 ? 11 : 4); v++)
          tries.push_back('{l, after, v < 4 ? 1 + v : 2, v < 4 ? 3 * v : (v - 4) + (v - 4) / 2 + 1});

    foreach (tries[t]) begin
      int l;
      int after;
      int spacing;
      l = tries[t][0];
      after = tries[t][1];
      spacing = tries[t][2];

      observed.delete();
      observe_on = 1'b1;
      fork
        observe_map(address, spacing);
        begin
          reg_slip_ns = period_ns * tries[t][3] / 11.0;
          wait_cycles(20);

          // raise the write, then the reset after the given reg_clk cycles
          @(negedge reg_clk);
          reg_req = 1'b1;
          reg_write = 1'b1;
          reg_addr = REG_MODE;
          reg_wdata = 32'd1 | (32'($urandom) & 32'hffff_fffe);
          for (int k = 0; k < after; k++) begin
            @(negedge reg_clk);
            if (reg_s_ack)
              reg_req = 1'b0;
          end
          reg_rst_n = 1'b0;
          reg_req = 1'b0;
          repeat (lengths[l]) @(negedge reg_clk);
          reg_rst_n = 1'b1;

          // let the mode settle, then ask the register port
          repeat (12) @(reg_tick);
          reg_access(1'b0, REG_STATUS, '0, status);
          reg_access(1'b0, REG_MODE, '0, mode);
          wait_cycles(20);
          observe_on = 1'b0;
        end
      join
      wait_idle();

      // the map of every accepted read, in acceptance order
      order.delete();
      foreach (observed[k])
        if (observed[k].done)
          order.push_back(observed[k]);
      order.sort(x) with (x.accepted);
      changes = 0;
      previous = 0;
      path = "split";
      foreach (order[k]) begin
        map = -1;
        for (int m = 0; m < 2; m++)
          if (order[k].got[0] == value[order[k].core][m])
            map = m;
        if (map < 0) begin
          error($sformatf("read of address 0x%04h returned 0x%08h, the word of neither map (%0s)",
                          traffic::byte_addr(address[order[k].core]), order[k].got[0], order[k].describe()));
          break;
        end
        if (map != previous) begin
          changes++;
          path = {path, $sformatf(" %0s from cycle %0d", map == 1 ? "paired" : "split", order[k].accepted)};
        end
        previous = map;
      end
      note($sformatf("  reset %0d reg_clk cycles into the write, %0d long, reads every %0d cycles: maps seen %0s, %0d ready-low windows, MODE reads %0s",
                     after, lengths[l], spacing, path, ready_low_windows, mode[0] ? "paired" : "split"));
      if (changes > 1)
        error($sformatf("reset %0d reg_clk cycles into the MODE write, %0d long: the map changed %0d times with beats accepted between",
                        after, lengths[l], changes));
      if (status[1] != 1'b0 || status[0] != mode[0] || mode[0] != previous[0])
        error($sformatf("reset %0d reg_clk cycles into the MODE write, %0d long: STATUS 0x%0h and MODE 0x%0h after settling, reads decoded %0s",
                        after, lengths[l], status, mode, previous ? "paired" : "split"));

      // back to split mode for the next try
      decode_paired = previous[0];
      if (decode_paired)
        set_mode(1'b0);
    end
  endtask

  // Write address 0x0040 and a window around it from core A, then from core
  // B with other data, and read both back. In split mode the cores keep
  // their own words; in paired mode core B's writes would land on core A's.
  task automatic split_map_traffic();
    bit [31:0] value [2];
    lds_beat   check [2];
    lds_beat   b;

    note("split map: core A then core B write 0x0040 and words 0 to 31");
    value[0] = $urandom;
    value[1] = value[0] ^ (32'd1 << $urandom_range(0, 31));
    for (int c = 0; c < 2; c++) begin
      offer_window(c, OP_WRITE, 0, 32, 16 * c);
      b = traffic::stride_beat(c, OP_WRITE, 0, ALL);
      b.addr = {LANES{16'h0040}};
      b.data = {LANES{value[c]}};
      offer(b);
      wait_idle();
    end

    // read back from both cores at once
    for (int c = 0; c < 2; c++) begin
      offer_window(c, OP_READ, 0, 32, 16 * c);
      check[c] = traffic::stride_beat(c, OP_READ, 0, ALL);
      check[c].addr = {LANES{16'h0040}};
      offer(check[c]);
    end
    wait_idle();
    for (int c = 0; c < 2; c++)
      if (!check[c].done || check[c].got[0] != value[c])
        error($sformatf("core %0s read 0x%08h at 0x0040, expected its own 0x%08h", core_name(c), check[c].got[0], value[c]));
    note($sformatf("split map: 0x0040 holds 0x%08h for core A and 0x%08h for core B", check[0].got[0], check[1].got[0]));
    stop_on_error();
  endtask

  // reg_rst_n alone and then rst_n alone in paired mode, with no MODE write
  // after either. The register domain has to end its loading of the request
  // on its own once it sees rst_n high; otherwise the clk domain keeps holding
  // the applied mode, and after rst_n that is split.
  task automatic resets_in_turn();
    lds_beat   after [$];
    lds_beat   check;
    lds_beat   b;
    bit [31:0] value;
    int        ready_drops;

    set_mode(1'b1);

    // pulse reg_rst_n with ready watched
    note("reg_rst_n alone in paired mode, no MODE write after");
    mode_steady = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (REG_RESET_CYCLES) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_read_expect(REG_MODE, 32'd1, "MODE after reg_rst_n");
    reg_read_expect(REG_STATUS, 32'd1, "STATUS after reg_rst_n");
    wait_cycles(40);
    mode_steady = 1'b0;

    // pulse rst_n with a write of 0x0040 from core A queued behind it
    note("rst_n alone, no MODE write after");
    value = $urandom;
    b = traffic::stride_beat(0, OP_WRITE, 0, ALL);
    b.addr = {LANES{16'h0040}};
    b.data = {LANES{value}};
    after.push_back(b);
    pulse_reset(after, 1'b1);
    wait_idle();

    // check ready stays up with the block idle
    ready_drops = 0;
    repeat (20) begin
      @(clk_tick);
      if (s_ready != 2'b11)
        ready_drops++;
    end
    if (ready_drops != 0)
      error($sformatf("ready low on a core in %0d of 20 idle cycles after rst_n, with no MODE write", ready_drops));

    // read the mode back
    reg_read_expect(REG_MODE, 32'd1, "MODE after rst_n");
    reg_read_expect(REG_STATUS, 32'd1, "STATUS after rst_n");

    // read 0x0040 from core B, which names core A's word only in paired mode
    check = traffic::stride_beat(1, OP_READ, 0, ALL);
    check.addr = {LANES{16'h0040}};
    offer(check);
    wait_idle();
    if (!check.done || check.got[0] != value)
      error($sformatf("core B read 0x%08h at 0x0040, expected core A's 0x%08h of the paired map", check.got[0], value));
    note($sformatf("after both resets: paired map, 0x0040 holds 0x%08h for both cores", check.got[0]));
    stop_on_error();
  endtask

  // Power-up from time 0, then from the applied mode left at paired and at
  // split, then each domain reset alone with no MODE write
  task automatic test_power_up();
    power_up();
    split_map_traffic();
    for (int round = 0; round < 2; round++) begin
      bit paired;
      paired = round == 0;
      set_mode(paired);
      note($sformatf("power-down in %0s mode", paired ? "paired" : "split"));
      power_down();
      power_up();
      split_map_traffic();
    end
    resets_in_turn();
  endtask

  //--------------------------------------------------------------------------
  // Run
  //--------------------------------------------------------------------------

  initial begin
    string test;
    string mode;
    int seed;

    test = "workload";
    mode = "split";
    seed = 1;
    void'($value$plusargs("test=%0s", test));
    void'($value$plusargs("mode=%0s", mode));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("lds_tb: test %0s, seed %0d, LANES %0d, clk period %0.3f ns", test, seed, LANES, period_ns);

    // power_up starts with clk stopped and brings the block up itself
    if (test == "power_up")
      clk_run = 1'b0;
    else
      startup();
    case (test)
      "workload":    test_workload();
      "random":      test_random(mode == "paired");
      "ops":         test_ops();
      "same_word":   test_same_word();
      "cmpswap":     test_cmpswap();
      "offsets":     test_offsets();
      "shared":      test_shared();
      "mode_change": test_mode_change();
      "reset_clk":   test_reset_clk();
      "reset_reg":   test_reset_reg();
      "power_up":    test_power_up();
      default:       error($sformatf("unknown test %0s", test));
    endcase
    wait_idle();
    wait_cycles(20);
    stop_on_error();

    note($sformatf("core A: %0d beats accepted, %0d returned, %0d dropped by reset",
                   agent[0].accepted, agent[0].returned, agent[0].dropped));
    note($sformatf("core B: %0d beats accepted, %0d returned, %0d dropped by reset",
                   agent[1].accepted, agent[1].returned, agent[1].dropped));
    if (agent[0].accepted == 0 || agent[1].accepted == 0)
      error("a core had no traffic");
    stop_on_error();
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
