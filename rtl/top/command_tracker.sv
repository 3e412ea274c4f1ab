module command_tracker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [95:0]  cmd_data,

  input  logic         init_done_in,
  output logic         init_done,

  output logic         lookup_valid,
  output logic [3:0]   lookup_entry,
  output logic         lookup_reload,
  output logic [31:0]  lookup_frame,

  input  logic         resp_valid,
  input  logic [3:0]   resp_entry,
  input  logic         resp_update,
  input  logic [1:0]   resp_code,
  input  logic [63:0]  resp_nonce,
  output logic [63:0]  resp_nonce_held,

  output logic         update_valid,
  output logic [3:0]   update_entry,
  output logic [1:0]   update_kind,
  output logic [63:0]  update_nonce,

  output logic         flush_valid,
  input  logic         flush_done_in,
  input  logic         serializer_idle,

  output logic         push_valid,
  output logic [3:0]   push_entry,
  output logic [15:0]  lookup_ok,
  output logic [15:0]  lookup_fail,
  output logic [15:0]  reload_flags,
  output logic [31:0]  key_slots,
  output logic [15:0]  read_id,
  output logic [31:0]  read_frame,
  output logic [63:0]  read_nonce,

  input  logic         skip_valid,
  input  logic [3:0]   skip_entry,
  input  logic         stage_load,
  input  logic [3:0]   stage_load_entry,
  input  logic         stage_valid,
  input  logic         stage_fail,
  input  logic         stage_evict,
  input  logic [3:0]   stage_entry,
  input  logic [3:0]   stage_code,
  input  logic [63:0]  stage_nonce,

  input  logic [3:0]   done_valid,
  input  logic [15:0]  done_entry,
  input  logic [3:0]   done_tag_ok,
  input  logic         last_accepted,
  input  logic [3:0]   last_entry,

  output logic         final_valid,
  output logic [3:0]   final_entry,
  output logic [15:0]  final_id,
  output logic [3:0]   final_code,
  input  logic         final_take,
  input  logic         final_accept,
  input  logic [3:0]   accept_entry
);

  localparam logic [3:0] CODE_DONE = 4'd2;
  localparam logic [3:0] CODE_TAG_MISMATCH = 4'd3;
  localparam logic [3:0] CODE_MALFORMED = 4'd4;
  localparam logic [3:0] CODE_SLOT_LOCKED = 4'd5;
  localparam logic [3:0] CODE_NO_VERSION = 4'd6;

  typedef enum logic [1:0] {
    FLUSH_IDLE,
    FLUSH_WAIT,
    FLUSH_WALK,
    FLUSH_DRAIN
  } flush_state_t;

  function automatic logic [15:0] first_set(input logic [15:0] bits);
    logic found;
    first_set = '0;
    found = 1'b0;
    for (int i = 0; i < 16; i++) begin
      if (bits[i] && !found) begin
        first_set[i] = 1'b1;
        found = 1'b1;
      end
    end
  endfunction

  function automatic logic [3:0] encode(input logic [15:0] onehot);
    encode = '0;
    for (int i = 0; i < 16; i++) begin
      if (onehot[i]) begin
        encode = encode | 4'(i);
      end
    end
  endfunction

  function automatic logic [15:0] decode(input logic [3:0] entry);
    decode = '0;
    decode[entry] = 1'b1;
  endfunction

  // command fields
  logic [3:0]   opcode;
  logic [15:0]  cmd_id;
  logic         is_evict;
  logic         is_reload;
  logic         is_flush;
  logic         reserved_clear;
  logic [15:0]  id_match;
  logic         duplicate;
  logic         well_formed;
  logic         accept;
  logic [15:0]  alloc;

  // command register, which is also the lookup register
  logic         command_valid;
  logic         command_good;
  logic         command_flush;
  logic [15:0]  command_id;
  logic [1:0]   command_key_slot;

  // entries
  logic [15:0]  busy;
  logic [15:0]  busy_next;
  logic [15:0]  live;
  logic [15:0]  done_seen;
  logic [15:0]  tag_ok;
  logic [15:0]  output_done;
  logic [15:0]  dispatch_failed;
  logic [15:0]  update_sent;
  logic [15:0]  final_ready;
  logic [3:0]   result [16];
  logic [15:0]  entry_id [16];
  logic [31:0]  entry_frame [16];
  logic [1:0]   entry_key_slot [16];
  logic [15:0]  entry_reload;
  logic [63:0]  entry_nonce [16];

  // event vectors
  logic [15:0]  write_hot;
  logic [15:0]  free_hot;
  logic [15:0]  response_hot;
  logic [15:0]  skip_hot;
  logic [15:0]  stage_hot;
  logic [15:0]  done_hot;
  logic [15:0]  done_ok_hot;
  logic [15:0]  last_hot;
  logic [15:0]  nonce_write;
  logic [63:0]  nonce_data;

  // lookup responses
  logic         response_valid;
  logic [3:0]   response_entry;
  logic         response_update;
  logic [1:0]   response_code;

  // updates and final statuses
  logic [15:0]  update_due;
  logic [15:0]  update_open;
  logic [15:0]  final_open;
  logic [15:0]  read_hot;
  logic [3:0]   read_entry;
  logic         read_for_update;
  logic         read_for_final;
  logic [15:0]  update_pick;

  // flush
  flush_state_t flush_state;
  logic         flush_active;
  logic         flush_active_next;
  logic         flush_hold_next;
  logic [3:0]   flush_entry;
  logic         flush_done_seen;
  logic         flush_finish;

  // acceptance checks
  assign opcode = cmd_data[3:0];
  assign cmd_id = cmd_data[31:16];
  assign is_evict = (opcode == 4'd1);
  assign is_reload = (opcode == 4'd2);
  assign is_flush = (opcode == 4'd3);
  assign reserved_clear = (cmd_data[15:6] == '0) && (cmd_data[95:64] == '0) &&
                          (!is_flush || ((cmd_data[5:4] == '0) && (cmd_data[63:32] == '0)));

  for (genvar k = 0; k < 16; k++) begin : g_match
    assign id_match[k] = live[k] && (entry_id[k] == cmd_id);
  end

  // an entry turns live one edge after acceptance, and the command register covers that edge
  assign duplicate = (|id_match) || (command_valid && command_good && !command_flush && (command_id == cmd_id));
  assign well_formed = (is_evict || is_reload || is_flush) && reserved_clear && !duplicate;
  assign accept = cmd_valid && cmd_ready;
  assign alloc = first_set(~busy);

  assign free_hot = final_accept ? decode(accept_entry) : '0;
  assign busy_next = (busy & ~free_hot) | (accept ? alloc : '0);
  assign flush_active_next = (flush_active && !(final_accept && (accept_entry == flush_entry))) ||
                             (accept && well_formed && is_flush);

  // cmd_ready looks at the opcode only and leaves the identifier compare to the command register, so a
  // malformed flush holds off the next command for one cycle
  assign flush_hold_next = (flush_active && !(final_accept && (accept_entry == flush_entry))) ||
                           (accept && is_flush);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_ready <= 1'b0;
      command_valid <= 1'b0;
      command_good <= 1'b0;
      command_flush <= 1'b0;
      lookup_valid <= 1'b0;
      init_done <= 1'b0;
      busy <= '0;
      flush_active <= 1'b0;
    end else begin
      cmd_ready <= init_done && !flush_hold_next && !(&busy_next);
      command_valid <= accept;
      command_good <= well_formed;
      command_flush <= is_flush;
      lookup_valid <= accept && well_formed && (is_evict || is_reload);
      init_done <= init_done_in;
      busy <= busy_next;
      flush_active <= flush_active_next;
    end
  end

  always_ff @(posedge clk) begin
    command_id <= cmd_id;
    command_key_slot <= cmd_data[5:4];
    lookup_frame <= cmd_data[63:32];
    lookup_reload <= is_reload;
    lookup_entry <= encode(alloc);
  end

  assign push_valid = command_valid && command_good && !command_flush;
  assign push_entry = lookup_entry;
  assign write_hot = command_valid ? decode(lookup_entry) : '0;

  // entry payload, written from the command register
  for (genvar k = 0; k < 16; k++) begin : g_entry
    gated_register #(
      .WIDTH(51)
    ) u_payload (
      .clk(clk),
      .enable(write_hot[k]),
      .test_enable(scan_en),
      .d({command_id, lookup_frame, command_key_slot, lookup_reload}),
      .q({entry_id[k], entry_frame[k], entry_key_slot[k], entry_reload[k]})
    );

    gated_register #(
      .WIDTH(64)
    ) u_nonce (
      .clk(clk),
      .enable(nonce_write[k]),
      .test_enable(scan_en),
      .d(nonce_data),
      .q(entry_nonce[k])
    );
  end

  // lookup response register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= resp_valid;
    end
  end

  always_ff @(posedge clk) begin
    response_entry <= resp_entry;
    response_update <= resp_update;
    response_code <= resp_code;
    resp_nonce_held <= resp_nonce;
  end

  assign response_hot = response_valid ? decode(response_entry) : '0;

  // dispatch never lets an eviction's nonce meet a lookup response for another entry
  assign nonce_write = (stage_evict ? decode(stage_entry) : '0) |
                       ((!response_update && (response_code == 2'd0)) ? response_hot : '0);
  assign nonce_data = stage_valid ? stage_nonce : resp_nonce_held;

  assign skip_hot = skip_valid ? decode(skip_entry) : '0;
  assign stage_hot = stage_fail ? decode(stage_entry) : '0;
  assign last_hot = last_accepted ? decode(last_entry) : '0;

  always_comb begin
    done_hot = '0;
    done_ok_hot = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (done_valid[lane]) begin
        done_hot = done_hot | decode(done_entry[4*lane +: 4]);
        if (done_tag_ok[lane]) begin
          done_ok_hot = done_ok_hot | decode(done_entry[4*lane +: 4]);
        end
      end
    end
  end

  // entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= '0;
      lookup_ok <= '0;
      lookup_fail <= '0;
      done_seen <= '0;
      tag_ok <= '0;
      output_done <= '0;
      dispatch_failed <= '0;
      update_sent <= '0;
      final_ready <= '0;
      for (int k = 0; k < 16; k++) begin
        result[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 16; k++) begin
        if (free_hot[k]) begin
          live[k] <= 1'b0;
        end

        if (write_hot[k]) begin
          live[k] <= command_good && !command_flush;
          lookup_ok[k] <= 1'b0;
          lookup_fail[k] <= 1'b0;
          done_seen[k] <= 1'b0;
          tag_ok[k] <= 1'b0;
          output_done[k] <= 1'b0;
          dispatch_failed[k] <= 1'b0;
          update_sent[k] <= 1'b0;
          final_ready[k] <= !command_good;
          result[k] <= command_good ? CODE_DONE : CODE_MALFORMED;
        end

        if (response_hot[k]) begin
          if (response_update) begin
            final_ready[k] <= 1'b1;
          end else if (response_code == 2'd0) begin
            lookup_ok[k] <= 1'b1;
          end else begin
            lookup_fail[k] <= 1'b1;
            result[k] <= (response_code == 2'd1) ? CODE_SLOT_LOCKED : CODE_NO_VERSION;
          end
        end

        // a failed lookup reports when it leaves the dispatch queue, because its entry must not be reused while queued
        if (skip_hot[k]) begin
          final_ready[k] <= 1'b1;
        end

        if (stage_hot[k]) begin
          dispatch_failed[k] <= 1'b1;
          result[k] <= stage_code;
        end

        if (done_hot[k]) begin
          done_seen[k] <= 1'b1;
          tag_ok[k] <= done_ok_hot[k];
          result[k] <= (entry_reload[k] && !done_ok_hot[k]) ? CODE_TAG_MISMATCH : CODE_DONE;
        end

        if (last_hot[k]) begin
          output_done[k] <= 1'b1;
        end

        if (update_pick[k]) begin
          update_sent[k] <= 1'b1;
        end

        if (final_take && (final_entry == 4'(k))) begin
          final_ready[k] <= 1'b0;
        end

        if (flush_finish && (flush_entry == 4'(k))) begin
          final_ready[k] <= 1'b1;
        end
      end
    end
  end

  // one read port, its entry chosen a cycle ahead: the dispatch stage first, then slot updates, then final statuses
  // an offered final status is skipped at the next choice whether taken or not, to keep status_ready out of the choice
  assign update_due = busy & ~update_sent & ((done_seen & output_done) | dispatch_failed);
  assign update_open = update_due & ~(read_for_update ? read_hot : '0);
  assign final_open = final_ready & ~(read_for_final ? read_hot : '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_hot <= '0;
      read_for_update <= 1'b0;
      read_for_final <= 1'b0;
    end else begin
      read_for_update <= 1'b0;
      read_for_final <= 1'b0;
      if (stage_load) begin
        read_hot <= decode(stage_load_entry);
      end else if (update_open != '0) begin
        read_hot <= first_set(update_open);
        read_for_update <= 1'b1;
      end else begin
        read_hot <= first_set(final_open);
        read_for_final <= (final_open != '0);
      end
    end
  end

  assign read_entry = encode(read_hot);
  assign update_pick = read_for_update ? read_hot : '0;
  assign final_valid = read_for_final;
  assign final_entry = read_entry;

  always_comb begin
    read_id = '0;
    read_frame = '0;
    read_nonce = '0;
    final_code = '0;
    for (int k = 0; k < 16; k++) begin
      read_id = read_id | (entry_id[k] & {16{read_hot[k]}});
      read_frame = read_frame | (entry_frame[k] & {32{read_hot[k]}});
      read_nonce = read_nonce | (entry_nonce[k] & {64{read_hot[k]}});
      final_code = final_code | (result[k] & {4{read_hot[k]}});
    end
  end

  assign final_id = read_id;

  // kind and key slot of every entry, for the dispatch checks
  for (genvar k = 0; k < 16; k++) begin : g_flags
    assign reload_flags[k] = entry_reload[k];
    assign key_slots[2*k +: 2] = entry_key_slot[k];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      update_entry <= '0;
      update_kind <= '0;
    end else begin
      update_valid <= read_for_update;
      if (read_for_update) begin
        update_entry <= read_entry;
        if ((dispatch_failed & update_pick) != '0) begin
          update_kind <= 2'd0;
        end else if ((entry_reload & read_hot) == '0) begin
          update_kind <= 2'd1;
        end else if ((tag_ok & update_pick) != '0) begin
          update_kind <= 2'd2;
        end else begin
          update_kind <= 2'd0;
        end
      end
    end
  end

  gated_register #(
    .WIDTH(64)
  ) u_update_nonce (
    .clk(clk),
    .enable(read_for_update),
    .test_enable(scan_en),
    .d(read_nonce),
    .q(update_nonce)
  );

  // flush
  assign flush_finish = (flush_state == FLUSH_DRAIN) && serializer_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_state <= FLUSH_IDLE;
      flush_entry <= '0;
      flush_valid <= 1'b0;
      flush_done_seen <= 1'b0;
    end else begin
      flush_valid <= 1'b0;
      flush_done_seen <= flush_done_in;
      // the flush's entry is taken at its acceptance, so the hold on cmd_ready compares the flush's own
      // entry from the next edge on; no flush is accepted while another is outstanding
      if (accept && well_formed && is_flush) begin
        flush_entry <= encode(alloc);
      end
      case (flush_state)
        FLUSH_IDLE: begin
          if (command_valid && command_good && command_flush) begin
            flush_state <= FLUSH_WAIT;
          end
        end

        // only evictions and reloads hold back a flush: a MALFORMED command's entry is busy but not live
        FLUSH_WAIT: begin
          if (live == '0) begin
            flush_valid <= 1'b1;
            flush_state <= FLUSH_WALK;
          end
        end

        // write-backs handed over with flush_done are in the serializer by the drain check
        FLUSH_WALK: begin
          if (flush_done_seen) begin
            flush_state <= FLUSH_DRAIN;
          end
        end

        default: begin
          if (serializer_idle) begin
            flush_state <= FLUSH_IDLE;
          end
        end
      endcase
    end
  end

endmodule
