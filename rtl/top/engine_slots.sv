module engine_slots
  import rce_pkg::*;
  import engine_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // plan queue
  input  logic        slot_available,
  input  slot_run_t   slot_item,
  output logic        slot_take,

  // labelled slots to the launcher
  output logic        label_valid,
  output slot_label_t label,
  input  logic        label_pop
);

  logic [2:0]  kind;
  logic [1:0]  channel;
  logic        rmw;
  logic        first;
  logic        raid6;
  logic [3:0]  coef;
  logic        seg_start;
  logic        prime;
  logic [4:0]  strb_lo;
  logic [4:0]  strb_hi;
  logic [30:0] write_strip;
  lock_handle_t handle;
  logic        last_read;
  logic        step_last;
  logic        desc_last;
  logic        current_valid;
  logic [7:0]  left;
  logic        first_slot;
  logic [6:0]  run_beat;
  logic [3:0]  read_low;
  logic [6:0]  dst_beat;
  logic [6:0]  dst_left;
  logic        dst_first;

  logic        produce;
  logic        last_slot;
  logic        is_data;
  logic        is_flush;
  logic        is_load_d;
  logic        is_parity_run;
  logic        emit;
  logic [3:0]  to_boundary;
  slot_label_t next_label;
  slot_label_t spare;
  logic        spare_valid;
  logic        segment_start;
  logic        label_load;
  logic        spare_load;
  logic        item_clk;
  logic        walk_clk;
  logic        label_clk;
  logic        spare_clk;

  assign produce = current_valid && !spare_valid;
  assign label_load = !label_valid || label_pop;
  assign spare_load = label_valid && !label_pop && produce;
  assign last_slot = left == 8'd1;
  assign slot_take = slot_available && (!current_valid || produce && last_slot);
  assign segment_start = slot_item.kind == SLOT_LOAD_D || slot_item.kind == SLOT_DATA && slot_item.seg_start;

  assign is_data = kind == SLOT_DATA;
  assign is_flush = kind == SLOT_FLUSH;
  assign is_load_d = kind == SLOT_LOAD_D;
  assign is_parity_run = kind == SLOT_LOAD_P || kind == SLOT_LOAD_Q
                      || kind == SLOT_READ_P || kind == SLOT_READ_Q;
  assign emit = is_data && !(prime && first_slot) || is_flush;
  assign to_boundary = ~dst_beat[3:0];

  // label of the next slot
  always_comb begin
    next_label.channel = channel;
    next_label.kind = kind;
    next_label.beat = is_parity_run ? run_beat : dst_beat;
    next_label.emit = emit;
    next_label.seg_start = is_data && seg_start && first_slot;
    next_label.first = first;
    next_label.rmw = rmw;
    next_label.coef = coef;
    next_label.strb_lo = (emit && dst_first) ? strb_lo : 5'd0;
    next_label.strb_hi = (emit && dst_left == 7'd0) ? strb_hi : 5'd31;
    next_label.wlast = emit ? (dst_beat[3:0] == 4'd15 || dst_left == 7'd0) : run_beat[3:0] == 4'd15;
    next_label.desc_last = desc_last && last_slot;
    next_label.read = kind <= SLOT_DATA;
    next_label.read_last = read_low == 4'd15 || last_slot;
    next_label.write = emit || kind == SLOT_READ_P || kind == SLOT_READ_Q;
    next_label.burst_start = emit ? (dst_first || dst_beat[3:0] == 4'd0) : run_beat[3:0] == 4'd0;
    next_label.burst_beat = {write_strip, 4'd0} | 35'(next_label.beat);
    next_label.burst_len = (emit && dst_left < 7'(to_boundary)) ? dst_left[3:0] : (emit ? to_boundary : 4'd15);
    next_label.step_last = step_last && last_slot;
    next_label.step_read_last = last_read && last_slot;
    next_label.handle = handle;
    next_label.parity_gap = rmw && (kind == SLOT_READ_P || kind == SLOT_READ_Q);
    next_label.half_rate = Q_LANES == 16 && raid6 && emit;
  end

  // walk the current item
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
    end else if (slot_take) begin
      current_valid <= 1'b1;
    end else if (produce && last_slot) begin
      current_valid <= 1'b0;
    end
  end

  rce_clock_gate u_item_gate (
    .clk       (core_clk),
    .enable    (slot_take),
    .test_mode (test_mode),
    .gated_clk (item_clk)
  );

  always_ff @(posedge item_clk) begin
    kind <= slot_item.kind;
    channel <= slot_item.channel;
    rmw <= slot_item.rmw;
    first <= slot_item.first;
    raid6 <= slot_item.raid6;
    coef <= slot_item.coef;
    seg_start <= slot_item.seg_start;
    prime <= slot_item.prime;
    strb_lo <= slot_item.strb_lo;
    strb_hi <= slot_item.strb_hi;
    write_strip <= slot_item.write_strip;
    handle <= slot_item.handle;
    last_read <= slot_item.last_read;
    step_last <= slot_item.step_last;
    desc_last <= slot_item.desc_last;
  end

  rce_clock_gate u_walk_gate (
    .clk       (core_clk),
    .enable    (slot_take || produce),
    .test_mode (test_mode),
    .gated_clk (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    if (slot_take) begin
      left <= slot_item.count;
      first_slot <= 1'b1;
      run_beat <= 7'd0;
      read_low <= slot_item.read_low;
    end else begin
      left <= left - 8'd1;
      first_slot <= 1'b0;
      run_beat <= run_beat + 7'd1;
      read_low <= read_low + 4'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (slot_take && segment_start) begin
      dst_beat <= slot_item.dst_beat;
      dst_left <= slot_item.dst_left;
      dst_first <= 1'b1;
    end else if (produce && (emit || is_load_d)) begin
      dst_beat <= dst_beat + 7'd1;
      if (emit) begin
        dst_left <= dst_left - 7'd1;
        dst_first <= 1'b0;
      end
    end
  end

  // head and spare give one label per cycle with a registered full
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      label_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (label_load) begin
      label_valid <= spare_valid || produce;
      spare_valid <= 1'b0;
    end else if (produce) begin
      spare_valid <= 1'b1;
    end
  end

  rce_clock_gate u_label_gate (
    .clk       (core_clk),
    .enable    (label_load),
    .test_mode (test_mode),
    .gated_clk (label_clk)
  );

  always_ff @(posedge label_clk) begin
    label <= spare_valid ? spare : next_label;
  end

  rce_clock_gate u_spare_gate (
    .clk       (core_clk),
    .enable    (spare_load),
    .test_mode (test_mode),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare <= next_label;
  end

endmodule
