module front_lock_table
  import rce_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,

  // lock requests from the engine
  input  logic          lock_req_valid,
  input  lock_request_t lock_req,
  output logic          lock_req_done,
  output logic          lock_req_granted,
  output lock_handle_t  lock_handle,

  // releases
  input  logic          release_dst_valid,
  input  logic [3:0]    release_dst_entry,
  input  logic          release_src_valid,
  input  logic          release_src0_valid,
  input  logic [3:0]    release_src0_entry,
  input  logic          release_src1_valid,
  input  logic [3:0]    release_src1_entry,

  // remaining stripe ranges of the descriptors in flight
  input  logic          range_write,
  input  logic [2:0]    range_seq,
  input  logic [5:0]    range_volume,
  input  logic [31:0]   range_src_first,
  input  logic [31:0]   range_src_last,
  input  logic [31:0]   range_dst_first,
  input  logic [31:0]   range_dst_last,
  input  logic          range_clear,
  input  logic [2:0]    range_clear_seq,
  input  logic [2:0]    oldest_seq,
  output logic          range_room
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_SCAN,
    STATE_LOOKUP_DST,
    STATE_LOOKUP_SRC_LOW,
    STATE_LOOKUP_SRC_HIGH,
    STATE_DONE,
    STATE_UPDATE
  } state_t;

  localparam int ENTRIES = 16;
  localparam int SLOTS = 4;

  state_t        state_q;
  logic          request_clk;
  lock_request_t request_q;
  logic          need_src_low_q;
  logic          need_src_high_q;
  logic [31:0]   request_dst_next_q;

  // range slots, one per descriptor in flight
  logic [SLOTS-1:0]        slot_valid_q;
  logic [SLOTS-1:0][2:0]   slot_seq_q;
  logic [SLOTS-1:0]        slot_free_select;
  logic [SLOTS-1:0]        slot_write;
  logic [SLOTS-1:0]        slot_update;
  logic [SLOTS-1:0]        slot_bound_clk;
  logic [SLOTS-1:0]        slot_next_clk;
  logic [SLOTS-1:0][5:0]   slot_volume;
  logic [SLOTS-1:0][31:0]  slot_dst_next;
  logic [SLOTS-1:0][31:0]  slot_dst_last;
  logic [SLOTS-1:0][31:0]  slot_src_next;
  logic [SLOTS-1:0][31:0]  slot_src_last;
  logic                    range_update;
  logic [31:0]             range_dst_next;
  logic [31:0]             range_src_next;

  // age scan
  logic [2:0]    scan_slot_q;
  logic          scan_issue;
  logic [2:0]    request_age;
  logic [2:0]    slot_age;
  logic          scan_valid_q;
  logic          scan_older_q;
  logic [5:0]    scan_volume_q;
  logic [31:0]   scan_dst_next_q;
  logic [31:0]   scan_dst_last_q;
  logic [31:0]   scan_src_next_q;
  logic [31:0]   scan_src_last_q;
  logic          scan_conflict;
  logic          conflict_q;

  // entries
  // A shared entry has at most 15 holders, because each holder is a step that also
  // holds its own exclusive entry.
  logic [ENTRIES-1:0]       entry_valid_q;
  logic [ENTRIES-1:0][3:0]  entry_count_q;
  logic [ENTRIES-1:0]       entry_exclusive;
  logic [ENTRIES-1:0][37:0] entry_key;
  logic [ENTRIES-1:0]       key_clk;

  // lookup
  logic [37:0]        lookup_key_q;
  logic               lookup_exclusive_q;
  logic               lookup_active;
  logic [ENTRIES-1:0] match;
  logic               any_match;
  logic               exclusive_match;
  logic [ENTRIES-1:0] free_select;
  logic               any_free;
  logic               lookup_ok;
  logic               lookup_allocate;
  logic               lookup_increment;
  logic [3:0]         match_index;
  logic [3:0]         free_index;
  logic [3:0]         lookup_index;
  logic [ENTRIES-1:0] increment;
  logic [ENTRIES-1:0] allocate;

  // result of the sequence
  logic               granted_q;
  logic               dst_taken_q;
  logic [3:0]         dst_entry_q;
  logic               src0_valid_q;
  logic [3:0]         src0_entry_q;
  logic               src1_valid_q;
  logic [3:0]         src1_entry_q;

  // releases
  logic               release_dst_valid_q;
  logic [3:0]         release_dst_entry_q;
  logic               release_src0_valid_q;
  logic [3:0]         release_src0_entry_q;
  logic               release_src1_valid_q;
  logic [3:0]         release_src1_entry_q;
  logic               rollback;
  logic [ENTRIES-1:0] release_one;
  logic [ENTRIES-1:0] release_two;

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= STATE_IDLE;
    end else begin
      case (state_q)
        STATE_IDLE: begin
          if (lock_req_valid) begin
            state_q <= STATE_SCAN;
          end
        end
        STATE_SCAN: begin
          if (!scan_issue && !scan_valid_q) begin
            if (conflict_q) begin
              state_q <= STATE_DONE;
            end else begin
              state_q <= STATE_LOOKUP_DST;
            end
          end
        end
        STATE_LOOKUP_DST: begin
          if (!lookup_ok) begin
            state_q <= STATE_DONE;
          end else if (need_src_low_q) begin
            state_q <= STATE_LOOKUP_SRC_LOW;
          end else if (need_src_high_q) begin
            state_q <= STATE_LOOKUP_SRC_HIGH;
          end else begin
            state_q <= STATE_DONE;
          end
        end
        STATE_LOOKUP_SRC_LOW: begin
          if (lookup_ok && need_src_high_q) begin
            state_q <= STATE_LOOKUP_SRC_HIGH;
          end else begin
            state_q <= STATE_DONE;
          end
        end
        STATE_LOOKUP_SRC_HIGH: begin
          state_q <= STATE_DONE;
        end
        STATE_DONE: begin
          if (granted_q && range_write) begin
            state_q <= STATE_UPDATE;
          end else begin
            state_q <= STATE_IDLE;
          end
        end
        STATE_UPDATE: begin
          if (!range_write) begin
            state_q <= STATE_IDLE;
          end
        end
        default: begin
          state_q <= STATE_IDLE;
        end
      endcase
    end
  end

  // request capture
  rce_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (state_q == STATE_IDLE),
    .test_mode (test_mode),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_q <= lock_req;
  end

  always_ff @(posedge clk) begin
    if (state_q == STATE_SCAN) begin
      need_src_low_q <= (request_q.src_low != request_q.dst_stripe);
      need_src_high_q <= (request_q.src_high != request_q.src_low)
                       & (request_q.src_high != request_q.dst_stripe);
      request_dst_next_q <= request_q.dst_stripe + 32'd1;
    end
  end

  // age scan over the slots, one per cycle
  assign scan_issue = (state_q == STATE_SCAN) & ~scan_slot_q[2];
  assign request_age = request_q.seq - oldest_seq;
  assign slot_age = slot_seq_q[scan_slot_q[1:0]] - oldest_seq;

  always_ff @(posedge clk) begin
    if (state_q == STATE_IDLE) begin
      scan_slot_q <= '0;
    end else if (scan_issue) begin
      scan_slot_q <= scan_slot_q + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_valid_q <= 1'b0;
    end else begin
      scan_valid_q <= scan_issue;
    end
  end

  always_ff @(posedge clk) begin
    scan_older_q <= slot_valid_q[scan_slot_q[1:0]] & (slot_age < request_age);
    scan_volume_q <= slot_volume[scan_slot_q[1:0]];
    scan_dst_next_q <= slot_dst_next[scan_slot_q[1:0]];
    scan_dst_last_q <= slot_dst_last[scan_slot_q[1:0]];
    scan_src_next_q <= slot_src_next[scan_slot_q[1:0]];
    scan_src_last_q <= slot_src_last[scan_slot_q[1:0]];
  end

  // The older descriptor still writes [dst_next, dst_last] and reads [src_next, src_last].
  assign scan_conflict = scan_valid_q
                       & scan_older_q
                       & (scan_volume_q == request_q.volume)
                       & (((scan_dst_next_q <= request_q.dst_stripe)
                           & (request_q.dst_stripe <= scan_dst_last_q))
                          | ((scan_dst_next_q <= scan_dst_last_q)
                             & (scan_dst_next_q <= request_q.src_high)
                             & (request_q.src_low <= scan_dst_last_q))
                          | ((scan_src_next_q <= request_q.dst_stripe)
                             & (request_q.dst_stripe <= scan_src_last_q)));

  always_ff @(posedge clk) begin
    if (state_q == STATE_IDLE) begin
      conflict_q <= 1'b0;
    end else if (scan_conflict) begin
      conflict_q <= 1'b1;
    end
  end

  // lookup key, registered one cycle ahead of its lookup
  always_ff @(posedge clk) begin
    if (state_q == STATE_SCAN) begin
      lookup_key_q <= {request_q.volume, request_q.dst_stripe};
      lookup_exclusive_q <= 1'b1;
    end else if (state_q == STATE_LOOKUP_DST && need_src_low_q) begin
      lookup_key_q <= {request_q.volume, request_q.src_low};
      lookup_exclusive_q <= 1'b0;
    end else begin
      lookup_key_q <= {request_q.volume, request_q.src_high};
      lookup_exclusive_q <= 1'b0;
    end
  end

  // compare against all entries and pick a free one
  assign lookup_active = (state_q == STATE_LOOKUP_DST)
                       | (state_q == STATE_LOOKUP_SRC_LOW)
                       | (state_q == STATE_LOOKUP_SRC_HIGH);

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      match[e] = entry_valid_q[e] & (entry_key[e] == lookup_key_q);
    end
  end

  assign any_match = |match;
  assign exclusive_match = |(match & entry_exclusive);
  assign free_select = ~entry_valid_q & (entry_valid_q + 16'd1);
  assign any_free = ~&entry_valid_q;

  always_comb begin
    match_index = '0;
    free_index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (match[e]) begin
        match_index = match_index | 4'(e);
      end
      if (free_select[e]) begin
        free_index = free_index | 4'(e);
      end
    end
  end

  always_comb begin
    if (lookup_exclusive_q) begin
      lookup_ok = ~any_match & any_free;
    end else if (any_match) begin
      lookup_ok = ~exclusive_match;
    end else begin
      lookup_ok = any_free;
    end
  end

  assign lookup_allocate = lookup_active & lookup_ok & (lookup_exclusive_q | ~any_match);
  assign lookup_increment = lookup_active & lookup_ok & ~lookup_exclusive_q & any_match;
  assign lookup_index = lookup_increment ? match_index : free_index;

  // result of the sequence
  always_ff @(posedge clk) begin
    if (state_q == STATE_IDLE) begin
      dst_taken_q <= 1'b0;
      src0_valid_q <= 1'b0;
      src1_valid_q <= 1'b0;
    end
    if (state_q == STATE_LOOKUP_DST) begin
      dst_taken_q <= lookup_ok;
      dst_entry_q <= lookup_index;
    end
    if (state_q == STATE_LOOKUP_SRC_LOW) begin
      src0_valid_q <= lookup_ok;
      src0_entry_q <= lookup_index;
    end
    if (state_q == STATE_LOOKUP_SRC_HIGH) begin
      src1_valid_q <= lookup_ok;
      src1_entry_q <= lookup_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || state_q == STATE_SCAN) begin
      granted_q <= 1'b0;
    end else if (lookup_active) begin
      granted_q <= lookup_ok;
    end
  end

  assign lock_req_done = (state_q == STATE_DONE);
  assign lock_req_granted = granted_q;
  assign lock_handle.dst_entry = dst_entry_q;
  assign lock_handle.src0_valid = src0_valid_q;
  assign lock_handle.src0_entry = src0_entry_q;
  assign lock_handle.src1_valid = src1_valid_q;
  assign lock_handle.src1_entry = src1_entry_q;

  // releases, registered at the input
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_dst_valid_q <= 1'b0;
      release_src0_valid_q <= 1'b0;
      release_src1_valid_q <= 1'b0;
    end else begin
      release_dst_valid_q <= release_dst_valid;
      release_src0_valid_q <= release_src_valid & release_src0_valid;
      release_src1_valid_q <= release_src_valid & release_src1_valid;
    end
  end

  always_ff @(posedge clk) begin
    release_dst_entry_q <= release_dst_entry;
    release_src0_entry_q <= release_src0_entry;
    release_src1_entry_q <= release_src1_entry;
  end

  // rollback of a failed sequence in its done cycle
  // An entry loses at most two holders in one cycle, a released source step and the
  // rolled back source of the failed sequence, because destination entries are exclusive.
  assign rollback = (state_q == STATE_DONE) & ~granted_q;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      logic engine_release;
      logic rollback_release;
      engine_release = (release_dst_valid_q & (release_dst_entry_q == 4'(e)))
                     | (release_src0_valid_q & (release_src0_entry_q == 4'(e)))
                     | (release_src1_valid_q & (release_src1_entry_q == 4'(e)));
      rollback_release = (rollback & dst_taken_q & (dst_entry_q == 4'(e)))
                       | (rollback & src0_valid_q & (src0_entry_q == 4'(e)));
      release_one[e] = engine_release ^ rollback_release;
      release_two[e] = engine_release & rollback_release;
      increment[e] = lookup_increment & match[e];
      allocate[e] = lookup_allocate & free_select[e];
    end
  end

  // entry update
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (!rst_n) begin
        entry_valid_q[e] <= 1'b0;
      end else if (allocate[e]) begin
        entry_valid_q[e] <= 1'b1;
      end else if (release_two[e]) begin
        entry_valid_q[e] <= entry_valid_q[e] & (increment[e] | (entry_count_q[e] != 4'd2));
      end else if (release_one[e]) begin
        entry_valid_q[e] <= entry_valid_q[e] & (increment[e] | (entry_count_q[e] != 4'd1));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (allocate[e]) begin
        entry_count_q[e] <= 4'd1;
      end else begin
        entry_count_q[e] <= entry_count_q[e] + 4'(increment[e]) - {2'd0, release_two[e], release_one[e]};
      end
    end
  end

  // The key goes into the free entry on every lookup, allocated or not, so the late
  // allocate decision only reaches the valid and count flops.
  for (genvar e = 0; e < ENTRIES; e++) begin : gen_key
    logic        exclusive_q;
    logic [37:0] key_q;

    rce_clock_gate u_key_gate (
      .clk       (clk),
      .enable    (lookup_active & free_select[e]),
      .test_mode (test_mode),
      .gated_clk (key_clk[e])
    );

    always_ff @(posedge key_clk[e]) begin
      exclusive_q <= lookup_exclusive_q;
      key_q <= lookup_key_q;
    end

    assign entry_exclusive[e] = exclusive_q;
    assign entry_key[e] = key_q;
  end

  // slots: taken when the engine takes a job, freed by its done pulse
  assign slot_free_select = ~slot_valid_q & (slot_valid_q + 4'd1);
  assign range_room = ~&slot_valid_q;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_write[s] = range_write & slot_free_select[s];
      slot_update[s] = range_update & slot_valid_q[s] & (slot_seq_q[s] == request_q.seq);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!rst_n) begin
        slot_valid_q[s] <= 1'b0;
      end else if (slot_write[s]) begin
        slot_valid_q[s] <= 1'b1;
      end else if (range_clear && slot_seq_q[s] == range_clear_seq) begin
        slot_valid_q[s] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_write[s]) begin
        slot_seq_q[s] <= range_seq;
      end
    end
  end

  // The next fields share one write bus, so a grant that meets a new job's write
  // updates in a later cycle.
  assign range_update = (((state_q == STATE_DONE) & granted_q) | (state_q == STATE_UPDATE)) & ~range_write;
  assign range_dst_next = range_write ? range_dst_first : request_dst_next_q;
  assign range_src_next = range_write ? range_src_first : request_q.src_high;

  for (genvar s = 0; s < SLOTS; s++) begin : gen_slot
    logic [5:0]  volume_q;
    logic [31:0] dst_last_q;
    logic [31:0] src_last_q;
    logic [31:0] dst_next_q;
    logic [31:0] src_next_q;

    rce_clock_gate u_bound_gate (
      .clk       (clk),
      .enable    (slot_write[s]),
      .test_mode (test_mode),
      .gated_clk (slot_bound_clk[s])
    );

    rce_clock_gate u_next_gate (
      .clk       (clk),
      .enable    (slot_write[s] | slot_update[s]),
      .test_mode (test_mode),
      .gated_clk (slot_next_clk[s])
    );

    always_ff @(posedge slot_bound_clk[s]) begin
      volume_q <= range_volume;
      dst_last_q <= range_dst_last;
      src_last_q <= range_src_last;
    end

    always_ff @(posedge slot_next_clk[s]) begin
      dst_next_q <= range_dst_next;
      src_next_q <= range_src_next;
    end

    assign slot_volume[s] = volume_q;
    assign slot_dst_last[s] = dst_last_q;
    assign slot_src_last[s] = src_last_q;
    assign slot_dst_next[s] = dst_next_q;
    assign slot_src_next[s] = src_next_q;
  end

endmodule
