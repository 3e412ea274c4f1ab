module dispatch_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         push_valid,
  input  logic [3:0]   push_entry,
  input  logic [15:0]  lookup_ok,
  input  logic [15:0]  lookup_fail,
  input  logic [15:0]  reload_flags,
  input  logic [31:0]  key_slots,

  input  logic         resp_valid,
  input  logic [3:0]   resp_entry,
  input  logic         resp_update,
  input  logic [1:0]   resp_code,
  input  logic [63:0]  resp_nonce_held,

  input  logic [15:0]  read_id,
  input  logic [31:0]  read_frame,
  input  logic [63:0]  read_nonce,

  input  logic [3:0]   lane_free,
  input  logic [511:0] key_data,
  input  logic [3:0]   key_valid,
  input  logic [63:0]  nonce_value,
  input  logic         nonce_loaded,
  input  logic         nonce_last,
  input  logic         started_blocked,

  output logic         skip_valid,
  output logic [3:0]   skip_entry,
  output logic         stage_load,
  output logic [3:0]   stage_load_entry,
  output logic         stage_valid,
  output logic         stage_fail,
  output logic         stage_evict,
  output logic [3:0]   stage_entry,
  output logic [3:0]   stage_code,
  output logic         nonce_take,

  output logic [3:0]   lane_reserve,
  output logic [3:0]   lane_restore,
  output logic [3:0]   lane_start,
  output logic [15:0]  start_id,
  output logic         start_reload,

  output logic         started_valid,
  output logic [15:0]  started_id,
  output logic [1:0]   started_lane,

  output logic [3:0]   job_announce,
  output logic [3:0]   job_valid,
  output logic         job_decrypt,
  output logic [127:0] job_key,
  output logic [31:0]  job_frame,
  output logic [63:0]  job_nonce
);

  localparam logic [3:0] CODE_KEY_INVALID = 4'd7;
  localparam logic [3:0] CODE_NOT_READY = 4'd8;
  localparam logic [3:0] CODE_NONCE_EXHAUSTED = 4'd9;

  // order queue, head in slot 0
  logic [15:0]  queue_valid;
  logic [3:0]   queue_entry [16];
  logic [15:0]  shifted_valid;
  logic [3:0]   shifted_entry [16];
  logic [15:0]  held_write;
  logic [15:0]  shifted_write;
  logic [15:0]  held_next_valid;
  logic [15:0]  shifted_next_valid;
  logic [3:0]   held_next_entry [16];
  logic [3:0]   shifted_next_entry [16];
  logic         head_valid;
  logic [3:0]   head_entry;
  logic         head_ok;
  logic         head_fail;
  logic         head_reload;
  logic [1:0]   head_key_slot;
  logic         pop;

  // selection
  logic         response_lookup;
  logic         fast_hit;
  logic         other_lookup;
  logic [3:0]   lane_pick;
  logic         fire;

  // stage register
  logic         stage_fast;
  logic         stage_reload;
  logic [1:0]   stage_key_slot;
  logic [3:0]   stage_lane;
  logic [1:0]   stage_lane_number;
  logic [127:0] stage_key;
  logic         key_ok;
  logic         nonce_ok;
  logic         stage_pass;
  logic         stage_ok;

  assign head_valid = queue_valid[0];
  assign head_entry = queue_entry[0];
  assign head_reload = reload_flags[head_entry];
  assign head_key_slot = key_slots[2*head_entry +: 2];

  // the head's lookup state is registered, and cleared for a cycle after each pop because the head changes then
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_ok <= 1'b0;
      head_fail <= 1'b0;
    end else begin
      head_ok <= head_valid && !pop && lookup_ok[head_entry];
      head_fail <= head_valid && !pop && lookup_fail[head_entry];
    end
  end

  // queue shift and push, worked out for both outcomes of pop, because pop comes late from the slot
  // cache's response port and should only select at the registers
  always_comb begin
    for (int i = 0; i < 15; i++) begin
      shifted_valid[i] = queue_valid[i + 1];
      shifted_entry[i] = queue_entry[i + 1];
    end
    shifted_valid[15] = 1'b0;
    shifted_entry[15] = queue_entry[15];

    held_write[0] = push_valid && !queue_valid[0];
    shifted_write[0] = push_valid && !shifted_valid[0];
    for (int i = 1; i < 16; i++) begin
      held_write[i] = push_valid && !queue_valid[i] && queue_valid[i - 1];
      shifted_write[i] = push_valid && !shifted_valid[i] && shifted_valid[i - 1];
    end

    for (int i = 0; i < 16; i++) begin
      held_next_valid[i] = queue_valid[i] || held_write[i];
      shifted_next_valid[i] = shifted_valid[i] || shifted_write[i];
      held_next_entry[i] = held_write[i] ? push_entry : queue_entry[i];
      shifted_next_entry[i] = shifted_write[i] ? push_entry : shifted_entry[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= pop ? shifted_next_valid : held_next_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      queue_entry[i] <= pop ? shifted_next_entry[i] : held_next_entry[i];
    end
  end

  // a hit for the head is taken straight from the slot cache's response port, one edge ahead of its register
  assign response_lookup = resp_valid && !resp_update;
  assign fast_hit = response_lookup && (resp_code == 2'd0) && (resp_entry == head_entry);
  assign other_lookup = response_lookup && (resp_entry != head_entry);

  always_comb begin
    lane_pick = '0;
    if (lane_free[0]) begin
      lane_pick[0] = 1'b1;
    end else if (lane_free[1]) begin
      lane_pick[1] = 1'b1;
    end else if (lane_free[2]) begin
      lane_pick[2] = 1'b1;
    end else if (lane_free[3]) begin
      lane_pick[3] = 1'b1;
    end
  end

  // another entry's response in the stage cycle would need the nonce write port
  assign fire = head_valid && (head_ok || fast_hit) && (|lane_pick) && !stage_valid && !started_blocked && !other_lookup;
  assign skip_valid = head_valid && head_fail;
  assign skip_entry = head_entry;
  assign pop = fire || skip_valid;
  assign lane_reserve = fire ? lane_pick : '0;
  assign stage_load = fire;
  assign stage_load_entry = head_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      job_announce <= '0;
    end else begin
      stage_valid <= fire;
      job_announce <= lane_reserve;
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      stage_fast <= !head_ok;
      stage_reload <= head_reload;
      stage_key_slot <= head_key_slot;
      stage_lane <= lane_pick;
      stage_entry <= head_entry;
    end
  end

  // checks at dispatch
  assign key_ok = key_valid[stage_key_slot];
  assign nonce_ok = stage_reload || (nonce_loaded && !nonce_last);
  assign stage_pass = key_ok && nonce_ok;
  assign stage_ok = stage_valid && stage_pass;
  assign stage_fail = stage_valid && !stage_pass;
  assign stage_evict = stage_ok && !stage_reload;
  assign nonce_take = stage_evict;

  always_comb begin
    if (!key_ok) begin
      stage_code = CODE_KEY_INVALID;
    end else if (!nonce_loaded) begin
      stage_code = CODE_NOT_READY;
    end else begin
      stage_code = CODE_NONCE_EXHAUSTED;
    end
  end

  assign lane_start = stage_ok ? stage_lane : '0;
  assign lane_restore = stage_fail ? stage_lane : '0;
  assign start_id = read_id;
  assign start_reload = stage_reload;
  assign stage_lane_number = {stage_lane[3] || stage_lane[2], stage_lane[3] || stage_lane[1]};

  assign started_valid = stage_ok;
  assign started_id = read_id;
  assign started_lane = stage_lane_number;

  // job registers, shared by the four lanes and loaded from the tracker's read port in the stage cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= '0;
    end else begin
      job_valid <= lane_start;
    end
  end

  always_comb begin
    stage_key = '0;
    for (int slot = 0; slot < 4; slot++) begin
      stage_key = stage_key | (key_data[128*slot +: 128] & {128{stage_key_slot == 2'(slot)}});
    end
  end

  gated_register #(
    .WIDTH(225)
  ) u_job (
    .clk(clk),
    .enable(stage_ok),
    .test_enable(scan_en),
    .d({stage_reload,
        stage_key,
        read_frame,
        stage_reload ? (stage_fast ? resp_nonce_held : read_nonce) : nonce_value}),
    .q({job_decrypt, job_key, job_frame, job_nonce})
  );

endmodule
