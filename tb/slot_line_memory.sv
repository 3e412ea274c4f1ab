`timescale 1ns/1ps

module slot_line_memory (
  input  logic         clk,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic         req_write,
  input  logic [28:0]  req_addr,
  input  logic [1:0]   req_beat,
  input  logic         req_last,
  input  logic [127:0] req_data,
  output logic         fill_valid,
  input  logic         fill_ready,
  output logic [28:0]  fill_addr,
  output logic [1:0]   fill_beat,
  output logic [127:0] fill_data
);

  typedef struct {
    logic [28:0]  addr;
    logic [511:0] data;
    longint       due;
    int           next_beat;
    int           epoch;
  } read_t;

  // settings, written by the testbench
  int  ready_percent = 100;
  int  fill_gap_percent = 0;
  int  latency_min = 3;
  int  latency_max = 20;
  bit  interleave = 0;
  bit  checking = 0;
  bit  hold_requests = 0;
  int  stop_write_after_beat = -1;
  int  stop_fill_after_beat = -1;
  bit  fill_stopped = 0;
  int  epoch = 0;
  bit  fresh_after_reset = 0;
  bit  stray_after_line = 0;
  bit  trace = 0;

  // observations, read by the testbench
  int  errors = 0;
  int  write_beats = 0;
  int  reads_accepted = 0;
  int  commits = 0;
  int  interleaved = 0;
  int  open_fills = 0;
  int  discards = 0;
  logic [28:0] commit_log [$];
  logic [28:0] write_start_log [$];
  logic [28:0] read_log [$];
  logic [28:0] written_lines [$];

  logic [511:0] lines [logic [28:0]];
  read_t        reads [$];
  longint       cycle = 0;

  bit           burst_open = 0;
  logic [28:0]  burst_addr;
  int           burst_next;
  logic [511:0] burst_data;

  int           fill_index = -1;
  longint       stray_taken_cycle = -1;
  logic [28:0]  last_fill_addr = '0;
  bit           fill_taken = 0;
  bit           request_taken = 0;
  bit           stray_due = 0;

  initial begin
    req_ready = 0;
    fill_valid = 0;
    fill_addr = '0;
    fill_beat = '0;
    fill_data = '0;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR: %t memory: %s", $realtime, message);
    end
  endfunction

  function automatic logic [63:0] peek(logic [28:0] addr, int slot);
    if (!lines.exists(addr)) begin
      return '0;
    end
    return lines[addr][64 * slot +: 64];
  endfunction

  function automatic void poke(logic [28:0] addr, int slot, logic [63:0] value);
    logic [511:0] line;
    line = '0;
    if (lines.exists(addr)) begin
      line = lines[addr];
    end
    line[64 * slot +: 64] = value;
    store(addr, line);
  endfunction

  function automatic int commits_waiting();
    return commit_log.size();
  endfunction

  function automatic logic [28:0] next_commit();
    return commit_log.pop_front();
  endfunction

  function automatic int reads_of(logic [28:0] line);
    int count;
    count = 0;
    foreach (read_log[i]) begin
      if (read_log[i] == line) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int line_count();
    return written_lines.size();
  endfunction

  function automatic logic [28:0] line_at(int index);
    return written_lines[index];
  endfunction

  function automatic void store(logic [28:0] addr, logic [511:0] line);
    if (!lines.exists(addr)) begin
      written_lines.push_back(addr);
    end
    lines[addr] = line;
  endfunction

  function automatic int outstanding_reads();
    int count;
    count = 0;
    foreach (reads[i]) begin
      if (reads[i].epoch == epoch) begin
        count++;
      end
    end
    return count;
  endfunction

  // reads accepted before a reset of the clk domain are never answered
  function automatic void forget_reads();
    reads.delete();
    fill_valid = 0;
    fill_index = -1;
    fill_taken = 0;
    stop_fill_after_beat = -1;
    stray_due = 0;
  endfunction

  function automatic void discard_burst(string reason);
    if (burst_open) begin
      discards++;
      burst_open = 0;
      if (checking) begin
        $display("NOTE: %t memory: unfinished write-back of line %h discarded by %s", $realtime, burst_addr, reason);
      end
    end
  endfunction

  // a fill beat that answers no read, presented at once and held until taken
  function automatic void present_stray(logic [28:0] addr, logic [1:0] beat, logic [127:0] data);
    fill_valid = 1;
    fill_addr = addr;
    fill_beat = beat;
    fill_data = data;
    fill_index = -2;
    stray_taken_cycle = -1;
  endfunction

  // request side
  function automatic void take_request();
    read_t entry;
    if (fresh_after_reset) begin
      fresh_after_reset = 0;
      if (req_write && req_beat != 0) begin
        fail($sformatf("first request after reset is write-back beat %0d of line %h", req_beat, req_addr));
      end
    end

    if (!req_write) begin
      if (req_beat != 0 || !req_last || req_data != '0) begin
        fail($sformatf("read request of line %h with beat %0d, last %0d, data %h", req_addr, req_beat, req_last,
                       req_data));
      end
      discard_burst("a read request");
      entry.addr = req_addr;
      entry.data = '0;
      if (lines.exists(req_addr)) begin
        entry.data = lines[req_addr];
      end
      entry.due = cycle + latency_min + $urandom_range(latency_max - latency_min);
      entry.next_beat = 0;
      entry.epoch = epoch;
      reads.push_back(entry);
      reads_accepted++;
      read_log.push_back(req_addr);
      if (outstanding_reads() > 1) begin
        fail($sformatf("%0d reads outstanding", outstanding_reads()));
      end
      return;
    end

    write_beats++;
    if (req_last != (req_beat == 3)) begin
      fail($sformatf("write-back beat %0d of line %h with last %0d", req_beat, req_addr, req_last));
    end
    if (req_beat == 0) begin
      discard_burst("a new beat 0");
      burst_open = 1;
      burst_addr = req_addr;
      burst_next = 1;
      burst_data = '0;
      burst_data[127:0] = req_data;
      write_start_log.push_back(req_addr);
    end else if (!burst_open || burst_next != req_beat || burst_addr != req_addr) begin
      fail($sformatf("write-back beat %0d of line %h continues no burst", req_beat, req_addr));
      burst_open = 0;
    end else begin
      burst_data[128 * req_beat +: 128] = req_data;
      burst_next++;
    end

    if (req_beat == 3 && burst_open && burst_next == 4) begin
      store(burst_addr, burst_data);
      commits++;
      commit_log.push_back(burst_addr);
      burst_open = 0;
    end

    if (stop_write_after_beat >= 0 && req_beat == stop_write_after_beat) begin
      stop_write_after_beat = -1;
      hold_requests = 1;
    end
  endfunction

  // fill side
  function automatic int choose_fill();
    int candidates [$];
    foreach (reads[i]) begin
      if (reads[i].due <= cycle) begin
        candidates.push_back(i);
      end
    end
    if (candidates.size() == 0) begin
      return -1;
    end
    if (!interleave) begin
      // finish a started line before the next one
      foreach (candidates[k]) begin
        if (reads[candidates[k]].next_beat != 0) begin
          return candidates[k];
        end
      end
      return candidates[0];
    end
    // change lines at every beat where another line is due
    foreach (candidates[k]) begin
      if (reads[candidates[k]].addr != last_fill_addr) begin
        return candidates[k];
      end
    end
    return candidates[0];
  endfunction

  always @(posedge clk) begin
    cycle++;
    request_taken = req_valid && req_ready;
    fill_taken = fill_valid && fill_ready;
    if (request_taken) begin
      if (trace) begin
        $display("TRACE: %t memory request write %0d line %h beat %0d", $realtime, req_write, req_addr, req_beat);
      end
      take_request();
    end
    if (fill_taken && trace) begin
      $display("TRACE: %t memory fill line %h beat %0d", $realtime, fill_addr, fill_beat);
    end
    if (fill_taken && fill_index == -2) begin
      stray_taken_cycle = cycle;
    end else if (fill_taken) begin
      if (stop_fill_after_beat >= 0 && fill_beat == 2'(stop_fill_after_beat)) begin
        stop_fill_after_beat = -1;
        fill_stopped = 1;
      end
      if (reads[fill_index].next_beat == 0 && open_fills > 0) begin
        interleaved++;
      end
      if (reads[fill_index].next_beat == 0) begin
        open_fills++;
      end
      if (reads[fill_index].next_beat == 3) begin
        open_fills--;
      end
      last_fill_addr = reads[fill_index].addr;
      reads[fill_index].next_beat++;
      if (reads[fill_index].next_beat == 4) begin
        reads.delete(fill_index);
        stray_due = stray_after_line;
      end
    end
  end

  always @(negedge clk) begin
    // nothing is taken before the first reset has acted, since the block starts from a random state
    req_ready = checking && !hold_requests && ($urandom_range(99) < ready_percent);

    if (fill_taken) begin
      fill_valid = 0;
      fill_taken = 0;
    end

    // a beat of no read, straight after the last beat of a line
    if (!fill_valid && stray_due) begin
      stray_due = 0;
      present_stray(29'($urandom), 2'(1 + $urandom_range(1)), {$urandom, $urandom, $urandom, $urandom});
    end
    if (!fill_valid && !fill_stopped && $urandom_range(99) >= fill_gap_percent) begin
      fill_index = choose_fill();
      if (fill_index >= 0) begin
        fill_valid = 1;
        fill_addr = reads[fill_index].addr;
        fill_beat = 2'(reads[fill_index].next_beat);
        fill_data = reads[fill_index].data[128 * reads[fill_index].next_beat +: 128];
      end
    end
  end

endmodule
