`timescale 1ns/1ps

module epv_tb;
  import epv_ref_pkg::*;

  localparam int POOL = 256;

  // reset timing, in rising edges of each domain's clock
  localparam int QUIET_EDGE = 3;
  localparam int LEAVE_EDGE = 4;
  localparam int CMD_READY_EDGE = 134;
  localparam realtime LATE_NS = 0.15;
  localparam real MIN_RESET_NS = 40.0;
  localparam int MID_RESET_CYCLES = 9;

  // lock release, in edges after the one that accepts the holder's last output beat, or before the first edge at
  // which its final status is valid
  localparam int LOCKED_AFTER_LAST = 6;
  localparam int RELEASE_AFTER_LAST = 8;
  localparam int FREE_BEFORE_FINAL = 6;

  localparam int STARTED = 1;
  localparam int DONE = 2;
  localparam int TAG_MISMATCH = 3;
  localparam int MALFORMED = 4;
  localparam int SLOT_LOCKED = 5;
  localparam int NO_VERSION = 6;
  localparam int KEY_INVALID = 7;
  localparam int NOT_READY = 8;
  localparam int NONCE_EXHAUSTED = 9;
  localparam int ABORTED = -1;

  localparam int OP_EVICT = 1;
  localparam int OP_RELOAD = 2;
  localparam int OP_FLUSH = 3;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_NONCE_LO = 8'h08;
  localparam logic [7:0] REG_NONCE_HI = 8'h0C;
  localparam logic [7:0] REG_DROPPED = 8'h10;
  localparam logic [7:0] REG_KEY = 8'h40;
  localparam logic [31:0] ID_VALUE = 32'h45505601;

  typedef struct {
    logic [95:0] bits;
    bit          accepted;
    bit          finished;
    bit          expect_start;
    bit          started;
    bit          corrupt_tag;
    bit          corrupt_data;
    bit          replay;
    logic [63:0] replay_nonce;
    int          predicted;
    int          alternative;
    int          final_code;
    int          lane;
    logic [63:0] nonce;
    logic [63:0] next_version;
    logic [127:0] key;
    int          in_total;
    int          in_sent;
    int          out_total;
    int          out_seen;
    longint      accept_cycle;
    longint      start_cycle;
    longint      final_cycle;
    longint      out_first_cycle;
    longint      out_255_cycle;
    longint      out_last_cycle;
    longint      final_seen_cycle;
    int          holder;
    int          order;
  } command_t;

  typedef struct {
    logic [15:0]  id;
    logic [127:0] data;
  } loose_beat_t;

  typedef struct {
    logic        cmd_valid;
    logic        cmd_ready;
    logic        status_valid;
    logic        status_ready;
    logic [47:0] status_data;
  } edge_sample_t;

  // ports
  logic         clk = 0;
  logic         cfg_clk = 0;
  logic         rst_n = 1;
  logic         cfg_rst_n = 1;
  logic         cmd_valid = 0;
  logic         cmd_ready;
  logic [95:0]  cmd_data = '0;
  logic         status_valid;
  logic         status_ready = 0;
  logic [47:0]  status_data;
  logic         page_in_valid = 0;
  logic         page_in_ready;
  logic [127:0] page_in_data = '0;
  logic [15:0]  page_in_id = '0;
  logic         page_out_valid;
  logic         page_out_ready = 0;
  logic [127:0] page_out_data;
  logic [15:0]  page_out_id;
  logic         page_out_last;
  logic         slot_line_req_valid;
  logic         slot_line_req_ready;
  logic         slot_line_req_write;
  logic [28:0]  slot_line_req_addr;
  logic [1:0]   slot_line_req_beat;
  logic         slot_line_req_last;
  logic [127:0] slot_line_req_data;
  logic         slot_line_fill_valid;
  logic         slot_line_fill_ready;
  logic [28:0]  slot_line_fill_addr;
  logic [1:0]   slot_line_fill_beat;
  logic [127:0] slot_line_fill_data;
  logic         reg_req = 0;
  logic         reg_ack;
  logic         reg_write = 0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;
  logic         reg_err;
  logic         test_mode = 0;
  logic         scan_en = 0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  epv_top dut (.*);

  slot_line_memory u_memory (
    .clk(clk),
    .req_valid(slot_line_req_valid),
    .req_ready(slot_line_req_ready),
    .req_write(slot_line_req_write),
    .req_addr(slot_line_req_addr),
    .req_beat(slot_line_req_beat),
    .req_last(slot_line_req_last),
    .req_data(slot_line_req_data),
    .fill_valid(slot_line_fill_valid),
    .fill_ready(slot_line_fill_ready),
    .fill_addr(slot_line_fill_addr),
    .fill_beat(slot_line_fill_beat),
    .fill_data(slot_line_fill_data)
  );

  // run settings
  real    period_ns = 1.0;
  real    reset_ns = MIN_RESET_NS;
  int     edge_shift = 0;
  string  start_order = "both";
  string  test_name = "workload";
  int     seed = 1;
  int     watchdog_us = 100;
  bit     verbose = 0;
  int     errors = 0;
  bit     finishing = 0;
  longint cycle = 0;

  // command pool and bookkeeping
  command_t     cmds [POOL];
  logic [127:0] in_data [POOL][PAGE_BEATS + 1];
  logic [127:0] out_data [POOL][PAGE_BEATS + 1];
  int           next_serial = 0;
  logic [15:0]  next_id = 16'h0100;
  int           accept_order = 0;
  int           cmd_queue [$];
  int           outstanding [$];
  int           start_queue [$];
  int           lane_jobs [4][$];
  loose_beat_t  loose_beats [$];

  // host-visible model of the block
  logic [63:0]  ref_version [logic [31:0]];
  bit           past_versions [logic [95:0]];
  logic [127:0] model_key [4];
  bit [3:0]     model_key_valid = '0;
  bit [3:0]     model_key_written [4];
  bit           model_loaded = 0;
  logic [63:0]  model_counter = '0;
  logic [31:0]  model_staged_low = '0;
  bit           model_refused = 0;
  logic [31:0]  model_dropped = '0;

  // driver state
  int     cmd_serial = -1;
  bit     cmd_fired = 0;
  int     cmd_gap_percent = 0;
  bit     cmd_hold = 0;
  int     input_serial = -1;
  bit     input_fired = 0;
  int     input_gap_percent = 0;
  int     input_lane_next = 0;
  longint lane_release [4] = '{0, 0, 0, 0};
  int     status_ready_percent = 100;
  int     output_ready_percent = 100;
  int     hold_last_count = 0;
  int     hold_last_cycles = 0;
  int     hold_remaining = 0;
  logic [15:0] held_id = '0;
  int     last_hold_serial = -1;
  longint last_release_cycle = -1;
  int     hold_beat_serial = -1;
  int     hold_beat_index = 0;
  int     hold_beat_cycles = 0;

  // monitor state
  bit     clk_known = 0;
  realtime reset_fall_time = -1.0;
  realtime reset_rise_time = -1.0;
  bit     fall_late = 0;
  int     edges_after_fall = 0;
  int     edges_after_rise = 0;
  int     quiet_checks = 0;
  realtime cfg_fall_time = -1.0;
  realtime cfg_rise_time = -1.0;
  bit     cfg_fall_late = 0;
  int     cfg_edges_after_fall = 0;
  int     cfg_edges_after_rise = 0;
  bit     quiet_release = 0;
  longint loose_taken_cycle = -1;
  bit     flush_pending = 0;
  int     flush_serial = -1;
  bit     flush_quiet = 0;
  int     flush_write_beats = 0;
  longint last_write_cycle = -1;
  logic [28:0] write_start_log [$];
  bit     sampling = 0;
  edge_sample_t samples [longint];
  int     fills_seen = 0;
  int     statuses_taken = 0;
  bit     stable_valid = 0;
  logic   previous_status_valid = 0;
  logic   previous_status_ready = 0;
  logic [47:0] previous_status_data;
  logic   previous_out_valid = 0;
  logic   previous_out_ready = 0;
  logic [144:0] previous_out_payload;
  logic   previous_req_valid = 0;
  logic   previous_req_ready = 0;
  logic [160:0] previous_req_payload;

  int     rotation_wanted = 0;
  logic [15:0] rotation_ids [$];

  // figures
  bit     figures_on = 0;
  longint done_cycles [$];
  int     done_serials [$];
  int     hit_serial = -1;
  int     hit_cycles = -1;
  int     hit_worst = -1;

  // register port state
  bit     cfg_monitor_on = 0;
  bit     reg_port_busy = 0;
  realtime request_time = 0.0;
  logic   previous_ack = 0;
  logic   previous_req = 0;
  logic [31:0] previous_rdata;
  logic   previous_err;

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // 10.01 ns from an odd start, so that the edges of the two clocks drift through every offset
  localparam realtime CFG_PERIOD = 10.01;
  localparam realtime CFG_FIRST_EDGE = 3.7 + CFG_PERIOD / 2.0;

  initial begin
    #3.7;
    forever begin
      #(CFG_PERIOD / 2.0);
      cfg_clk = ~cfg_clk;
    end
  end

  // reporting
  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR: %t cycle %0d: %s", $realtime, cycle, message);
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE: %t: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    int total;
    if (finishing) begin
      return;
    end
    finishing = 1;
    total = errors + u_memory.errors;
    note($sformatf("%0d commands, %0d line reads, %0d write-back beats, %0d commits, %0d fills started inside another",
                   accept_order, u_memory.reads_accepted, u_memory.write_beats, u_memory.commits,
                   u_memory.interleaved));
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, total);
    end
    $finish;
  endtask

  function automatic string code_name(int code);
    case (code)
      STARTED: return "STARTED";
      DONE: return "DONE";
      TAG_MISMATCH: return "TAG_MISMATCH";
      MALFORMED: return "MALFORMED";
      SLOT_LOCKED: return "SLOT_LOCKED";
      NO_VERSION: return "NO_VERSION";
      KEY_INVALID: return "KEY_INVALID";
      NOT_READY: return "NOT_READY";
      NONCE_EXHAUSTED: return "NONCE_EXHAUSTED";
      ABORTED: return "none (reset)";
      default: return $sformatf("code %0d", code);
    endcase
  endfunction

  function automatic int slot_of(int serial);
    return serial % POOL;
  endfunction

  function automatic logic [15:0] id_of(int serial);
    return cmds[slot_of(serial)].bits[31:16];
  endfunction

  function automatic logic [31:0] frame_of(int serial);
    return cmds[slot_of(serial)].bits[63:32];
  endfunction

  function automatic int opcode_of(int serial);
    return int'(cmds[slot_of(serial)].bits[3:0]);
  endfunction

  function automatic string describe(int serial);
    string name;
    case (opcode_of(serial))
      OP_EVICT: name = "evict";
      OP_RELOAD: name = "reload";
      OP_FLUSH: name = "flush";
      default: name = "command";
    endcase
    return $sformatf("%s id %h page %h", name, id_of(serial), frame_of(serial));
  endfunction

  function automatic logic [31:0] page(int tag, int set, int position);
    return {22'(tag), 7'(set), 3'(position)};
  endfunction

  function automatic logic [63:0] version_of(logic [31:0] frame);
    if (ref_version.exists(frame)) begin
      return ref_version[frame];
    end
    return 64'h0;
  endfunction

  function automatic void set_version(logic [31:0] frame, logic [63:0] value);
    past_versions[{frame, value}] = 1;
    if (value == 0) begin
      if (ref_version.exists(frame)) begin
        ref_version.delete(frame);
      end
    end else begin
      ref_version[frame] = value;
    end
  endfunction

  function automatic logic [127:0] random_block();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [63:0] random_version();
    logic [63:0] value;
    value = {$urandom, $urandom};
    if (value == 0 || value == '1) begin
      value = 64'h1234;
    end
    return value;
  endfunction

  // commands
  function automatic int make_command(int opcode, int key_slot, logic [31:0] frame);
    int serial;
    int slot;
    serial = next_serial++;
    slot = slot_of(serial);
    if (cmds[slot].accepted && !cmds[slot].finished) begin
      fail("command pool overrun");
    end
    cmds[slot] = '{default: '0};
    cmds[slot].bits[3:0] = 4'(opcode);
    if (opcode != OP_FLUSH) begin
      cmds[slot].bits[5:4] = 2'(key_slot);
      cmds[slot].bits[63:32] = frame;
    end
    cmds[slot].bits[31:16] = next_id;
    next_id = next_id + 16'd1;
    cmds[slot].lane = -1;
    cmds[slot].holder = -1;
    cmds[slot].out_last_cycle = -1;
    cmds[slot].final_seen_cycle = -1;
    cmds[slot].predicted = -2;
    cmds[slot].final_code = -2;
    return serial;
  endfunction

  function automatic void issue(int serial);
    cmd_queue.push_back(serial);
  endfunction

  function automatic int evict(logic [31:0] frame, int key_slot = 0);
    int serial;
    serial = make_command(OP_EVICT, key_slot, frame);
    issue(serial);
    return serial;
  endfunction

  function automatic int reload(logic [31:0] frame, int key_slot = 0);
    int serial;
    serial = make_command(OP_RELOAD, key_slot, frame);
    issue(serial);
    return serial;
  endfunction

  function automatic int flush();
    int serial;
    serial = make_command(OP_FLUSH, 0, 0);
    issue(serial);
    return serial;
  endfunction

  function automatic bit id_outstanding(logic [15:0] id);
    foreach (outstanding[i]) begin
      if (id_of(outstanding[i]) == id && cmds[slot_of(outstanding[i])].predicted != MALFORMED) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // the newest evict or reload of the page that got past its lock check
  function automatic int holder_of(logic [31:0] frame);
    int holder;
    holder = -1;
    foreach (outstanding[i]) begin
      if (cmds[slot_of(outstanding[i])].expect_start && frame_of(outstanding[i]) == frame) begin
        holder = outstanding[i];
      end
    end
    return holder;
  endfunction

  localparam int LOCK_FREE = 0;
  localparam int LOCK_HELD = 1;
  localparam int LOCK_EITHER = 2;

  // the holder's lock at the present edge; its release edge is known only with nothing else outstanding
  function automatic int lock_state(int holder);
    int slot;
    if (holder < 0) begin
      return LOCK_FREE;
    end
    slot = slot_of(holder);
    if (!cmds[slot].started || cmds[slot].out_last_cycle < 0) begin
      return LOCK_HELD;
    end
    if (cmds[slot].final_seen_cycle >= 0) begin
      return LOCK_FREE;
    end
    if (cycle <= cmds[slot].out_last_cycle + LOCKED_AFTER_LAST + edge_shift) begin
      return LOCK_HELD;
    end
    if (quiet_release) begin
      return cycle >= cmds[slot].out_last_cycle + RELEASE_AFTER_LAST - 1 + edge_shift ? LOCK_FREE : LOCK_HELD;
    end
    return LOCK_EITHER;
  endfunction

  // the slot as the holder's update leaves it
  function automatic logic [63:0] version_after(int holder, logic [31:0] frame);
    if (holder >= 0 && cmds[slot_of(holder)].predicted == DONE) begin
      return cmds[slot_of(holder)].next_version;
    end
    return version_of(frame);
  endfunction

  // the holder's final status is valid: a command accepted from FREE_BEFORE_FINAL edges before it on found the
  // lock free
  function automatic void final_seen(int holder);
    int slot;
    slot = slot_of(holder);
    if (cmds[slot].final_seen_cycle >= 0) begin
      return;
    end
    cmds[slot].final_seen_cycle = cycle;
    foreach (outstanding[i]) begin
      slot = slot_of(outstanding[i]);
      if (cmds[slot].holder == holder && cmds[slot].alternative != 0 &&
          cmds[slot].accept_cycle >= cycle - FREE_BEFORE_FINAL - edge_shift) begin
        cmds[slot].predicted = cmds[slot].alternative;
        cmds[slot].alternative = 0;
      end
    end
  endfunction

  // a MALFORMED command holds its tracker entry until its status is accepted, like any other
  function automatic int tracked_count();
    return outstanding.size();
  endfunction

  // expected page data, made when the command is accepted
  function automatic void prepare_page(int serial);
    int slot;
    logic [127:0] plain [PAGE_BEATS];
    logic [127:0] cipher [PAGE_BEATS];
    logic [127:0] result [PAGE_BEATS];
    logic [127:0] tag;
    logic [127:0] sent_tag;
    logic [127:0] design_tag;
    slot = slot_of(serial);
    for (int i = 0; i < PAGE_BEATS; i++) begin
      plain[i] = random_block();
    end

    if (opcode_of(serial) == OP_EVICT) begin
      page_crypt(cmds[slot].key, frame_of(serial), cmds[slot].nonce, 0, plain, cipher, tag);
      for (int i = 0; i < PAGE_BEATS; i++) begin
        in_data[slot][i] = plain[i];
        out_data[slot][i] = cipher[i];
      end
      out_data[slot][PAGE_BEATS] = tag;
      cmds[slot].in_total = PAGE_BEATS;
      cmds[slot].out_total = PAGE_BEATS + 1;
      cmds[slot].predicted = DONE;
      return;
    end

    // reload: ciphertext made under the slot's nonce, or an older one for a replay
    page_crypt(cmds[slot].key, frame_of(serial), cmds[slot].replay ? cmds[slot].replay_nonce : cmds[slot].nonce, 0,
               plain, cipher, tag);
    sent_tag = cmds[slot].corrupt_tag ? tag ^ 128'h1 : tag;
    if (cmds[slot].corrupt_data) begin
      cipher[77] = cipher[77] ^ {1'b1, 127'h0};
    end
    page_crypt(cmds[slot].key, frame_of(serial), cmds[slot].nonce, 1, cipher, result, design_tag);
    for (int i = 0; i < PAGE_BEATS; i++) begin
      in_data[slot][i] = cipher[i];
      out_data[slot][i] = result[i];
    end
    in_data[slot][PAGE_BEATS] = sent_tag;
    cmds[slot].in_total = PAGE_BEATS + 1;
    cmds[slot].out_total = PAGE_BEATS;
    cmds[slot].predicted = (design_tag == sent_tag) ? DONE : TAG_MISMATCH;
  endfunction

  // outcome from the order of checks, in the state that dispatch will see
  function automatic void predict(int serial);
    int slot;
    logic [95:0] bits;
    int opcode;
    int key_slot;
    logic [31:0] frame;
    bit malformed;
    int holder;
    int lock;
    logic [63:0] version;
    slot = slot_of(serial);
    bits = cmds[slot].bits;
    opcode = int'(bits[3:0]);
    key_slot = int'(bits[5:4]);
    frame = bits[63:32];
    malformed = !(opcode inside {OP_EVICT, OP_RELOAD, OP_FLUSH}) || bits[15:6] != 0 || bits[95:64] != 0 ||
                (opcode == OP_FLUSH && (bits[5:4] != 0 || bits[63:32] != 0)) || id_outstanding(bits[31:16]);
    cmds[slot].expect_start = 0;
    holder = -1;
    lock = LOCK_FREE;
    if (!malformed && opcode != OP_FLUSH) begin
      holder = holder_of(frame);
      lock = lock_state(holder);
      version = version_after(holder, frame);
    end

    // in the window between the holder's last beat and its release, only a reload behind a clearing reload is
    // predicted, since either outcome then ends at once
    if (lock == LOCK_EITHER) begin
      if (opcode == OP_RELOAD && opcode_of(holder) == OP_RELOAD && cmds[slot_of(holder)].predicted == DONE) begin
        cmds[slot].alternative = NO_VERSION;
        cmds[slot].holder = holder;
      end else begin
        fail($sformatf("bench: %s met %s between its last output beat and its release", describe(serial),
                       describe(holder)));
      end
    end

    if (malformed) begin
      cmds[slot].predicted = MALFORMED;
    end else if (opcode == OP_FLUSH) begin
      cmds[slot].predicted = DONE;
    end else if (lock != LOCK_FREE) begin
      cmds[slot].predicted = SLOT_LOCKED;
    end else if (opcode == OP_RELOAD && version == 0) begin
      cmds[slot].predicted = NO_VERSION;
    end else if (!model_key_valid[key_slot]) begin
      cmds[slot].predicted = KEY_INVALID;
    end else if (opcode == OP_EVICT && !model_loaded) begin
      cmds[slot].predicted = NOT_READY;
    end else if (opcode == OP_EVICT && model_counter == '1) begin
      cmds[slot].predicted = NONCE_EXHAUSTED;
    end else begin
      cmds[slot].expect_start = 1;
      cmds[slot].key = model_key[key_slot];
      if (opcode == OP_EVICT) begin
        cmds[slot].nonce = model_counter;
        cmds[slot].next_version = model_counter;
        model_counter = model_counter + 64'd1;
      end else begin
        cmds[slot].nonce = version;
        cmds[slot].next_version = '0;
      end
      prepare_page(serial);
    end
  endfunction

  function automatic void accept_command(int serial);
    int slot;
    slot = slot_of(serial);
    if (flush_pending) begin
      fail($sformatf("%s accepted while flush id %h was outstanding", describe(serial), id_of(flush_serial)));
    end
    if (tracked_count() >= 16) begin
      fail($sformatf("%s accepted with 16 commands outstanding", describe(serial)));
    end
    cmds[slot].accepted = 1;
    cmds[slot].accept_cycle = cycle;
    cmds[slot].order = accept_order++;
    predict(serial);
    if (verbose) begin
      note($sformatf("accepted %s, expecting %s", describe(serial), code_name(cmds[slot].predicted)));
    end
    outstanding.push_back(serial);
    if (cmds[slot].expect_start) begin
      start_queue.push_back(serial);
    end
    if (opcode_of(serial) == OP_FLUSH && cmds[slot].predicted == DONE) begin
      flush_pending = 1;
      flush_serial = serial;
      flush_write_beats = 0;
    end
    flush_quiet = 0;
  endfunction

  function automatic void remove_from(ref int list [$], input int serial);
    foreach (list[i]) begin
      if (list[i] == serial) begin
        list.delete(i);
        return;
      end
    end
  endfunction

  function automatic void finish_command(int serial, int code);
    int slot;
    slot = slot_of(serial);
    cmds[slot].finished = 1;
    cmds[slot].final_code = code;
    cmds[slot].final_cycle = cycle;
    remove_from(outstanding, serial);
    remove_from(start_queue, serial);
    for (int lane = 0; lane < 4; lane++) begin
      remove_from(lane_jobs[lane], serial);
    end
  endfunction

  // memory against the reference, both ways
  function automatic void check_memory(string when);
    logic [28:0] line;
    logic [31:0] frame;
    int mismatches;
    mismatches = 0;
    foreach (ref_version[frame_key]) begin
      if (u_memory.peek(frame_key[31:3], int'(frame_key[2:0])) != ref_version[frame_key]) begin
        mismatches++;
        if (mismatches <= 8) begin
          fail($sformatf("%s: memory holds %h for page %h, expected %h", when,
                         u_memory.peek(frame_key[31:3], int'(frame_key[2:0])), frame_key, ref_version[frame_key]));
        end
      end
    end
    for (int i = 0; i < u_memory.line_count(); i++) begin
      line = u_memory.line_at(i);
      for (int position = 0; position < 8; position++) begin
        frame = {line, 3'(position)};
        if (u_memory.peek(line, position) != version_of(frame)) begin
          mismatches++;
          if (mismatches <= 8) begin
            fail($sformatf("%s: memory holds %h for page %h, expected %h", when, u_memory.peek(line, position),
                           frame, version_of(frame)));
          end
        end
      end
    end
  endfunction

  // a committed write-back holds, for every slot, a version that the slot has had or is about to have;
  // an older one is allowed, since a newer one may still be dirty in the cache
  function automatic void check_commit(logic [28:0] line);
    logic [31:0] frame;
    logic [63:0] value;
    bit allowed;
    for (int position = 0; position < 8; position++) begin
      frame = {line, 3'(position)};
      value = u_memory.peek(line, position);
      allowed = value == 0 || value == version_of(frame) || past_versions.exists({frame, value});
      foreach (outstanding[i]) begin
        if (cmds[slot_of(outstanding[i])].expect_start && frame_of(outstanding[i]) == frame &&
            cmds[slot_of(outstanding[i])].next_version == value) begin
          allowed = 1;
        end
      end
      if (!allowed) begin
        fail($sformatf("write-back of line %h stored %h in page %h, which never had that version (now %h)", line,
                       value, frame, version_of(frame)));
      end
    end
  endfunction

  // the outstanding command that a final status belongs to; a MALFORMED one may share its ID with another
  function automatic int final_serial(int code, logic [15:0] id);
    int serial;
    serial = -1;
    foreach (outstanding[i]) begin
      if (serial < 0 && id_of(outstanding[i]) == id &&
          ((code == MALFORMED) == (cmds[slot_of(outstanding[i])].predicted == MALFORMED))) begin
        serial = outstanding[i];
      end
    end
    if (serial < 0) begin
      foreach (outstanding[i]) begin
        if (serial < 0 && id_of(outstanding[i]) == id) begin
          serial = outstanding[i];
        end
      end
    end
    return serial;
  endfunction

  function automatic void take_status(logic [47:0] data);
    int code;
    int lane;
    logic [15:0] id;
    int serial;
    int slot;
    statuses_taken++;
    code = int'(data[3:0]);
    lane = int'(data[7:4]);
    id = data[31:16];
    if (verbose) begin
      note($sformatf("status %s id %h lane %0d", code_name(code), id, lane));
    end
    if (data[15:8] != 0 || data[47:32] != 0) begin
      fail($sformatf("status %h has reserved bits set", data));
    end
    if (code != STARTED && lane != 0) begin
      fail($sformatf("status %h carries a lane number outside STARTED", data));
    end

    if (code == STARTED) begin
      if (start_queue.size() == 0) begin
        fail($sformatf("STARTED for id %h, but no command is waiting for dispatch", id));
        return;
      end
      serial = start_queue[0];
      if (id_of(serial) != id) begin
        fail($sformatf("STARTED for id %h, expected STARTED for %s first", id, describe(serial)));
        serial = -1;
        foreach (start_queue[i]) begin
          if (id_of(start_queue[i]) == id) begin
            serial = start_queue[i];
          end
        end
        if (serial < 0) begin
          return;
        end
      end
      remove_from(start_queue, serial);
      slot = slot_of(serial);
      if (lane > 3) begin
        fail($sformatf("STARTED for id %h names lane %0d", id, lane));
        lane = 0;
      end
      cmds[slot].started = 1;
      cmds[slot].lane = lane;
      cmds[slot].start_cycle = cycle;
      lane_jobs[lane].push_back(serial);
      return;
    end

    serial = final_serial(code, id);
    if (serial < 0) begin
      fail($sformatf("status %s for id %h, which has no command outstanding", code_name(code), id));
      return;
    end
    slot = slot_of(serial);
    if (code != cmds[slot].predicted && !(cmds[slot].alternative != 0 && code == cmds[slot].alternative)) begin
      fail($sformatf("%s ended with %s, expected %s", describe(serial), code_name(code),
                     code_name(cmds[slot].predicted)));
    end
    if (code == DONE || code == TAG_MISMATCH) begin
      if (opcode_of(serial) != OP_FLUSH) begin
        if (!cmds[slot].started) begin
          fail($sformatf("%s ended with %s without STARTED", describe(serial), code_name(code)));
        end else if (cmds[slot].out_seen != cmds[slot].out_total) begin
          fail($sformatf("%s ended after %0d of %0d output beats", describe(serial), cmds[slot].out_seen,
                         cmds[slot].out_total));
        end
      end
    end else if (cmds[slot].started) begin
      fail($sformatf("%s ended with %s after STARTED", describe(serial), code_name(code)));
    end

    if (opcode_of(serial) == OP_FLUSH && code == DONE) begin
      foreach (outstanding[i]) begin
        if (outstanding[i] != serial && cmds[slot_of(outstanding[i])].order < cmds[slot].order &&
            cmds[slot_of(outstanding[i])].predicted != MALFORMED) begin
          fail($sformatf("flush id %h done before %s", id, describe(outstanding[i])));
        end
      end
      if (last_write_cycle >= cycle) begin
        fail("flush DONE in the cycle of a write-back beat");
      end
      finish_command(serial, code);
      if (verbose) begin
        note($sformatf("flush done: %0d pages in the reference, %0d lines in memory, %0d commits", ref_version.size(),
                       u_memory.line_count(), u_memory.commits));
      end
      check_memory($sformatf("after flush id %h", id));
      flush_pending = 0;
      flush_quiet = 1;
      return;
    end

    if ((code == DONE || code == TAG_MISMATCH) && opcode_of(serial) != OP_FLUSH) begin
      if (code == DONE) begin
        set_version(frame_of(serial), cmds[slot].next_version);
        if (figures_on) begin
          done_cycles.push_back(cycle);
          done_serials.push_back(serial);
        end
      end
    end
    finish_command(serial, code);
  endfunction

  function automatic void take_output();
    int serial;
    int slot;
    int index;
    serial = -1;
    foreach (outstanding[i]) begin
      slot = slot_of(outstanding[i]);
      if (serial < 0 && cmds[slot].started && id_of(outstanding[i]) == page_out_id &&
          cmds[slot].out_seen < cmds[slot].out_total) begin
        serial = outstanding[i];
      end
    end
    if (serial < 0) begin
      fail($sformatf("output beat for id %h, which has no page in flight", page_out_id));
      return;
    end
    slot = slot_of(serial);
    index = cmds[slot].out_seen;
    if (page_out_data != out_data[slot][index]) begin
      fail($sformatf("%s output beat %0d is %h, expected %h", describe(serial), index, page_out_data,
                     out_data[slot][index]));
    end
    if (page_out_last != (index == cmds[slot].out_total - 1)) begin
      fail($sformatf("%s output beat %0d has page_out_last %0d", describe(serial), index, page_out_last));
    end
    if (rotation_ids.size() < rotation_wanted) begin
      rotation_ids.push_back(page_out_id);
    end
    if (index == 0) begin
      cmds[slot].out_first_cycle = cycle;
    end
    if (index == PAGE_BEATS - 1) begin
      cmds[slot].out_255_cycle = cycle;
    end
    if (index == cmds[slot].out_total - 1) begin
      cmds[slot].out_last_cycle = cycle;
    end
    cmds[slot].out_seen++;
  endfunction

  function automatic void check_quiet();
    if (cmd_ready || page_in_ready || slot_line_fill_ready || status_valid || page_out_valid ||
        slot_line_req_valid) begin
      fail($sformatf("port active during reset: cmd_ready %0d page_in_ready %0d fill_ready %0d status_valid %0d page_out_valid %0d req_valid %0d",
                     cmd_ready, page_in_ready, slot_line_fill_ready, status_valid, page_out_valid,
                     slot_line_req_valid));
    end
  endfunction

  function automatic void check_stable();
    if (!stable_valid) begin
      return;
    end
    if (previous_status_valid && !previous_status_ready && (!status_valid || status_data != previous_status_data)) begin
      fail("status withdrawn or changed while not ready");
    end
    if (previous_out_valid && !previous_out_ready &&
        (!page_out_valid || {page_out_last, page_out_id, page_out_data} != previous_out_payload)) begin
      fail("page_out withdrawn or changed while not ready");
    end
    if (previous_req_valid && !previous_req_ready &&
        (!slot_line_req_valid || {slot_line_req_write, slot_line_req_addr, slot_line_req_beat, slot_line_req_last,
                                  slot_line_req_data} != previous_req_payload)) begin
      fail("slot_line_req withdrawn or changed while not ready");
    end
  endfunction

  // a pin that changes less than LATE_NS before an edge may act one edge later
  function automatic bit late_for(realtime when, realtime first_edge, realtime period);
    return edge_after(when, first_edge, period) - when < LATE_NS;
  endfunction

  // quiet from the stated edge after the fall until the stated edge after the rise; an edge at the very time of
  // the rise counts as the first after it
  function automatic bit clk_quiet_due();
    if (reset_fall_time < 0.0 || edges_after_fall < QUIET_EDGE + edge_shift + (fall_late ? 1 : 0)) begin
      return 0;
    end
    return !rst_n || edges_after_rise <= LEAVE_EDGE - edge_shift;
  endfunction

  // monitor
  always @(posedge clk) begin
    int final_holder;
    cycle++;
    if (sampling) begin
      samples[cycle] = '{cmd_valid, cmd_ready, status_valid, status_ready, status_data};
    end
    cmd_fired = cmd_valid && cmd_ready;
    input_fired = page_in_valid && page_in_ready;
    if (reset_fall_time >= 0.0 && $realtime > reset_fall_time) begin
      edges_after_fall++;
    end
    if (reset_rise_time >= 0.0 && $realtime >= reset_rise_time) begin
      edges_after_rise++;
    end
    if (clk_quiet_due()) begin
      check_quiet();
      quiet_checks++;
    end
    if (!rst_n || !clk_known) begin
      stable_valid = 0;
    end else begin
      check_stable();
      stable_valid = 1;

      if (cmd_fired && cmd_serial >= 0) begin
        accept_command(cmd_serial);
      end

      if (status_valid && status_data[3:0] != 4'(STARTED)) begin
        final_holder = final_serial(int'(status_data[3:0]), status_data[31:16]);
        if (final_holder >= 0 && cmds[slot_of(final_holder)].expect_start) begin
          final_seen(final_holder);
        end
      end

      if (status_valid) begin
        if (hit_serial >= 0 && hit_cycles < 0 && status_data[3:0] == 4'(STARTED) &&
            status_data[31:16] == id_of(hit_serial) && cmds[slot_of(hit_serial)].accepted) begin
          hit_cycles = int'(cycle - cmds[slot_of(hit_serial)].accept_cycle);
        end
        if (status_ready) begin
          take_status(status_data);
        end
      end

      if (page_out_valid && page_out_ready) begin
        take_output();
      end

      if (input_fired) begin
        if (input_serial < 0) begin
          model_dropped = model_dropped + 32'd1;
          loose_taken_cycle = cycle;
        end else begin
          cmds[slot_of(input_serial)].in_sent++;
        end
      end

      if (slot_line_req_valid && slot_line_req_ready && slot_line_req_write) begin
        last_write_cycle = cycle;
        if (flush_pending) begin
          flush_write_beats++;
        end
        if (flush_quiet) begin
          fail($sformatf("write-back beat for line %h after a flush with no command since", slot_line_req_addr));
        end
        if (slot_line_req_beat == 0) begin
          write_start_log.push_back(slot_line_req_addr);
        end
      end

      if (slot_line_fill_valid && slot_line_fill_ready && slot_line_fill_beat == 2'd3) begin
        fills_seen++;
      end

      while (u_memory.commits_waiting() > 0) begin
        check_commit(u_memory.next_commit());
      end
    end

    previous_status_valid = status_valid;
    previous_status_ready = status_ready;
    previous_status_data = status_data;
    previous_out_valid = page_out_valid;
    previous_out_ready = page_out_ready;
    previous_out_payload = {page_out_last, page_out_id, page_out_data};
    previous_req_valid = slot_line_req_valid;
    previous_req_ready = slot_line_req_ready;
    previous_req_payload = {slot_line_req_write, slot_line_req_addr, slot_line_req_beat, slot_line_req_last,
                            slot_line_req_data};
  end

  function automatic void choose_input();
    int lane;
    int slot;
    if (loose_beats.size() > 0) begin
      page_in_valid = 1;
      page_in_id = loose_beats[0].id;
      page_in_data = loose_beats[0].data;
      input_serial = -1;
      return;
    end
    for (int k = 0; k < 4; k++) begin
      lane = (input_lane_next + k) % 4;
      if (cycle >= lane_release[lane]) begin
        foreach (lane_jobs[lane][i]) begin
          slot = slot_of(lane_jobs[lane][i]);
          if (cmds[slot].in_sent < cmds[slot].in_total) begin
            page_in_valid = 1;
            page_in_id = id_of(lane_jobs[lane][i]);
            page_in_data = in_data[slot][cmds[slot].in_sent];
            input_serial = lane_jobs[lane][i];
            input_lane_next = (lane + 1) % 4;
            return;
          end
        end
      end
    end
  endfunction

  // drivers
  always @(negedge clk) begin
    if (cmd_fired) begin
      cmd_fired = 0;
      cmd_valid = 0;
      cmd_serial = -1;
      if (cmd_queue.size() > 0) begin
        void'(cmd_queue.pop_front());
      end
    end
    if (!cmd_valid && !cmd_hold && cmd_queue.size() > 0 && $urandom_range(99) >= cmd_gap_percent) begin
      cmd_serial = cmd_queue[0];
      cmd_data = cmds[slot_of(cmd_serial)].bits;
      cmd_valid = 1;
    end

    if (input_fired) begin
      input_fired = 0;
      page_in_valid = 0;
      if (input_serial < 0 && loose_beats.size() > 0) begin
        void'(loose_beats.pop_front());
      end
      input_serial = -1;
    end
    if (!page_in_valid && rst_n && $urandom_range(99) >= input_gap_percent) begin
      choose_input();
    end

    status_ready = $urandom_range(99) < status_ready_percent;

    // hold the last beat of a page for a while, so that it waits in the lane's buffers
    if (last_hold_serial >= 0 && page_out_valid && page_out_last && page_out_id == id_of(last_hold_serial) &&
        (last_release_cycle < 0 || cycle + 1 < last_release_cycle)) begin
      page_out_ready = 0;
    end else if (hold_remaining > 0) begin
      hold_remaining--;
      page_out_ready = 0;
    end else if (hold_beat_serial >= 0 && page_out_valid && page_out_id == id_of(hold_beat_serial) &&
                 cmds[slot_of(hold_beat_serial)].out_seen == hold_beat_index) begin
      hold_remaining = hold_beat_cycles - 1;
      hold_beat_serial = -1;
      page_out_ready = 0;
    end else if (hold_last_count > 0 && page_out_valid && page_out_last && page_out_id != held_id) begin
      hold_last_count--;
      held_id = page_out_id;
      hold_remaining = hold_last_cycles - 1;
      page_out_ready = 0;
    end else begin
      page_out_ready = $urandom_range(99) < output_ready_percent;
    end
  end

  // register port protocol
  always @(posedge cfg_clk) begin
    if (cfg_fall_time >= 0.0 && $realtime > cfg_fall_time) begin
      cfg_edges_after_fall++;
    end
    if (cfg_rise_time >= 0.0 && $realtime >= cfg_rise_time) begin
      cfg_edges_after_rise++;
    end
    if (cfg_fall_time >= 0.0 && cfg_edges_after_fall >= QUIET_EDGE + edge_shift + (cfg_fall_late ? 1 : 0) &&
        (!cfg_rst_n || cfg_edges_after_rise <= LEAVE_EDGE - edge_shift) && reg_ack) begin
      fail($sformatf("reg_ack high at cfg_clk edge %0d after cfg_rst_n fell", cfg_edges_after_fall));
    end
    if (cfg_monitor_on && cfg_rst_n) begin
      if (reg_ack && !previous_ack && !previous_req) begin
        fail("reg_ack rose without a request");
      end
      if (!reg_ack && previous_ack && previous_req) begin
        fail("reg_ack fell while reg_req was high");
      end
      if (reg_ack && previous_ack && (reg_rdata != previous_rdata || reg_err != previous_err)) begin
        fail("reg_rdata or reg_err changed while reg_ack was high");
      end
    end
    previous_ack = reg_ack;
    previous_req = reg_req;
    previous_rdata = reg_rdata;
    previous_err = reg_err;
  end

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit completed);
    int waited;
    completed = 0;
    rdata = '0;
    error = 0;
    while (reg_port_busy) begin
      @(negedge cfg_clk);
    end
    reg_port_busy = 1;
    @(negedge cfg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = wdata;
    reg_req = 1;
    request_time = $realtime;
    waited = 0;
    forever begin
      @(posedge cfg_clk or negedge cfg_rst_n);
      if (!cfg_rst_n) begin
        reg_req = 0;
        reg_port_busy = 0;
        return;
      end
      if (reg_ack) begin
        break;
      end
      waited++;
      if (waited > 400) begin
        fail($sformatf("register access to %h got no reg_ack", address));
        finish_run();
      end
    end
    rdata = reg_rdata;
    error = reg_err;
    @(negedge cfg_clk);
    reg_req = 0;
    waited = 0;
    forever begin
      @(posedge cfg_clk or negedge cfg_rst_n);
      if (!cfg_rst_n || !reg_ack) begin
        break;
      end
      waited++;
      if (waited > 400) begin
        fail($sformatf("register access to %h: reg_ack never fell", address));
        finish_run();
      end
    end
    completed = 1;
    reg_port_busy = 0;
  endtask

  function automatic void model_register_write(logic [7:0] address, logic [31:0] data);
    int key_slot;
    int word;
    logic [63:0] value;
    case (address)
      REG_STATUS: begin
        if (data[8]) begin
          model_refused = 0;
        end
      end
      REG_NONCE_LO: model_staged_low = data;
      REG_NONCE_HI: begin
        value = {data, model_staged_low};
        if (value == 0 || (model_loaded && value <= model_counter)) begin
          model_refused = 1;
        end else begin
          model_counter = value;
          model_loaded = 1;
        end
      end
      REG_DROPPED: model_dropped = '0;
      default: begin
        if (address >= REG_KEY && address < REG_KEY + 8'h40 && address[1:0] == 0) begin
          key_slot = int'(address - REG_KEY) / 16;
          word = int'(address[3:2]);
          model_key[key_slot][127 - 32 * word -: 32] = data;
          if (model_key_valid[key_slot]) begin
            model_key_valid[key_slot] = 0;
            model_key_written[key_slot] = '0;
          end
          model_key_written[key_slot][word] = 1;
          if (model_key_written[key_slot] == 4'hF) begin
            model_key_valid[key_slot] = 1;
          end
        end
      end
    endcase
  endfunction

  function automatic bit address_mapped(logic [7:0] address);
    return address inside {REG_ID, REG_STATUS, REG_NONCE_LO, REG_NONCE_HI, REG_DROPPED} ||
           (address >= REG_KEY && address < REG_KEY + 8'h40 && address[1:0] == 0);
  endfunction

  function automatic logic [31:0] model_register_read(logic [7:0] address);
    case (address)
      REG_ID: return ID_VALUE;
      REG_STATUS: return {22'h0, 1'b1, model_refused, model_key_valid, 3'b000, model_loaded};
      REG_NONCE_LO: return model_counter[31:0];
      REG_NONCE_HI: return model_counter[63:32];
      REG_DROPPED: return model_dropped;
      default: return '0;
    endcase
  endfunction

  task automatic reg_write_checked(logic [7:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    bit completed;
    reg_access(1, address, data, rdata, error, completed);
    if (!completed) begin
      fail($sformatf("register write to %h did not complete", address));
    end else if (error != !address_mapped(address)) begin
      fail($sformatf("register write to %h gave reg_err %0d", address, error));
    end else if (!error) begin
      model_register_write(address, data);
    end
  endtask

  task automatic reg_read_checked(logic [7:0] address, output logic [31:0] rdata);
    bit error;
    bit completed;
    logic [31:0] expected;
    expected = model_register_read(address);
    reg_access(0, address, 0, rdata, error, completed);
    if (!completed) begin
      fail($sformatf("register read of %h did not complete", address));
    end else if (error != !address_mapped(address)) begin
      fail($sformatf("register read of %h gave reg_err %0d", address, error));
    end else if (!error && rdata != expected) begin
      fail($sformatf("register %h reads %h, expected %h", address, rdata, expected));
    end
  endtask

  task automatic reg_check(logic [7:0] address);
    logic [31:0] rdata;
    reg_read_checked(address, rdata);
  endtask

  task automatic load_nonce(logic [63:0] value);
    reg_write_checked(REG_NONCE_LO, value[31:0]);
    reg_write_checked(REG_NONCE_HI, value[63:32]);
  endtask

  task automatic load_key(int key_slot, logic [127:0] key);
    for (int word = 0; word < 4; word++) begin
      reg_write_checked(REG_KEY + 8'(16 * key_slot + 4 * word), key[127 - 32 * word -: 32]);
    end
  endtask

  task automatic wait_tag_clear();
    logic [31:0] rdata;
    bit error;
    bit completed;
    for (int tries = 0; tries < 60; tries++) begin
      reg_access(0, REG_STATUS, 0, rdata, error, completed);
      if (completed && !error && rdata[9]) begin
        return;
      end
    end
    fail("STATUS never showed the tag clear finished");
    finish_run();
  endtask


  // edges of a clock whose rising edges fall at first + k * period: the first strictly after a time, and the n-th
  // at or after it
  function automatic realtime edge_after(realtime when, realtime first, realtime period);
    if (when < first) begin
      return first;
    end
    return first + period * ($floor((when - first) / period) + 1.0);
  endfunction

  function automatic realtime edge_from(realtime when, realtime first, realtime period, int n);
    realtime found;
    found = first;
    if (when > first) begin
      found = first + period * $ceil((when - first) / period);
    end
    return found + period * (n - 1);
  endfunction

  localparam int ENDS_NORMALLY = 0;
  localparam int ENDS_REFUSED = 1;
  localparam int ENDS_EITHER = 2;

  // how an access whose request rose at a given time ends against the clk domain's last reset: the cfg_clk side
  // decides one edge after it first samples the request, from what it sampled of the clk side one edge before that
  function automatic int refusal_for(realtime requested);
    realtime seen;
    realtime probe;
    realtime gone;
    realtime back;
    seen = edge_after(requested, CFG_FIRST_EDGE, CFG_PERIOD);
    if (cfg_rise_time >= 0.0) begin
      back = edge_from(cfg_rise_time, CFG_FIRST_EDGE, CFG_PERIOD, LEAVE_EDGE);
      if (back > seen) begin
        seen = back;
      end
    end
    if (reset_fall_time < 0.0) begin
      return ENDS_NORMALLY;
    end
    probe = seen - CFG_PERIOD * (1 + edge_shift);
    gone = edge_after(reset_fall_time, period_ns / 2.0, period_ns) + period_ns;
    back = rst_n ? edge_from(reset_rise_time, period_ns / 2.0, period_ns, LEAVE_EDGE) : $realtime + 1.0e6;
    if ((probe > back - LATE_NS && probe < back + LATE_NS) ||
        (probe > gone - LATE_NS && probe < gone + (fall_late ? period_ns : 0.0) + LATE_NS)) begin
      return ENDS_EITHER;
    end
    return probe > gone && probe < back ? ENDS_REFUSED : ENDS_NORMALLY;
  endfunction

  function automatic void check_refusal(string what, realtime requested, bit completed, bit error,
                                        logic [31:0] rdata, logic [31:0] expected);
    int rule;
    rule = refusal_for(requested);
    if (!completed) begin
      fail($sformatf("%s did not complete", what));
    end else if (rule != ENDS_EITHER && error != (rule == ENDS_REFUSED)) begin
      fail($sformatf("%s requested at %t gave reg_err %0d, expected %0d", what, requested, error, rule));
    end else if (!error && rdata != expected) begin
      fail($sformatf("%s read %h, expected %h", what, rdata, expected));
    end
  endfunction

  // resets
  function automatic void forget_clk_domain();
    foreach (outstanding[i]) begin
      cmds[slot_of(outstanding[i])].finished = 1;
      cmds[slot_of(outstanding[i])].final_code = ABORTED;
    end
    outstanding.delete();
    start_queue.delete();
    for (int lane = 0; lane < 4; lane++) begin
      lane_jobs[lane].delete();
    end
    cmd_queue.delete();
    loose_beats.delete();
    cmd_valid = 0;
    cmd_serial = -1;
    page_in_valid = 0;
    input_serial = -1;
    flush_pending = 0;
    flush_quiet = 0;
    hit_serial = -1;
    model_key_valid = '0;
    for (int k = 0; k < 4; k++) begin
      model_key_written[k] = '0;
    end
    model_loaded = 0;
    model_counter = '0;
    model_staged_low = '0;
    model_refused = 0;
    model_dropped = '0;
  endfunction

  // the controller keeps memory through a reset, and whatever it had not written back is lost
  function automatic void versions_from_memory();
    logic [63:0] value;
    ref_version.delete();
    for (int i = 0; i < u_memory.line_count(); i++) begin
      for (int position = 0; position < 8; position++) begin
        value = u_memory.peek(u_memory.line_at(i), position);
        if (value != 0) begin
          ref_version[{u_memory.line_at(i), 3'(position)}] = value;
        end
      end
    end
    if (verbose) begin
      note($sformatf("versions from %0d memory lines: %0d pages", u_memory.line_count(), ref_version.size()));
    end
  endfunction

  task automatic assert_resets(bit clk_domain, bit cfg_domain);
    if (clk_domain) begin
      if (rst_n) begin
        reset_fall_time = $realtime;
        reset_rise_time = -1.0;
        fall_late = late_for($realtime, period_ns / 2.0, period_ns);
        edges_after_fall = 0;
        edges_after_rise = 0;
      end
      rst_n = 0;
      forget_clk_domain();
      u_memory.forget_reads();
    end
    if (cfg_domain) begin
      if (cfg_rst_n) begin
        cfg_fall_time = $realtime;
        cfg_rise_time = -1.0;
        cfg_fall_late = late_for($realtime, CFG_FIRST_EDGE, CFG_PERIOD);
        cfg_edges_after_fall = 0;
        cfg_edges_after_rise = 0;
      end
      cfg_rst_n = 0;
      cfg_monitor_on = 0;
    end
  endtask

  task automatic release_resets(bit clk_domain, bit cfg_domain);
    if (clk_domain && !rst_n) begin
      rst_n = 1;
      reset_rise_time = $realtime;
      edges_after_rise = 0;
      clk_known = 1;
      u_memory.forget_reads();
      u_memory.epoch++;
      u_memory.fresh_after_reset = 1;
      versions_from_memory();
    end
    if (cfg_domain && !cfg_rst_n) begin
      cfg_rst_n = 1;
      cfg_rise_time = $realtime;
      cfg_edges_after_rise = 0;
      fork
        begin
          repeat (4) @(posedge cfg_clk);
          cfg_monitor_on = 1;
        end
      join_none
    end
  endtask

  task automatic pulse_resets(bit clk_domain, bit cfg_domain, real length_ns = MIN_RESET_NS);
    assert_resets(clk_domain, cfg_domain);
    #(length_ns);
    release_resets(clk_domain, cfg_domain);
  endtask

  // waiting
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_final(int serial, int limit = 20000);
    int waited;
    waited = 0;
    while (!cmds[slot_of(serial)].finished) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("no final status for %s after %0d cycles (in %0d of %0d, out %0d of %0d, started %0d)",
                       describe(serial), limit, cmds[slot_of(serial)].in_sent, cmds[slot_of(serial)].in_total,
                       cmds[slot_of(serial)].out_seen, cmds[slot_of(serial)].out_total,
                       cmds[slot_of(serial)].started));
        finish_run();
      end
    end
  endtask

  task automatic wait_started(int serial, int limit = 5000);
    int waited;
    waited = 0;
    while (!cmds[slot_of(serial)].started) begin
      if (cmds[slot_of(serial)].finished) begin
        fail($sformatf("%s ended before STARTED", describe(serial)));
        return;
      end
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("no STARTED for %s after %0d cycles", describe(serial), limit));
        finish_run();
      end
    end
  endtask

  task automatic wait_input_sent(int serial, int beats, int limit = 20000);
    int waited;
    waited = 0;
    while (cmds[slot_of(serial)].in_sent < beats && !cmds[slot_of(serial)].finished) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s took only %0d input beats", describe(serial), cmds[slot_of(serial)].in_sent));
        finish_run();
      end
    end
  endtask

  task automatic wait_idle(int limit = 40000);
    int waited;
    waited = 0;
    while (outstanding.size() > 0 || cmd_queue.size() > 0 || cmd_valid) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d commands still outstanding after %0d cycles", outstanding.size(), limit));
        foreach (outstanding[i]) begin
          $display("  outstanding: %s started %0d in %0d/%0d out %0d/%0d", describe(outstanding[i]),
                   cmds[slot_of(outstanding[i])].started, cmds[slot_of(outstanding[i])].in_sent,
                   cmds[slot_of(outstanding[i])].in_total, cmds[slot_of(outstanding[i])].out_seen,
                   cmds[slot_of(outstanding[i])].out_total);
        end
        finish_run();
      end
    end
  endtask

  // status_ready high until a given number of statuses have been taken, then low again
  task automatic release_statuses(int count);
    int target;
    target = statuses_taken + count;
    status_ready_percent = 100;
    wait (statuses_taken >= target);
    status_ready_percent = 0;
  endtask

  task automatic expect_code(int serial, int code);
    if (cmds[slot_of(serial)].predicted != code) begin
      fail($sformatf("bench expected %s for %s, its model predicted %s", code_name(code), describe(serial),
                     code_name(cmds[slot_of(serial)].predicted)));
    end
  endtask

  task automatic run_and_expect(int serial, int code);
    wait_final(serial);
    expect_code(serial, code);
  endtask

  // common start: both resets from power-up, keys and the nonce counter
  task automatic bring_up(bit [3:0] key_slots, bit nonce);
    wait_tag_clear();
    for (int k = 0; k < 4; k++) begin
      if (key_slots[k]) begin
        load_key(k, random_block());
      end
    end
    if (nonce) begin
      load_nonce({32'h0000_0001, $urandom});
    end
  endtask

  task automatic print_hit_figure();
    if (hit_worst >= 0) begin
      $display("FIGURE slot_hit_cycles %0d", hit_worst);
    end
  endtask

  // uncontended hit: nothing outstanding and every lane free
  task automatic measure_hit(int serial);
    hit_serial = serial;
    hit_cycles = -1;
    wait_started(serial);
    if (hit_cycles < 0) begin
      fail("slot hit was not measured");
    end else begin
      note($sformatf("uncontended hit of %s: %0d cycles to STARTED", describe(serial), hit_cycles));
      if (hit_cycles > hit_worst) begin
        hit_worst = hit_cycles;
      end
    end
    if (cmds[slot_of(serial)].lane != 0) begin
      fail($sformatf("%s went to lane %0d with every lane free", describe(serial), cmds[slot_of(serial)].lane));
    end
    hit_serial = -1;
  endtask

  // scenario helpers
  function automatic bit page_busy(logic [31:0] frame);
    foreach (outstanding[i]) begin
      if (opcode_of(outstanding[i]) != OP_FLUSH && frame_of(outstanding[i]) == frame) begin
        return 1;
      end
    end
    foreach (cmd_queue[i]) begin
      if (opcode_of(cmd_queue[i]) != OP_FLUSH && frame_of(cmd_queue[i]) == frame) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void preload(logic [31:0] frame, logic [63:0] value);
    u_memory.poke(frame[31:3], int'(frame[2:0]), value);
    set_version(frame, value);
  endfunction

  function automatic int next_for(logic [31:0] frame, int key_slot);
    if (version_of(frame) != 0) begin
      return reload(frame, key_slot);
    end
    return evict(frame, key_slot);
  endfunction

  task automatic report_figures();
    real throughput;
    real block_sum;
    int block_count;
    int serial;
    if (done_cycles.size() < 8) begin
      fail($sformatf("only %0d DONE statuses for the figures", done_cycles.size()));
      return;
    end
    throughput = 32768.0 * real'(done_cycles.size() - 5) /
                 (real'(done_cycles[done_cycles.size() - 1] - done_cycles[4]) * period_ns);
    block_sum = 0.0;
    block_count = 0;
    for (int i = 5; i < done_serials.size(); i++) begin
      serial = done_serials[i];
      block_sum += real'(cmds[slot_of(serial)].out_255_cycle - cmds[slot_of(serial)].out_first_cycle) / 255.0;
      block_count++;
    end
    $display("FIGURE throughput_gbps %0.2f", throughput);
    $display("FIGURE block_cycles %0.2f", block_sum / real'(block_count));
    if (throughput < 50.4 || block_sum / real'(block_count) > 10.0) begin
      note("performance figures miss their targets");
    end
  endtask

  // four lanes busy with hits
  task automatic test_workload();
    logic [31:0] pool [12];
    int tags [3];
    int sets [3];
    int probe;
    int issued;
    int next_page;
    logic [31:0] candidate;
    bit found;
    int reads_before;
    tags = '{22'h00155, 22'h002aa, 22'h000f0};
    sets = '{5, 9, 77};
    bring_up(4'hF, 1);
    for (int line = 0; line < 3; line++) begin
      for (int position = 0; position < 4; position++) begin
        pool[4 * line + position] = page(tags[line], sets[line], position);
      end
    end

    // prime the three lines
    for (int line = 0; line < 3; line++) begin
      void'(evict(pool[4 * line], line));
    end
    wait_idle();

    // an uncontended hit opens the measured phase; lanes start a quarter page apart
    reads_before = u_memory.reads_accepted;
    probe = evict(pool[1], 1);
    measure_hit(probe);
    figures_on = 1;
    done_cycles.delete();
    done_serials.delete();
    for (int lane = 0; lane < 4; lane++) begin
      lane_release[lane] = cycle + 650 * lane;
    end
    issued = 1;
    next_page = 2;
    while (issued < 20) begin
      if (outstanding.size() + cmd_queue.size() < 8) begin
        found = 0;
        for (int k = 0; k < 12 && !found; k++) begin
          candidate = pool[(next_page + k) % 12];
          if (!page_busy(candidate)) begin
            found = 1;
            next_page = (next_page + k + 1) % 12;
          end
        end
        if (found) begin
          void'(next_for(candidate, issued % 4));
          issued++;
        end else begin
          @(posedge clk);
        end
      end else begin
        @(posedge clk);
      end
    end
    wait_idle();
    figures_on = 0;
    if (u_memory.reads_accepted != reads_before) begin
      fail($sformatf("%0d line reads while every page hit", u_memory.reads_accepted - reads_before));
    end
    for (int lane = 0; lane < 4; lane++) begin
      lane_release[lane] = 0;
    end
    report_figures();

    // idle lanes, then a reload hit and back-pressure on the last beats
    wait_cycles(300);
    probe = -1;
    foreach (pool[i]) begin
      if (probe < 0 && version_of(pool[i]) != 0) begin
        probe = reload(pool[i], 2);
      end
    end
    measure_hit(probe);
    hold_last_count = 2;
    hold_last_cycles = 60;
    found = 0;
    foreach (pool[i]) begin
      if (!found && version_of(pool[i]) == 0 && !page_busy(pool[i])) begin
        void'(evict(pool[i], 3));
        found = 1;
      end
    end
    wait_idle();
    hold_last_count = 0;
    wait_cycles(200);
    void'(next_for(pool[5], 0));
    void'(next_for(pool[10], 1));
    wait_idle();
    print_hit_figure();
    void'(flush());
    wait_idle();
  endtask

  // every error status, locks and request IDs
  task automatic test_conflicts();
    logic [31:0] page_a;
    logic [31:0] page_b;
    logic [31:0] page_c;
    logic [31:0] page_d;
    logic [31:0] page_e;
    logic [31:0] page_f;
    logic [31:0] page_g;
    logic [31:0] page_h;
    logic [31:0] page_i;
    int a;
    int b;
    int b2;
    int c;
    int d;
    int e;
    int f;
    int g;
    int h;
    int x;
    int list [$];
    page_a = page(22'h01234, 12, 0);
    page_b = page(22'h01234, 12, 1);
    page_c = page(22'h02345, 13, 2);
    page_d = page(22'h03456, 14, 3);
    page_e = page(22'h04567, 15, 4);
    page_f = page(22'h05678, 16, 5);
    page_g = page(22'h06789, 17, 6);
    page_h = page(22'h0789a, 18, 7);
    page_i = page(22'h089ab, 19, 4);
    bring_up(4'b0001, 0);

    // order of checks before any nonce is loaded
    a = evict(page_a, 0);
    b = evict(page_b, 3);
    c = reload(page_c, 3);
    wait_idle();
    expect_code(a, NOT_READY);
    expect_code(b, KEY_INVALID);
    expect_code(c, NO_VERSION);

    // sixteen outstanding commands hold cmd_ready low
    status_ready_percent = 0;
    list.delete();
    for (int k = 0; k < 18; k++) begin
      list.push_back(reload(page(22'h03000 + k, 100 + k % 4, k % 8), 0));
    end
    wait_cycles(400);
    if (tracked_count() != 16) begin
      fail($sformatf("%0d commands accepted while every status was held, expected 16", tracked_count()));
    end
    status_ready_percent = 100;
    wait_idle();
    foreach (list[i]) begin
      expect_code(list[i], NO_VERSION);
    end
    list.delete();

    // refused nonce loads
    load_nonce(64'h0);
    reg_check(REG_STATUS);
    if (!model_refused) begin
      fail("bench: zero nonce load not modelled as refused");
    end
    reg_write_checked(REG_STATUS, 32'h0000_0100);
    reg_check(REG_STATUS);
    load_nonce(64'h0000_0002_0000_0100);
    load_nonce(64'h0000_0002_0000_00ff);
    reg_check(REG_STATUS);
    reg_write_checked(REG_STATUS, 32'h0000_0100);
    load_nonce(64'h0000_0002_0000_0100);
    reg_check(REG_STATUS);
    reg_check(REG_NONCE_LO);
    reg_check(REG_NONCE_HI);
    reg_write_checked(REG_STATUS, 32'h0000_0100);
    load_key(1, random_block());
    load_key(2, random_block());

    // locks, duplicate IDs and malformed commands while pages are in flight, statuses taken at random
    status_ready_percent = 50;
    a = evict(page_a, 0);
    b = evict(page_b, 0);
    b2 = evict(page_b, 1);
    wait_started(a);
    wait_input_sent(a, 40);
    list.push_back(evict(page_a, 1));
    list.push_back(reload(page_a, 0));
    x = make_command(OP_EVICT, 0, page_c);
    cmds[slot_of(x)].bits[31:16] = id_of(a);
    issue(x);
    list.push_back(x);
    x = make_command(OP_EVICT, 0, page_c);
    cmds[slot_of(x)].bits[9] = 1;
    issue(x);
    list.push_back(x);
    x = make_command(OP_RELOAD, 0, page_d);
    cmds[slot_of(x)].bits[70] = 1;
    issue(x);
    list.push_back(x);
    x = make_command(0, 0, page_a);
    issue(x);
    list.push_back(x);
    x = make_command(4, 0, page_c);
    issue(x);
    list.push_back(x);
    x = make_command(15, 0, page_c);
    issue(x);
    list.push_back(x);
    x = make_command(OP_FLUSH, 0, 0);
    cmds[slot_of(x)].bits[40] = 1;
    issue(x);
    list.push_back(x);
    x = make_command(OP_FLUSH, 0, 0);
    cmds[slot_of(x)].bits[5:4] = 2;
    issue(x);
    list.push_back(x);
    foreach (list[i]) begin
      wait_final(list[i]);
      expect_code(list[i], i < 2 ? SLOT_LOCKED : MALFORMED);
    end
    expect_code(b2, SLOT_LOCKED);
    status_ready_percent = 100;

    // key slot partly rewritten at dispatch
    reg_write_checked(REG_KEY + 8'h10, $urandom);
    reg_write_checked(REG_KEY + 8'h14, $urandom);
    reg_check(REG_STATUS);
    c = evict(page_c, 1);
    wait_final(c);
    expect_code(c, KEY_INVALID);
    reg_write_checked(REG_KEY + 8'h18, $urandom);
    reg_write_checked(REG_KEY + 8'h1C, $urandom);
    reg_check(REG_STATUS);
    c = evict(page_c, 1);

    // a key rewritten under a page in flight
    d = evict(page_d, 2);
    wait_started(d);
    load_key(2, random_block());
    wait_idle();
    expect_code(a, DONE);
    expect_code(c, DONE);
    expect_code(d, DONE);

    // tag mismatch, replay and a damaged page leave the slots as they were
    x = make_command(OP_RELOAD, 0, page_a);
    cmds[slot_of(x)].corrupt_tag = 1;
    issue(x);
    list.delete();
    list.push_back(x);
    x = make_command(OP_RELOAD, 2, page_b);
    cmds[slot_of(x)].replay = 1;
    cmds[slot_of(x)].replay_nonce = version_of(page_b) - 64'd1;
    issue(x);
    list.push_back(x);
    x = make_command(OP_RELOAD, 1, page_c);
    cmds[slot_of(x)].corrupt_data = 1;
    issue(x);
    list.push_back(x);

    // nonce counter loaded while an eviction is in flight
    e = evict(page_e, 0);
    wait_started(e);
    load_nonce(model_counter + 64'd1000);
    f = evict(page_f, 0);
    wait_idle();
    foreach (list[i]) begin
      expect_code(list[i], TAG_MISMATCH);
    end
    expect_code(f, DONE);
    if (cmds[slot_of(f)].nonce != cmds[slot_of(e)].nonce + 64'd1001) begin
      fail("bench: nonce of the eviction after the load not modelled");
    end

    // the slots kept their nonces
    list.delete();
    list.push_back(reload(page_a, 0));
    list.push_back(reload(page_b, 2));
    list.push_back(reload(page_c, 1));
    foreach (list[i]) begin
      wait_started(list[i]);
    end

    // nonce exhaustion
    load_nonce(64'hffff_ffff_ffff_fffe);
    g = evict(page_g, 0);
    h = evict(page_h, 0);
    wait_started(g);
    wait_final(h);
    expect_code(h, NONCE_EXHAUSTED);
    reg_check(REG_NONCE_LO);
    reg_check(REG_NONCE_HI);
    load_nonce(64'hffff_ffff_ffff_ffff);
    reg_check(REG_STATUS);
    wait_idle();
    foreach (list[i]) begin
      expect_code(list[i], DONE);
    end
    expect_code(g, DONE);
    x = reload(page_a, 0);
    wait_final(x);
    expect_code(x, NO_VERSION);

    // fifteen pages hold their locks while the sixteenth entry probes each page and its odd neighbour
    list.delete();
    for (int k = 0; k < 15; k++) begin
      preload(page(22'h03100 + k, 20 + 2 * k, 2 * (k % 4)), random_version());
      list.push_back(reload(page(22'h03100 + k, 20 + 2 * k, 2 * (k % 4)), k % 3));
    end
    for (int k = 14; k >= 0; k--) begin
      if (!cmds[slot_of(list[k])].started ||
          cmds[slot_of(list[k])].out_seen + 60 < cmds[slot_of(list[k])].out_total) begin
        x = reload(frame_of(list[k]), 0);
        wait_final(x);
        expect_code(x, SLOT_LOCKED);
        x = reload(frame_of(list[k]) | 32'h1, 1);
        wait_final(x);
        expect_code(x, NO_VERSION);
      end
    end
    wait_idle();
    foreach (list[i]) begin
      expect_code(list[i], DONE);
    end

    // a second command for a page whose line is still being fetched for the first; once the first has finished,
    // nothing of the second's lock is left
    preload(page_i, random_version());
    a = reload(page_i, 1);
    b = evict(page_i, 2);
    wait_final(a);
    wait_final(b);
    expect_code(a, DONE);
    expect_code(b, SLOT_LOCKED);
    x = reload(page_i, 0);
    wait_final(x);
    expect_code(x, NO_VERSION);
    void'(flush());
    wait_idle();
  endtask

  bit r3_done = 0;

  task automatic evict_reload_evict(logic [31:0] frame);
    int serial;
    serial = evict(frame, 3);
    wait_final(serial);
    serial = reload(frame, 2);
    wait_final(serial);
    serial = evict(frame, 1);
    wait_final(serial);
    expect_code(serial, DONE);
    r3_done = 1;
  endtask

  // misses, victims and write-backs
  task automatic test_misses();
    int eight_tag;
    logic [31:0] frame;
    int serials [$];
    int set_tags [6];
    logic [31:0] dirty_page [6];
    bit chased [6];
    int chases;
    int b1;
    int b2;
    logic [28:0] line;
    eight_tag = 22'h03a5a;
    set_tags = '{22'h00100, 22'h00101, 22'h00102, 22'h00103, 22'h00104, 22'h00105};
    bring_up(4'hF, 1);
    u_memory.interleave = 1;
    u_memory.latency_min = 1;
    u_memory.latency_max = 40;
    u_memory.ready_percent = 70;

    for (int position = 0; position < 8; position++) begin
      preload(page(eight_tag, 20, position), random_version());
    end
    for (int k = 2; k < 4; k++) begin
      for (int position = 0; position < 8; position++) begin
        preload(page(set_tags[k], 33, position), random_version());
      end
    end

    // one page of its own line through evict, reload and evict
    r3_done = 0;
    fork
      evict_reload_evict(page(22'h00777, 21, 5));
    join_none

    // eight pages of one line from a cold cache share one fetch
    for (int position = 0; position < 8; position++) begin
      serials.push_back(reload(page(eight_tag, 20, position), position % 4));
    end
    foreach (serials[i]) begin
      wait_final(serials[i]);
      expect_code(serials[i], DONE);
    end
    if (u_memory.reads_of({22'(eight_tag), 7'd20}) != 1) begin
      fail($sformatf("line of eight pages read %0d times", u_memory.reads_of({22'(eight_tag), 7'd20})));
    end

    // four lines in one set of two ways, their fills interleaved
    u_memory.latency_min = 30;
    serials.delete();
    for (int k = 0; k < 4; k++) begin
      dirty_page[k] = page(set_tags[k], 33, k < 2 ? 0 : 1);
      serials.push_back(evict(dirty_page[k], k));
      chased[k] = 0;
    end
    foreach (serials[i]) begin
      wait_final(serials[i]);
      expect_code(serials[i], DONE);
    end

    // two more lines push dirty ones out; each write-back is chased by a reload of its changed page
    write_start_log.delete();
    u_memory.latency_min = 1;
    u_memory.latency_max = 3;
    b1 = evict(page(set_tags[4], 33, 0), 0);
    b2 = evict(page(set_tags[5], 33, 0), 1);
    chases = 0;
    while (!cmds[slot_of(b1)].finished || !cmds[slot_of(b2)].finished) begin
      while (write_start_log.size() > 0) begin
        line = write_start_log.pop_front();
        for (int k = 0; k < 4; k++) begin
          if (line == dirty_page[k][31:3] && !chased[k] && !page_busy(dirty_page[k])) begin
            chased[k] = 1;
            chases++;
            void'(reload(dirty_page[k], 3));
          end
        end
      end
      @(posedge clk);
    end
    wait_idle();
    if (chases == 0) begin
      fail("no write-back of a dirty line was seen while new lines filled its set");
    end
    u_memory.latency_max = 40;

    // old lines come back into ways that held others
    serials.delete();
    serials.push_back(reload(page(set_tags[2], 33, 2), 0));
    serials.push_back(reload(page(set_tags[3], 33, 5), 1));
    serials.push_back(evict(page(set_tags[0], 33, 1), 2));
    serials.push_back(evict(page(set_tags[1], 33, 7), 3));
    foreach (serials[i]) begin
      wait_final(serials[i]);
      expect_code(serials[i], DONE);
    end
    while (!r3_done) begin
      @(posedge clk);
    end
    void'(flush());
    wait_idle();
  endtask

  // flush ordering and a reset after it
  task automatic test_flush();
    logic [31:0] page_x;
    logic [31:0] page_y;
    logic [127:0] keys [2];
    int e;
    int f;
    int c;
    int serials [$];
    int reads_before;
    page_x = page(22'h02001, 40, 2);
    page_y = page(22'h02002, 41, 6);
    bring_up(4'b0000, 1);
    keys[0] = random_block();
    keys[1] = random_block();
    load_key(0, keys[0]);
    load_key(1, keys[1]);

    // eviction, a flush right behind it and a command waiting behind the flush
    e = evict(page_x, 0);
    f = flush();
    c = evict(page_y, 1);
    wait_final(c);
    expect_code(e, DONE);
    expect_code(c, DONE);

    // a flush writes the new line; the next finds nothing dirty
    f = flush();
    wait_final(f);
    if (flush_write_beats < 4) begin
      fail($sformatf("flush with a dirty line wrote %0d beats", flush_write_beats));
    end
    f = flush();
    wait_final(f);
    if (flush_write_beats != 0) begin
      fail($sformatf("flush with nothing dirty wrote %0d beats", flush_write_beats));
    end

    // reset after the flush, as a host does, then reload both pages
    wait_cycles(20);
    pulse_resets(1, 0);
    wait_tag_clear();
    load_key(0, keys[0]);
    load_key(1, keys[1]);
    load_nonce({32'h0000_0100, $urandom});
    reads_before = u_memory.reads_of(page_x[31:3]);
    serials.push_back(reload(page_x, 0));
    serials.push_back(reload(page_y, 1));
    foreach (serials[i]) begin
      wait_final(serials[i]);
      expect_code(serials[i], DONE);
    end
    if (u_memory.reads_of(page_x[31:3]) != reads_before + 1) begin
      fail("reload after the tag clear did not read its line");
    end

    // the cleared slots go out under write-back back-pressure
    u_memory.ready_percent = 30;
    f = flush();
    wait_final(f);
    u_memory.ready_percent = 100;

    // dirty lines in several sets, and commands queued behind the flush
    serials.delete();
    for (int k = 0; k < 4; k++) begin
      serials.push_back(evict(page(22'h02100 + k, 60 + 2 * k, k), k % 2));
    end
    wait_idle();
    reads_before = u_memory.reads_accepted;
    f = flush();
    for (int k = 0; k < 3; k++) begin
      serials.push_back(reload(page(22'h02100 + k, 60 + 2 * k, k), k % 2));
    end
    wait_final(f);
    wait_idle();
    foreach (serials[i]) begin
      expect_code(serials[i], DONE);
    end
    if (u_memory.reads_accepted != reads_before) begin
      fail("lines read again after a flush, which keeps them valid");
    end
    void'(flush());
    wait_idle();
  endtask

  // a flush accepted at S+1, between the edge S at which the final status of the command before it is first valid
  // and the edge S+2 that accepts it; cmd_ready is low from S+2 through the edge that accepts the flush's DONE, and
  // a second flush offered from S+3 is taken only after that DONE
  task automatic test_flush_after_status();
    localparam int LIMIT = 2000;
    logic [31:0] frame;
    int primer;
    int probe;
    int first;
    int second;
    int reads_before;
    int waited;
    int high_edges;
    longint first_high;
    longint valid_edge;
    longint done_edge;
    frame = page(22'h03800, 30, 5);
    bring_up(4'hF, 1);

    // line cached, slot zero
    primer = reload(frame, 0);
    wait_final(primer);
    expect_code(primer, NO_VERSION);

    // the probe is the only command outstanding, so it takes entry 0
    status_ready_percent = 0;
    reads_before = u_memory.reads_accepted;
    sampling = 1;
    probe = reload(frame, 1);
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      if (waited > LIMIT) begin
        fail($sformatf("no status for %s after %0d cycles", describe(probe), LIMIT));
        finish_run();
      end
    end while (!(status_valid && status_data[3:0] == 4'(NO_VERSION) && status_data[31:16] == id_of(probe)));
    valid_edge = cycle + 1;

    // flush at S+1, status_ready from S+2, second flush offered from S+3
    first = make_command(OP_FLUSH, 0, 0);
    accept_at(first, valid_edge + 1);
    @(posedge clk);
    status_ready_percent = 100;
    second = make_command(OP_FLUSH, 0, 0);
    accept_at(second, valid_edge + 3);

    waited = 0;
    while ((!cmds[slot_of(first)].finished || !cmds[slot_of(second)].finished) && waited <= LIMIT) begin
      @(posedge clk);
      waited++;
    end
    @(negedge clk);
    sampling = 0;

    // the edges are as planned
    if (!samples.exists(valid_edge) || samples[valid_edge].status_ready) begin
      fail("bench: status_ready was not low at S");
    end
    if (cmds[slot_of(first)].accept_cycle != valid_edge + 1) begin
      fail($sformatf("bench: flush id %h accepted at edge %0d, wanted %0d (S+1)", id_of(first),
                     cmds[slot_of(first)].accept_cycle, valid_edge + 1));
    end
    if (!cmds[slot_of(probe)].finished || cmds[slot_of(probe)].final_cycle != valid_edge + 2) begin
      fail($sformatf("bench: NO_VERSION of %s not accepted at S+2", describe(probe)));
    end
    if (u_memory.reads_accepted != reads_before) begin
      fail($sformatf("bench: %s missed", describe(probe)));
    end
    if (!samples.exists(valid_edge + 3) || !samples[valid_edge + 3].cmd_valid) begin
      fail($sformatf("bench: flush id %h not offered at S+3", id_of(second)));
    end
    expect_code(probe, NO_VERSION);

    // cmd_ready from the edge after the flush's acceptance through the edge that accepts its DONE
    done_edge = cmds[slot_of(first)].finished ? cmds[slot_of(first)].final_cycle : cycle;
    high_edges = 0;
    first_high = -1;
    for (longint k = valid_edge + 2; k <= done_edge; k++) begin
      if (samples.exists(k) && samples[k].cmd_ready) begin
        high_edges++;
        if (first_high < 0) begin
          first_high = k;
        end
      end
    end
    if (high_edges > 0) begin
      fail($sformatf("cmd_ready high at %0d edges from S+2 to S+%0d while flush id %h was outstanding, first at S+%0d",
                     high_edges, done_edge - valid_edge, id_of(first), first_high - valid_edge));
    end
    samples.delete();

    // both flushes end with DONE, the second accepted after the first's DONE
    if (!cmds[slot_of(first)].finished) begin
      fail($sformatf("flush id %h: no DONE within %0d cycles", id_of(first), LIMIT));
    end else begin
      expect_code(first, DONE);
      if (cmds[slot_of(second)].accepted && cmds[slot_of(second)].accept_cycle <= done_edge) begin
        fail($sformatf("flush id %h accepted at S+%0d, before the DONE of flush id %h was accepted at S+%0d",
                       id_of(second), cmds[slot_of(second)].accept_cycle - valid_edge, id_of(first),
                       done_edge - valid_edge));
      end
    end
    if (!cmds[slot_of(second)].finished) begin
      fail($sformatf("flush id %h: no DONE within %0d cycles (accepted %0d)", id_of(second), LIMIT,
                     cmds[slot_of(second)].accepted));
    end else begin
      expect_code(second, DONE);
    end

    // stop here rather than wait for a flush that may never end
    if (errors > 0) begin
      finish_run();
      return;
    end
    note($sformatf("NO_VERSION valid at edge %0d (S), flush id %h accepted at S+1 and done at S+%0d, flush id %h %s",
                   valid_edge, id_of(first), done_edge - valid_edge, id_of(second),
                   $sformatf("accepted at S+%0d and done at S+%0d", cmds[slot_of(second)].accept_cycle - valid_edge,
                             cmds[slot_of(second)].final_cycle - valid_edge)));
  endtask

  // a MALFORMED status left waiting at the status port holds back no flush: the flush behind it writes back six
  // dirty lines before the status is taken
  task automatic test_flush_malformed();
    localparam int LINES = 6;
    localparam int LIMIT = 1000;
    int evictions [$];
    logic [28:0] lines [$];
    logic [31:0] frame;
    int malformed;
    int flusher;
    int waited;
    longint first_beat;
    int missing;
    bit started;
    bring_up(4'hF, 1);

    // six dirty lines, every status taken
    for (int k = 0; k < LINES; k++) begin
      frame = page(22'h03900 + k, 90 + k, k);
      lines.push_back(frame[31:3]);
      evictions.push_back(evict(frame, k % 4));
    end
    foreach (evictions[i]) begin
      wait_final(evictions[i]);
      expect_code(evictions[i], DONE);
    end

    // statuses held, then an eviction with reserved bit 6 set and a flush
    status_ready_percent = 0;
    write_start_log.delete();
    malformed = make_command(OP_EVICT, 0, page(22'h03a00, 97, 1));
    cmds[slot_of(malformed)].bits[6] = 1;
    issue(malformed);
    flusher = flush();
    waited = 0;
    while (!cmds[slot_of(flusher)].accepted) begin
      @(posedge clk);
      waited++;
      if (waited > LIMIT) begin
        fail($sformatf("flush id %h not accepted within %0d cycles", id_of(flusher), LIMIT));
        finish_run();
      end
    end
    expect_code(malformed, MALFORMED);

    // write-backs while the MALFORMED status waits
    waited = 0;
    first_beat = -1;
    while (flush_write_beats < 4 * LINES && waited < LIMIT) begin
      @(posedge clk);
      waited++;
      if (first_beat < 0 && flush_write_beats > 0) begin
        first_beat = cycle;
      end
    end
    @(negedge clk);
    if (cmds[slot_of(malformed)].finished || !status_valid || status_data[3:0] != 4'(MALFORMED) ||
        status_data[31:16] != id_of(malformed)) begin
      fail($sformatf("bench: MALFORMED status of id %h not waiting at the status port", id_of(malformed)));
    end
    missing = 0;
    foreach (lines[i]) begin
      started = 0;
      foreach (write_start_log[j]) begin
        if (write_start_log[j] == lines[i]) begin
          started = 1;
        end
      end
      if (!started) begin
        missing++;
      end
    end
    if (missing > 0) begin
      fail($sformatf("write-back of %0d of %0d dirty lines not started within %0d cycles of flush id %h, %s %h waiting",
                     missing, LINES, LIMIT, id_of(flusher), "with the MALFORMED status of id", id_of(malformed)));
    end
    if (flush_write_beats != 4 * LINES) begin
      fail($sformatf("flush id %h: %0d of %0d write-back beats within %0d cycles, %s %h waiting", id_of(flusher),
                     flush_write_beats, 4 * LINES, LIMIT, "with the MALFORMED status of id", id_of(malformed)));
    end
    if (first_beat >= 0) begin
      note($sformatf("first write-back beat %0d cycles after flush id %h was accepted",
                     first_beat - cmds[slot_of(flusher)].accept_cycle, id_of(flusher)));
    end

    // statuses released
    status_ready_percent = 100;
    wait_final(malformed, LIMIT);
    wait_final(flusher, 4 * LIMIT);
    expect_code(flusher, DONE);
    if (flush_write_beats != 4 * LINES) begin
      fail($sformatf("flush id %h wrote %0d beats for %0d dirty lines", id_of(flusher), flush_write_beats, LINES));
    end
  endtask

  // random ready on every output and gaps on every input
  task automatic test_backpressure();
    logic [31:0] pool [10];
    int issued;
    logic [31:0] candidate;
    bit found;
    int x;
    int quick;
    int dispatched;
    int follower;
    quick = 0;
    bring_up(4'hF, 1);

    // after a long stall of page_out every lane has beats waiting, and the arbiter takes one from each in turn
    for (int k = 0; k < 4; k++) begin
      pool[k] = page(22'h01600 + k, 110 + k, k);
      void'(evict(pool[k], k));
    end
    for (int k = 0; k < 4; k++) begin
      while (cmds[slot_of(next_serial - 4 + k)].out_seen < 40) begin
        @(posedge clk);
      end
    end
    output_ready_percent = 0;
    wait_cycles(80);
    rotation_ids.delete();
    rotation_wanted = 8;
    output_ready_percent = 100;
    while (rotation_ids.size() < 8) begin
      @(posedge clk);
    end
    for (int k = 0; k < 8; k++) begin
      for (int j = 1; j < 4; j++) begin
        if (k + j < 8 && rotation_ids[k] == rotation_ids[k + j]) begin
          fail($sformatf("page_out after a stall: id %h again after %0d beats, not round robin", rotation_ids[k], j));
        end
      end
    end
    rotation_wanted = 0;
    wait_idle();

    // a STARTED arrives while a final status waits for status_ready, and the command accepted into the entry that
    // the final status frees is still outstanding when the STARTED is taken
    status_ready_percent = 0;
    x = make_command(OP_EVICT, 0, pool[0]);
    cmds[slot_of(x)].bits[12] = 1;
    issue(x);
    dispatched = next_for(pool[1], 1);
    wait_cycles(40);
    release_statuses(1);
    if (!cmds[slot_of(x)].finished || cmds[slot_of(dispatched)].started) begin
      fail("bench: the malformed command's status was not the one waiting ahead of the STARTED");
    end
    follower = next_for(pool[2], 2);
    while (!cmds[slot_of(follower)].accepted) begin
      @(posedge clk);
    end
    wait_cycles(10);
    status_ready_percent = 100;
    void'(next_for(pool[3], 3));
    wait_idle();

    status_ready_percent = 60;
    output_ready_percent = 50;
    cmd_gap_percent = 30;
    input_gap_percent = 30;
    u_memory.ready_percent = 45;
    u_memory.fill_gap_percent = 30;
    u_memory.latency_max = 30;
    for (int i = 0; i < 10; i++) begin
      pool[i] = page(22'h01500 + i / 2, 90 + i / 4, i % 8);
      if (i % 3 == 0) begin
        preload(pool[i], random_version());
      end
    end
    issued = 0;
    while (issued < 16) begin
      if (outstanding.size() + cmd_queue.size() < 6) begin
        found = 0;
        for (int k = 0; k < 10 && !found; k++) begin
          candidate = pool[$urandom_range(9)];
          found = !page_busy(candidate);
        end
        if (found) begin
          void'(next_for(candidate, $urandom_range(3)));
          issued++;
        end
      end

      // statuses that end at once, among the pages
      if ($urandom_range(99) < 40 && cmd_queue.size() < 3 && quick < 40) begin
        x = make_command(OP_EVICT, 0, page(22'h01700, 5, 0));
        cmds[slot_of(x)].bits[6 + $urandom_range(9)] = 1;
        issue(x);
        void'(reload(page(22'h01800 + quick, 7, quick % 8), quick % 4));
        quick++;
        foreach (outstanding[i]) begin
          if (x >= 0 && cmds[slot_of(outstanding[i])].started && opcode_of(outstanding[i]) == OP_RELOAD &&
              cmds[slot_of(outstanding[i])].out_seen + 40 < cmds[slot_of(outstanding[i])].out_total) begin
            void'(reload(frame_of(outstanding[i]), 0));
            x = -1;
          end
        end
      end
      wait_cycles(1 + $urandom_range(200));
    end
    wait_idle();
    void'(flush());
    wait_idle();
  endtask

  // registers
  task automatic test_regport();
    logic [31:0] rdata;
    bit error;
    bit completed;
    logic [7:0] unmapped [8];
    int e;
    unmapped = '{8'h14, 8'h20, 8'h3C, 8'h80, 8'hC4, 8'hFC, 8'h06, 8'h41};
    wait_tag_clear();
    reg_check(REG_ID);
    reg_check(REG_STATUS);
    reg_check(REG_NONCE_LO);
    reg_check(REG_NONCE_HI);
    reg_check(REG_DROPPED);

    // key words: valid only with all four written, never readable
    for (int word = 0; word < 4; word++) begin
      reg_write_checked(REG_KEY + 8'(4 * word), $urandom);
      reg_check(REG_STATUS);
    end
    for (int address = 8'h40; address < 8'h80; address += 4) begin
      reg_check(8'(address));
    end
    reg_write_checked(REG_KEY + 8'h08, $urandom);
    reg_check(REG_STATUS);
    reg_write_checked(REG_KEY + 8'h00, $urandom);
    reg_write_checked(REG_KEY + 8'h04, $urandom);
    reg_check(REG_STATUS);
    reg_write_checked(REG_KEY + 8'h0C, $urandom);
    reg_check(REG_STATUS);
    for (int k = 1; k < 4; k++) begin
      load_key(k, random_block());
    end
    reg_check(REG_STATUS);

    // nonce counter
    load_nonce(64'h0000_0003_8000_0000);
    reg_check(REG_STATUS);
    reg_check(REG_NONCE_LO);
    reg_check(REG_NONCE_HI);
    load_nonce(64'h0000_0003_7fff_ffff);
    reg_check(REG_STATUS);
    reg_write_checked(REG_STATUS, 32'hffff_feff);
    reg_check(REG_STATUS);
    reg_write_checked(REG_STATUS, 32'h0000_0100);
    reg_check(REG_STATUS);
    load_nonce(64'h0000_0004_0000_0000);
    reg_check(REG_NONCE_LO);
    reg_check(REG_NONCE_HI);

    // unmapped addresses answer with an error and change nothing
    foreach (unmapped[i]) begin
      reg_write_checked(unmapped[i], 32'hffff_ffff);
      reg_check(unmapped[i]);
    end
    reg_check(REG_STATUS);
    reg_check(REG_NONCE_LO);
    reg_check(REG_NONCE_HI);

    // writes to read-only registers are ignored without an error
    reg_write_checked(REG_ID, 32'h1234_5678);
    reg_check(REG_ID);

    // beats for no job
    for (int i = 0; i < 5; i++) begin
      loose_beats.push_back('{16'hfffe, random_block()});
    end
    while (loose_beats.size() > 0) begin
      @(posedge clk);
    end
    wait_cycles(10);
    reg_check(REG_DROPPED);
    reg_write_checked(REG_DROPPED, 32'h0);
    reg_check(REG_DROPPED);

    // strays among a page's beats, and beats after its input is complete
    e = evict(page(22'h00abc, 3, 3), 1);
    wait_started(e);
    wait_input_sent(e, 20);
    for (int i = 0; i < 3; i++) begin
      loose_beats.push_back('{16'hfffd, random_block()});
    end
    wait_input_sent(e, 256);
    for (int i = 0; i < 2; i++) begin
      loose_beats.push_back('{id_of(e), random_block()});
    end
    for (int i = 0; i < 6; i++) begin
      reg_check(REG_STATUS);
    end
    wait_final(e);
    wait_cycles(10);
    reg_check(REG_DROPPED);
    reg_check(REG_NONCE_LO);
    reg_check(REG_NONCE_HI);
  endtask

  // rst_n while a fill, a write-back or pages are under way
  task automatic test_reset_traffic();
    int tag_a;
    int tag_b;
    int serial;
    int waited;
    int serials [$];
    logic [31:0] frame;
    logic [63:0] written;
    logic [31:0] rdata;
    bit error;
    bit completed;
    int reads_before;
    tag_a = 22'h00aa0;
    tag_b = 22'h00bb0;
    wait_tag_clear();
    for (int line = 0; line < 5; line++) begin
      for (int position = 0; position < 8; position++) begin
        preload(page(tag_a + line, 40 + line, position), position % 2 == 0 ? random_version() : 64'h0);
        preload(page(tag_b + line, 40 + line, position), position % 2 == 1 ? random_version() : 64'h0);
      end
    end

    // cut a fill before its first beat and after each beat; memory forgets the read, and the block must not
    // install the beats that it holds; keys are not loaded, so a reload shows only whether its slot is zero
    for (int cut = 0; cut < 5; cut++) begin
      reads_before = u_memory.reads_accepted;
      if (cut == 0) begin
        u_memory.fill_stopped = 1;
      end else begin
        u_memory.stop_fill_after_beat = cut - 1;
      end
      serial = reload(page(tag_a + cut, 40 + cut, 0), 0);
      waited = 0;
      while (cut == 0 ? u_memory.reads_accepted == reads_before : !u_memory.fill_stopped) begin
        @(posedge clk);
        waited++;
        if (waited > 2000) begin
          fail($sformatf("no fill of line %h", page(tag_a + cut, 40 + cut, 0) >> 3));
          finish_run();
        end
      end
      wait_cycles($urandom_range(3));
      assert_resets(1, 0);
      wait_cycles(MID_RESET_CYCLES);
      serial = reload(page(tag_b + cut, 40 + cut, 0), 0);
      #(MIN_RESET_NS - MID_RESET_CYCLES * period_ns);
      release_resets(1, 0);
      u_memory.fill_stopped = 0;
      wait_idle();
      for (int position = 0; position < 8; position++) begin
        void'(reload(page(tag_b + cut, 40 + cut, position), 0));
        void'(reload(page(tag_a + cut, 40 + cut, position), 1));
      end
      wait_idle();
    end

    // cut a flush's write-back after each of its beats
    for (int beat = 0; beat < 4; beat++) begin
      wait_tag_clear();
      load_key(0, random_block());
      load_nonce({32'h0000_0010, $urandom});
      frame = page(22'h00c00 + beat, 50 + beat, 1);
      serial = evict(frame, 0);
      wait_final(serial);
      expect_code(serial, DONE);
      written = cmds[slot_of(serial)].nonce;
      u_memory.stop_write_after_beat = beat;
      void'(flush());
      waited = 0;
      while (!u_memory.hold_requests) begin
        @(posedge clk);
        waited++;
        if (waited > 2000) begin
          fail("flush wrote nothing back");
          finish_run();
        end
      end
      wait_cycles($urandom_range(3));
      assert_resets(1, 0);
      wait_cycles(MID_RESET_CYCLES);
      serial = reload(frame, 0);
      #(MIN_RESET_NS - MID_RESET_CYCLES * period_ns);
      release_resets(1, 0);
      u_memory.hold_requests = 0;
      wait_idle();
      expect_code(serial, beat == 3 ? KEY_INVALID : NO_VERSION);
      if (u_memory.peek(frame[31:3], int'(frame[2:0])) != (beat == 3 ? written : 64'h0)) begin
        fail($sformatf("memory holds %h after a write-back cut after beat %0d",
                       u_memory.peek(frame[31:3], int'(frame[2:0])), beat));
      end
    end

    // pages cut in the middle
    wait_tag_clear();
    load_key(0, random_block());
    load_key(1, random_block());
    load_nonce({32'h0000_0020, $urandom});
    serials.delete();
    serials.push_back(evict(page(22'h00d00, 70, 0), 0));
    serials.push_back(evict(page(22'h00d01, 71, 1), 1));
    serials.push_back(reload(page(tag_a, 40, 2), 0));
    serials.push_back(reload(page(tag_a, 40, 4), 1));
    foreach (serials[i]) begin
      wait_input_sent(serials[i], 60 + 20 * i);
    end
    assert_resets(1, 0);
    wait_cycles(MID_RESET_CYCLES);
    serial = flush();
    #(MIN_RESET_NS - MID_RESET_CYCLES * period_ns);
    release_resets(1, 0);
    wait_idle();

    // the lanes work after it
    wait_tag_clear();
    load_key(0, random_block());
    load_nonce({32'h0000_0030, $urandom});
    serials.delete();
    serials.push_back(evict(page(22'h00d00, 70, 0), 0));
    serials.push_back(reload(page(tag_a, 40, 2), 0));
    serials.push_back(reload(page(tag_a, 40, 6), 0));
    serials.push_back(evict(page(22'h00d02, 72, 2), 0));

    // cfg_rst_n alone under traffic with a register read in flight; the pages go on
    wait_input_sent(serials[0], 30);
    fork
      reg_access(0, REG_STATUS, 0, rdata, error, completed);
      begin
        #(25.0 + $urandom_range(9));
        pulse_resets(0, 1);
      end
    join
    reg_access(0, REG_ID, 0, rdata, error, completed);
    if (!completed || error || rdata != ID_VALUE) begin
      fail($sformatf("first access after cfg_rst_n: completed %0d err %0d data %h", completed, error, rdata));
    end
    foreach (serials[i]) begin
      wait_final(serials[i]);
      expect_code(serials[i], DONE);
    end

    // both resets under traffic
    serials.delete();
    serials.push_back(evict(page(22'h00d03, 73, 3), 0));
    serials.push_back(evict(page(22'h00d04, 74, 4), 0));
    wait_input_sent(serials[1], 50);
    fork
      reg_access(0, REG_NONCE_LO, 0, rdata, error, completed);
      begin
        #(15.0 + $urandom_range(9));
        assert_resets(1, 1);
        wait_cycles(MID_RESET_CYCLES);
        serial = evict(page(22'h00d03, 73, 3), 0);
        #(MIN_RESET_NS - MID_RESET_CYCLES * period_ns);
        release_resets(1, 1);
      end
    join
    reg_access(0, REG_ID, 0, rdata, error, completed);
    if (!completed || (!error && rdata != ID_VALUE)) begin
      fail($sformatf("first access after both resets: completed %0d err %0d data %h", completed, error, rdata));
    end
    wait_final(serial);
    expect_code(serial, KEY_INVALID);
    wait_tag_clear();
    void'(flush());
    wait_idle();
  endtask

  // each reset in each cycle of a register transfer
  task automatic test_reset_regport();
    logic [31:0] rdata;
    logic [31:0] probe_data;
    bit error;
    bit completed;
    bit probe_error;
    bit probe_completed;
    bit access_done;
    bit write;
    bit clk_domain;
    bit cfg_domain;
    logic [63:0] counter_before;
    logic [63:0] written;
    real delay_ns;
    wait_tag_clear();
    for (int kind = 0; kind < 3; kind++) begin
      clk_domain = kind != 0;
      cfg_domain = kind != 1;
      for (int offset = 0; offset < 10; offset++) begin
        if (!model_loaded) begin
          wait_tag_clear();
          load_nonce({32'h0000_0040, $urandom});
        end
        counter_before = model_counter;
        write = offset % 2 == 0;
        written = counter_before + 64'h0000_0001_0000_0000;
        if (write) begin
          reg_write_checked(REG_NONCE_LO, written[31:0]);
        end
        delay_ns = 10.0 * offset + $urandom_range(9) + 0.5;
        access_done = 0;
        fork
          begin
            reg_access(write, write ? REG_NONCE_HI : REG_NONCE_LO, written[63:32], rdata, error, completed);
            access_done = 1;
          end
          begin
            wait (reg_req);
            #(delay_ns);
            assert_resets(clk_domain, cfg_domain);
            if (clk_domain) begin
              wait_cycles(MID_RESET_CYCLES);
              void'(flush());
              #(MIN_RESET_NS - MID_RESET_CYCLES * period_ns);
            end else begin
              #40.0;
            end
            release_resets(clk_domain, cfg_domain);
            wait (access_done);
            reg_access(0, REG_ID, 0, probe_data, probe_error, probe_completed);
            if (!probe_completed || (probe_error && !clk_domain) || (!probe_error && probe_data != ID_VALUE)) begin
              fail($sformatf("first access after reset: completed %0d err %0d data %h", probe_completed,
                             probe_error, probe_data));
            end
          end
        join

        if (verbose) begin
          note($sformatf("reset kind %0d at %0.1f ns into a %s: completed %0d err %0d data %h, probe err %0d", kind,
                         delay_ns, write ? "write" : "read", completed, error, rdata, probe_error));
        end
        if (!cfg_domain && !completed) begin
          fail("register access hung across rst_n");
        end
        if (completed && !error && !write && !clk_domain && rdata != counter_before[31:0]) begin
          fail($sformatf("NONCE_LO read %h across cfg_rst_n, expected %h", rdata, counter_before[31:0]));
        end
        if (completed && !error && !write && clk_domain && rdata != counter_before[31:0]) begin
          fail($sformatf("NONCE_LO read %h across rst_n, expected %h", rdata, counter_before[31:0]));
        end

        // a write cut by cfg_rst_n alone may or may not have landed
        if (!clk_domain && write) begin
          if (completed && !error) begin
            model_register_write(REG_NONCE_HI, written[63:32]);
          end else if (!completed) begin
            reg_access(0, REG_NONCE_HI, 0, rdata, error, completed);
            if (rdata == written[63:32]) begin
              model_register_write(REG_NONCE_HI, written[63:32]);
            end
          end
        end
        wait_idle();
        if (clk_domain) begin
          wait_tag_clear();
        end
        reg_check(REG_STATUS);
        reg_check(REG_NONCE_LO);
        reg_check(REG_NONCE_HI);
      end
    end

    // cfg_rst_n ends while rst_n is still held, so the first access ends with an error
    wait_tag_clear();
    assert_resets(1, 1);
    #40.0;
    release_resets(0, 1);
    reg_access(0, REG_ID, 0, rdata, error, completed);
    if (!completed || !error) begin
      fail($sformatf("access while only rst_n is held: completed %0d err %0d", completed, error));
    end
    if (rst_n) begin
      fail("bench: rst_n ended before the access did");
    end
    release_resets(1, 0);

    // rst_n ends first, cfg_rst_n a little later
    wait_tag_clear();
    assert_resets(1, 1);
    #40.0;
    release_resets(1, 0);
    #(20.0 + $urandom_range(40));
    release_resets(0, 1);
    reg_access(0, REG_ID, 0, rdata, error, completed);
    if (!completed || (!error && rdata != ID_VALUE)) begin
      fail($sformatf("first access after staggered resets: completed %0d err %0d data %h", completed, error, rdata));
    end
    wait_tag_clear();
    reg_check(REG_ID);

    // an access during a long rst_n ends with an error, never hangs
    load_nonce(model_counter + 64'd5);
    reg_write_checked(REG_NONCE_LO, 32'h0000_0001);
    assert_resets(1, 0);
    #100.0;
    reg_access(0, REG_ID, 0, rdata, error, completed);
    if (!completed || !error) begin
      fail($sformatf("read during rst_n: completed %0d err %0d", completed, error));
    end
    reg_access(1, REG_NONCE_HI, 32'h0000_0077, rdata, error, completed);
    if (!completed || !error) begin
      fail($sformatf("write during rst_n: completed %0d err %0d", completed, error));
    end
    if (!rst_n) begin
      release_resets(1, 0);
    end
    wait_tag_clear();
    reg_check(REG_STATUS);
    reg_check(REG_NONCE_HI);
  endtask

  // every port in the first cycle after each reset ends: a command, a page-in beat and a fill beat that answers no
  // read are presented with the release, every ready is high, and a register read is raised at the next falling
  // edge of cfg_clk; the release is placed at four offsets from cfg_clk
  task automatic present_first(int serial, logic [28:0] stray_line);
    cmd_queue.push_front(serial);
    cmd_serial = serial;
    cmd_data = cmds[slot_of(serial)].bits;
    cmd_valid = 1;
    loose_beats.push_front('{16'hfff0, random_block()});
    page_in_valid = 1;
    page_in_id = loose_beats[0].id;
    page_in_data = loose_beats[0].data;
    input_serial = -1;
    loose_taken_cycle = -1;
    u_memory.present_stray(stray_line, 2'd0, {2{random_version()}});
  endtask

  task automatic test_reset_first_access();
    logic [31:0] rdata;
    bit error;
    bit completed;
    bit clk_domain;
    bit cfg_domain;
    int serial;
    int taken [3];
    longint first_edge;
    realtime requested;
    realtime ahead;
    logic [28:0] stray_line;
    logic [31:0] frame;
    wait_tag_clear();
    for (int kind = 0; kind < 3; kind++) begin
      clk_domain = kind != 1;
      cfg_domain = kind != 0;
      for (int phase = 0; phase < 4; phase++) begin
        stray_line = {22'h02700 + 22'(kind), 7'(10 + phase)};
        frame = {stray_line, 3'd4};
        serial = make_command(OP_RELOAD, 3, frame);
        wait_idle();
        assert_resets(clk_domain, cfg_domain);
        #(MIN_RESET_NS);

        // the pin rises 200 ps before a clk edge and a set distance before the next cfg_clk edge
        do begin
          @(negedge clk);
          ahead = edge_after($realtime + 0.3, CFG_FIRST_EDGE, CFG_PERIOD) - ($realtime + 0.3);
        end while (ahead < 2.5 * phase + 0.5 || ahead >= 2.5 * phase + 1.5);
        #0.3;
        release_resets(clk_domain, cfg_domain);
        present_first(serial, stray_line);
        first_edge = cycle;
        fork
          begin
            reg_access(0, REG_ID, 0, rdata, error, completed);
            requested = request_time;
          end
        join_none

        // each transfer, counted in edges from the release
        while (loose_taken_cycle < 0 || u_memory.stray_taken_cycle < 0 || !cmds[slot_of(serial)].accepted) begin
          @(posedge clk);
          if (cycle - first_edge > CMD_READY_EDGE + 20) begin
            fail($sformatf("after %s: page-in %0d, fill %0d, command %0d still waiting",
                           kind == 0 ? "rst_n" : kind == 1 ? "cfg_rst_n" : "both resets", loose_taken_cycle,
                           u_memory.stray_taken_cycle, cmds[slot_of(serial)].accepted));
            finish_run();
          end
        end
        taken[0] = int'(cmds[slot_of(serial)].accept_cycle - first_edge);
        taken[1] = int'(loose_taken_cycle - first_edge);
        taken[2] = int'(u_memory.stray_taken_cycle - first_edge);
        if (clk_domain) begin
          if (taken[0] != CMD_READY_EDGE + 1 + edge_shift || taken[1] != LEAVE_EDGE + 1 + edge_shift ||
              taken[2] != LEAVE_EDGE + 1 + edge_shift) begin
            fail($sformatf("first transfers after rst_n at edges %0d (command), %0d (page-in), %0d (fill)", taken[0],
                           taken[1], taken[2]));
          end
        end else if (taken[0] != 1 + edge_shift || taken[1] != 1 + edge_shift || taken[2] != 1 + edge_shift) begin
          fail($sformatf("first transfers after cfg_rst_n at edges %0d (command), %0d (page-in), %0d (fill)", taken[0],
                         taken[1], taken[2]));
        end

        wait (!reg_port_busy);
        check_refusal("first register read after the reset", requested, completed, error, rdata, ID_VALUE);
        if (verbose) begin
          note($sformatf("kind %0d phase %0d: command at edge %0d, page-in and fill at %0d and %0d, read err %0d",
                         kind, phase, taken[0], taken[1], taken[2], error));
        end

        // the stray beat was dropped, so the page of its line still reads as memory holds it
        wait_final(serial);
        expect_code(serial, NO_VERSION);
        reg_check(REG_DROPPED);
      end
    end
  endtask

  // a reset asserted in each clk cycle of one register transfer, from the rise of reg_req until the acknowledge
  // has fallen, for one reset or both; the transfer is a load of NONCE_HI or a read of NONCE_LO in turn
  task automatic test_reset_handshake();
    logic [31:0] rdata;
    logic [31:0] probe_data;
    bit error;
    bit completed;
    bit probe_error;
    bit probe_completed;
    bit access_done;
    bit write;
    bit clk_domain;
    bit cfg_domain;
    string which;
    realtime started;
    realtime span;
    realtime probed;
    logic [63:0] counter_before;
    logic [63:0] written;
    which = "both";
    void'($value$plusargs("reset=%s", which));
    clk_domain = which != "cfg";
    cfg_domain = which != "clk";
    wait_tag_clear();
    load_nonce({32'h0000_0040, $urandom});

    // one transfer undisturbed gives the span to sweep
    fork
      reg_check(REG_NONCE_LO);
      begin
        wait (reg_req);
        started = $realtime;
        wait (!reg_req);
        wait (!reg_ack);
        span = $realtime - started;
      end
    join
    note($sformatf("register transfer from reg_req to the fall of reg_ack: %0.1f ns", span));

    for (int offset = 0; offset < int'(span) + 10; offset++) begin
      if (!model_loaded) begin
        wait_tag_clear();
        load_nonce({32'h0000_0040, $urandom});
      end
      counter_before = model_counter;
      write = offset % 2 == 0;
      written = counter_before + 64'h0000_0001_0000_0000;
      if (write) begin
        reg_write_checked(REG_NONCE_LO, written[31:0]);
      end
      access_done = 0;
      fork
        begin
          reg_access(write, write ? REG_NONCE_HI : REG_NONCE_LO, written[63:32], rdata, error, completed);
          access_done = 1;
        end
        begin
          wait (reg_req);
          #(offset + 0.3);
          pulse_resets(clk_domain, cfg_domain, reset_ns);
          wait (access_done);
          reg_access(0, REG_ID, 0, probe_data, probe_error, probe_completed);
          probed = request_time;
        end
      join

      // a reset of clk alone never leaves the access hanging, and a read that completes gives the value before it
      if (!cfg_domain && !completed) begin
        fail($sformatf("register access hung across rst_n asserted %0d ns into it", offset));
      end
      if (completed && !error && !write && rdata != counter_before[31:0]) begin
        fail($sformatf("NONCE_LO read %h across a reset %0d ns into it, expected %h", rdata, offset,
                       counter_before[31:0]));
      end
      check_refusal($sformatf("register read after a reset %0d ns into a transfer", offset), probed, probe_completed,
                    probe_error, probe_data, ID_VALUE);

      // a load cut by cfg_rst_n alone lands once or not at all; landing twice would refuse the second
      if (verbose) begin
        note($sformatf("%s %0d ns into a %s: completed %0d err %0d, next read err %0d", which, offset,
                       write ? "load" : "read", completed, error, probe_error));
      end
      if (!clk_domain && write) begin
        if (completed && !error) begin
          model_register_write(REG_NONCE_HI, written[63:32]);
        end else begin
          reg_access(0, REG_NONCE_HI, 0, rdata, error, completed);
          if (rdata == written[63:32]) begin
            model_register_write(REG_NONCE_HI, written[63:32]);
          end
        end
      end
      if (clk_domain) begin
        wait_tag_clear();
      end
      reg_check(REG_STATUS);
      reg_check(REG_NONCE_LO);
      reg_check(REG_NONCE_HI);
    end
  endtask

  // resets at the minimum length from the state the block came up in, then each alone and both together under
  // traffic with a register access in flight
  task automatic test_reset_minimum();
    int serials [$];
    logic [31:0] rdata;
    bit error;
    bit completed;
    bit clk_domain;
    bit cfg_domain;
    bit write;
    logic [63:0] written;
    bring_up(4'hF, 1);
    reg_check(REG_DROPPED);
    for (int round = 0; round < 12; round++) begin
      clk_domain = round % 3 != 1;
      cfg_domain = round % 3 != 0;
      write = round % 2 == 0;
      serials.delete();
      for (int k = 0; k < 3; k++) begin
        preload(page(22'h02800 + k, 30 + round, 2 * k), random_version());
        serials.push_back(reload(page(22'h02800 + k, 30 + round, 2 * k), k));
        serials.push_back(evict(page(22'h02810 + k, 30 + round, 2 * k + 1), k));
      end
      wait_input_sent(serials[round % 6], 20 + 17 * round);

      // a counter load or an ID read in flight, cut at a different point of the transfer in each round
      written = model_counter + 64'h0000_0001_0000_0000;
      if (write) begin
        reg_write_checked(REG_NONCE_LO, written[31:0]);
      end
      fork
        reg_access(write, write ? REG_NONCE_HI : REG_ID, written[63:32], rdata, error, completed);
        begin
          wait (reg_req);
          #(3.7 * round + 0.4);
          pulse_resets(clk_domain, cfg_domain, reset_ns);
        end
      join
      if (!cfg_domain && !completed) begin
        fail("register access hung across rst_n");
      end
      if (completed && !error && !write && rdata != ID_VALUE) begin
        fail($sformatf("ID read %h across a reset", rdata));
      end
      if (!clk_domain && write) begin
        if (completed && !error) begin
          model_register_write(REG_NONCE_HI, written[63:32]);
        end else begin
          reg_access(0, REG_NONCE_HI, 0, rdata, error, completed);
          if (rdata == written[63:32]) begin
            model_register_write(REG_NONCE_HI, written[63:32]);
          end
        end
      end
      reg_access(0, REG_ID, 0, rdata, error, completed);
      check_refusal("first register read after the reset", request_time, completed, error, rdata, ID_VALUE);

      // nothing from before the reset lands after it
      if (clk_domain) begin
        wait_tag_clear();
      end
      reg_check(REG_STATUS);
      reg_check(REG_NONCE_HI);
      reg_check(REG_DROPPED);
      if (clk_domain) begin
        bring_up(4'hF, 1);
      end else begin
        foreach (serials[i]) begin
          wait_final(serials[i]);
          expect_code(serials[i], DONE);
        end
      end
    end
    void'(flush());
    wait_idle();
  endtask

  // each reset alone in mid-traffic while the other domain keeps working: register reads run all along, and pages
  // run through the reset of cfg_clk
  bit reading = 0;
  int reads_refused = 0;
  int reads_cut = 0;

  task automatic read_all_along();
    logic [31:0] rdata;
    bit error;
    bit completed;
    while (reading) begin
      wait (cfg_rst_n);
      reg_access(0, REG_ID, 0, rdata, error, completed);
      if (!completed) begin
        reads_cut++;
      end else if (error) begin
        reads_refused++;
      end else if (rdata != ID_VALUE) begin
        fail($sformatf("ID read %h while the other domain was reset", rdata));
      end

      // a free cycle lets the other users of the port in
      repeat (2) @(posedge cfg_clk);
    end
  endtask

  task automatic test_reset_domains();
    int serials [$];
    bring_up(4'hF, 1);
    reading = 1;
    fork
      read_all_along();
    join_none
    for (int round = 0; round < 4; round++) begin
      serials.delete();
      for (int k = 0; k < 4; k++) begin
        if (k % 2 == 0) begin
          preload(page(22'h02900 + k, 50 + round, k), random_version());
          serials.push_back(reload(page(22'h02900 + k, 50 + round, k), k));
        end else begin
          serials.push_back(evict(page(22'h02900 + k, 50 + round, k), k));
        end
      end
      wait_input_sent(serials[round], 30 + 50 * round);
      wait (reg_req);
      #(7.3 * round + 2.2);
      if (round % 2 == 0) begin
        pulse_resets(1, 0, reset_ns);
        bring_up(4'hF, 1);
      end else begin
        pulse_resets(0, 1, reset_ns);
        foreach (serials[i]) begin
          wait_final(serials[i]);
          expect_code(serials[i], DONE);
        end
      end
    end
    reading = 0;
    wait (!reg_port_busy);
    note($sformatf("reads during the resets: %0d refused, %0d cut", reads_refused, reads_cut));
    if (reads_refused == 0 || reads_cut == 0) begin
      fail("no read met a reset");
    end
    void'(flush());
    wait_idle();
  endtask

  // every tracker entry, and so every lock entry, carries an eviction whose nonce has bit 63 set; the flush then
  // compares the slot of each page in memory with its nonce
  task automatic test_entries();
    int list [$];
    int waited;
    bring_up(4'hF, 0);
    load_nonce({2'b10, 30'($urandom), $urandom});
    status_ready_percent = 0;
    for (int k = 0; k < 16; k++) begin
      list.push_back(evict(page(22'h03300 + k, 64 + k, k % 8), k % 4));
    end
    waited = 0;
    while (tracked_count() < 16) begin
      @(posedge clk);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("only %0d of 16 evictions accepted while every status was held", tracked_count()));
        finish_run();
      end
    end
    wait_cycles(40);
    status_ready_percent = 100;
    wait_idle();
    foreach (list[i]) begin
      expect_code(list[i], DONE);
      if (!cmds[slot_of(list[i])].nonce[63]) begin
        fail($sformatf("bench: %s took a nonce without bit 63", describe(list[i])));
      end
    end
    void'(flush());
    wait_idle();
  endtask

  // lines that memory returns while a burst of lookups keeps the slot cache from installing the line before them:
  // each must wait for the slot cache's fill credit and be installed whole, and a beat of no read that follows each
  // line's last beat must be dropped without touching the line
  task automatic test_fills();
    int first;
    int list [$];
    int seen;
    int waited;
    int tag;
    logic [31:0] frame;
    wait_tag_clear();
    u_memory.latency_min = 1;
    u_memory.latency_max = 2;
    u_memory.stray_after_line = 1;
    for (int round = 0; round < 6; round++) begin
      tag = 22'h02400 + round;

      // half the lines hold a version in the probed slot; with no key loaded a reload shows only whether it is zero
      for (int k = 0; k < 16; k++) begin
        if (k % 2 == round % 2) begin
          preload(page(tag, 8 * k + round, k % 8), random_version());
        end
      end
      list.delete();
      seen = fills_seen;
      first = reload(page(tag, round, 0), 0);
      list.push_back(first);
      while (!cmds[slot_of(first)].accepted) begin
        @(posedge clk);
      end
      cmd_hold = 1;
      for (int k = 1; k < 16; k++) begin
        list.push_back(reload(page(tag, 8 * k + round, k % 8), 0));
      end

      // the burst starts in a different cycle of the first line's installation in each round
      waited = 0;
      while (fills_seen == seen) begin
        @(posedge clk);
        waited++;
        if (waited > 2000) begin
          fail($sformatf("no fill of line %h", page(tag, round, 0) >> 3));
          finish_run();
        end
      end
      wait_cycles(round);
      cmd_hold = 0;
      wait_idle(4000);
      if (fills_seen - seen != 16) begin
        fail($sformatf("round %0d: %0d lines filled for 16 misses", round, fills_seen - seen));
      end
    end

    // three lines come back one after another; lookups hold the first in the slot cache until the second has
    // arrived, two quiet cycles let the first be installed, and more lookups hold the second while the third
    // arrives: each line must still wait for the credit that the one before it returns
    for (int round = 0; round < 15; round++) begin
      tag = 22'h02500 + round;
      for (int k = 0; k < 16; k++) begin
        if (k % 2 == round % 2) begin
          preload(page(tag, 8 * k + round % 8, k % 8), random_version());
        end
      end
      list.delete();
      seen = fills_seen;
      for (int k = 0; k < 3; k++) begin
        list.push_back(reload(page(tag, 8 * k + round % 8, k % 8), 0));
      end
      while (!cmds[slot_of(list[2])].accepted) begin
        @(posedge clk);
      end
      cmd_hold = 1;
      for (int k = 3; k < 16; k++) begin
        list.push_back(reload(page(tag, 8 * k + round % 8, k % 8), 0));
      end
      waited = 0;
      while (fills_seen == seen) begin
        @(posedge clk);
        waited++;
        if (waited > 2000) begin
          fail($sformatf("no fill of line %h", page(tag, round % 8, 0) >> 3));
          finish_run();
        end
      end
      wait_cycles(round % 3);
      cmd_hold = 0;
      while (!cmds[slot_of(list[4 + round / 3])].accepted) begin
        @(posedge clk);
      end
      cmd_hold = 1;
      wait_cycles(2);
      cmd_hold = 0;
      wait_idle(4000);
      if (fills_seen - seen != 16) begin
        fail($sformatf("round %0d: %0d lines filled for 16 misses", round, fills_seen - seen));
      end
    end
    u_memory.stray_after_line = 0;
    u_memory.latency_min = 3;
    u_memory.latency_max = 20;
  endtask

  // a victim waits in the write-back buffer while memory takes no request: a reload of one of its pages is served
  // from the buffer, misses whose victim is the set's other dirty line wait for the buffer to leave, and the slot
  // update of a page whose line the buffer holds is written into it, so that page finishes with memory still
  // taking nothing
  task automatic test_writeback();
    int tag_x;
    int tag_y;
    int set_s;
    logic [31:0] page_x0;
    logic [31:0] page_y0;
    logic [31:0] page_p;
    int e1;
    int e2;
    int p;
    int n;
    int r0;
    int lane;
    int early [$];
    int list [$];
    tag_x = 22'h01a00;
    tag_y = 22'h01a01;
    set_s = 50;
    page_x0 = page(tag_x, set_s, 0);
    page_y0 = page(tag_y, set_s, 0);
    page_p = page(tag_x, set_s, 2);
    bring_up(4'hF, 1);

    // both ways of the set dirty, and a third page of one of them in flight with its input paused near the end;
    // five reloads of empty slots hold tracker entries while the page is accepted, so that the commands after
    // them take lower entries than the page
    e1 = evict(page_x0, 0);
    e2 = evict(page_y0, 1);
    for (int k = 0; k < 5; k++) begin
      early.push_back(reload(page(22'h01a20 + k, 70 + k, k), 0));
    end
    p = evict(page_p, 2);
    wait_input_sent(p, 200);
    lane = cmds[slot_of(p)].lane;
    lane_release[lane] = cycle + 64'd1000000;
    wait_final(e1);
    wait_final(e2);
    expect_code(e1, DONE);
    expect_code(e2, DONE);
    foreach (early[i]) begin
      wait_final(early[i]);
      expect_code(early[i], NO_VERSION);
    end

    // a lookup that hits the other way leaves the paused page's line least recently used
    n = reload(page(tag_y, set_s, 5), 3);
    wait_final(n);
    expect_code(n, NO_VERSION);

    // memory takes no request: two reads fill the serializer and take the credits, and a miss in the set sends the
    // paused page's line to the write-back buffer, which then cannot leave
    u_memory.hold_requests = 1;
    list.push_back(reload(page(22'h01a10, set_s + 1, 0), 0));
    list.push_back(reload(page(22'h01a11, set_s + 2, 0), 0));
    wait_cycles(40);
    if (!slot_line_req_valid) begin
      fail("no line request waits at the slot-line port");
    end
    list.push_back(reload(page(22'h01a02, set_s, 0), 0));
    wait_cycles(40);

    // four misses whose victim is the other dirty line wait for the buffer, and a reload of a page of the buffered
    // line is served from it
    for (int k = 0; k < 4; k++) begin
      list.push_back(reload(page(22'h01a03 + k, set_s, 1 + k), 0));
    end
    r0 = reload(page_x0, 1);
    wait_cycles(60);

    // the paused page finishes: its update needs no memory, since the buffer holds its line
    lane_release[lane] = 0;
    wait_final(p, 4000);
    expect_code(p, DONE);
    wait_cycles(30);
    if (u_memory.write_beats != 0) begin
      fail("bench: memory took a write-back beat while it held every request");
    end
    u_memory.hold_requests = 0;
    wait_final(r0);
    expect_code(r0, DONE);
    foreach (list[i]) begin
      wait_final(list[i]);
      expect_code(list[i], NO_VERSION);
    end
    void'(flush());
    wait_idle();
  endtask


  // presented at the falling edge before the target, so that it is taken there while cmd_ready is high
  task automatic accept_at(int serial, longint target);
    do begin
      @(negedge clk);
    end while (cycle < target - 1);
    if (cmd_valid) begin
      issue(serial);
    end else begin
      cmd_queue.push_front(serial);
      cmd_serial = serial;
      cmd_data = cmds[slot_of(serial)].bits;
      cmd_valid = 1;
    end
  endtask

  task automatic hold_last_beat(int holder);
    int waited;
    last_hold_serial = holder;
    last_release_cycle = -1;
    waited = 0;
    while (!(page_out_valid && page_out_last && page_out_id == id_of(holder))) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("last output beat of %s never came", describe(holder)));
        finish_run();
      end
    end
  endtask

  // a second command for a page accepted in each cycle around the holder's last output beat and its release;
  // with nothing else outstanding the lock goes RELEASE_AFTER_LAST edges after that beat, and with other pages in
  // flight the bench holds the outcome to the bounds that hold in every case
  task automatic test_lock_release();
    logic [31:0] frame;
    int holder;
    int second;
    int expected;
    longint last_edge;
    bring_up(4'b0011, 1);

    quiet_release = 1;
    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = -1; offset <= RELEASE_AFTER_LAST + 2; offset++) begin
        frame = page(22'h02600 + kind, 20 + offset, 3);
        if (kind == 0) begin
          holder = evict(frame, 0);
        end else begin
          preload(frame, random_version());
          holder = reload(frame, 1);
        end
        wait_started(holder);
        hold_last_beat(holder);

        // the lane has long finished when the beat is let go
        wait_cycles(40);
        last_edge = cycle + 20;
        last_release_cycle = last_edge;
        second = make_command(OP_RELOAD, 1, frame);
        accept_at(second, last_edge + offset);
        wait_final(second);
        wait_final(holder);
        last_hold_serial = -1;

        if (cmds[slot_of(second)].accept_cycle != last_edge + offset ||
            cmds[slot_of(holder)].out_last_cycle != last_edge) begin
          fail($sformatf("bench: second reload accepted at L %0d, last beat at L %0d, wanted L %0d",
                         cmds[slot_of(second)].accept_cycle - last_edge,
                         cmds[slot_of(holder)].out_last_cycle - last_edge, offset));
        end
        expected = kind == 0 ? DONE : NO_VERSION;
        if (offset <= RELEASE_AFTER_LAST - 2) begin
          expected = SLOT_LOCKED;
        end
        expect_code(second, expected);
        if (cmds[slot_of(holder)].final_seen_cycle < last_edge + RELEASE_AFTER_LAST + FREE_BEFORE_FINAL - 1) begin
          fail($sformatf("%s final status valid at L+%0d", describe(holder),
                         cmds[slot_of(holder)].final_seen_cycle - last_edge));
        end
        if (verbose) begin
          note($sformatf("holder %s: second reload at L %0d ended %s, holder's final status valid at L+%0d",
                         describe(holder), offset, code_name(cmds[slot_of(second)].final_code),
                         cmds[slot_of(holder)].final_seen_cycle - last_edge));
        end
      end
    end
    quiet_release = 0;

    // other pages keep the lanes, the slot cache and the status port busy, and the second reload comes at any point
    // up to well after the holder's final status
    for (int offset = 0; offset < 130; offset += 13) begin
      frame = page(22'h02610, 40 + offset, 5);
      preload(frame, random_version());
      for (int k = 0; k < 3; k++) begin
        void'(evict(page(22'h02620 + k, 40 + offset, k), k % 2));
      end
      holder = reload(frame, 1);
      wait_started(holder);
      hold_last_beat(holder);
      wait_cycles(40);
      last_edge = cycle + 10;
      last_release_cycle = last_edge;
      for (int k = 0; k < 3; k++) begin
        void'(evict(page(22'h02630 + k, 40 + offset, k), k % 2));
      end
      second = make_command(OP_RELOAD, 0, frame);
      accept_at(second, last_edge + offset);
      wait_idle();
      last_hold_serial = -1;
      if (verbose) begin
        note($sformatf("busy holder %s: second reload at L %0d ended %s, holder's final status valid at L+%0d",
                       describe(holder), cmds[slot_of(second)].accept_cycle - last_edge,
                       code_name(cmds[slot_of(second)].final_code), cmds[slot_of(holder)].final_seen_cycle - last_edge));
      end
    end
    void'(flush());
    wait_idle();
  endtask

  // page_out held near the end of an eviction on lane 0 while the lane's next page waits behind it; the hold starts
  // with beat 255 not yet encrypted or with it in the lane's output buffer ahead of the tag, and each start is held
  // for an even and an odd number of cycles
  task automatic test_tail_hold();
    localparam int PAGES = 5;
    int serials [PAGES];
    int hold_beats [PAGES - 1] = '{250, 250, 251, 251};
    int hold_lengths [PAGES - 1] = '{120, 121, 120, 121};
    bring_up(4'b0001, 1);

    serials[0] = evict(page(22'h03500, 12, 0));
    for (int k = 0; k < PAGES; k++) begin
      wait_started(serials[k]);
      if (cmds[slot_of(serials[k])].lane != 0) begin
        fail($sformatf("bench: %s went to lane %0d, not lane 0", describe(serials[k]),
                       cmds[slot_of(serials[k])].lane));
      end
      if (k == PAGES - 1) begin
        break;
      end
      hold_beat_serial = serials[k];
      hold_beat_index = hold_beats[k];
      hold_beat_cycles = hold_lengths[k];

      // the last input beats wait at the pins until the lane has room, so the next page is sent 40 cycles into the
      // hold, when lane 0 has taken them all and is free again
      wait_input_sent(serials[k], PAGE_BEATS);
      while (hold_beat_serial >= 0 && !cmds[slot_of(serials[k])].finished) begin
        @(posedge clk);
      end
      if (hold_beat_serial >= 0) begin
        fail($sformatf("bench: %s never presented beat %0d", describe(serials[k]), hold_beats[k]));
        hold_beat_serial = -1;
      end
      wait_cycles(40);
      serials[k + 1] = evict(page(22'h03500, 12, k + 1));
      wait_final(serials[k]);
      expect_code(serials[k], DONE);
    end
    wait_idle();
    expect_code(serials[PAGES - 1], DONE);
    void'(flush());
    wait_idle();
  endtask

  // watchdog
  initial begin
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run exceeded %0d us", watchdog_us));
    finish_run();
  end

  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("start=%s", start_order));
    void'($value$plusargs("reset_ns=%f", reset_ns));
    void'($value$plusargs("edge_shift=%d", edge_shift));
    verbose = $test$plusargs("verbose");
    u_memory.trace = verbose;
    void'($urandom(seed));
    for (int k = 0; k < 4; k++) begin
      model_key_written[k] = '0;
      model_key[k] = '0;
    end
    for (int i = 0; i < POOL; i++) begin
      cmds[i] = '{default: '0};
    end
    if (self_check() != 0) begin
      fail("reference model fails its known answers");
      finish_run();
    end

    // power-up: both resets together at the minimum length, or one domain's alone while the other still holds
    // whatever state it came up in
    #0.2;
    case (start_order)
      "clk": begin
        pulse_resets(1, 0);
        pulse_resets(0, 1);
      end
      "cfg": begin
        pulse_resets(0, 1);
        pulse_resets(1, 0);
      end
      default: pulse_resets(1, 1);
    endcase
    u_memory.checking = 1;
    repeat (4) @(posedge cfg_clk);

    case (test_name)
      "workload": test_workload();
      "conflicts": test_conflicts();
      "misses": test_misses();
      "flush": test_flush();
      "flush_after_status": test_flush_after_status();
      "flush_malformed": test_flush_malformed();
      "backpressure": test_backpressure();
      "regport": test_regport();
      "reset_traffic": test_reset_traffic();
      "reset_regport": test_reset_regport();
      "entries": test_entries();
      "fills": test_fills();
      "writeback": test_writeback();
      "lock_release": test_lock_release();
      "reset_first_access": test_reset_first_access();
      "reset_handshake": test_reset_handshake();
      "reset_minimum": test_reset_minimum();
      "reset_domains": test_reset_domains();
      "tail_hold": test_tail_hold();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_idle();
    wait_cycles(20);
    if (page_in_valid || loose_beats.size() > 0) begin
      fail("page-in beats left unsent");
    end
    finish_run();
  end

endmodule
