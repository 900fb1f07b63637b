module engine_planner
  import rce_pkg::*;
  import engine_pkg::*;
(
  input  logic          core_clk,
  input  logic          rst_n,

  // bound jobs
  input  logic          job_valid,
  output logic          job_take,
  input  plan_job_t     job,

  // lock table
  output logic          lock_req_valid,
  output lock_request_t lock_req,
  input  logic          lock_req_done,
  input  logic          lock_req_granted,
  input  lock_handle_t  lock_handle,

  // plan queue
  output logic          item_valid,
  output read_run_t     item_read,
  output slot_run_t     item_slot,
  input  logic          item_room
);

  typedef enum logic [5:0] {
    IDLE,
    SOURCE_DISK,
    SOURCE_BASE,
    SOURCE_STRIP,
    DEST_DISK,
    DEST_BASE,
    DEST_STRIP,
    STEP_SPAN,
    STEP_ROOM,
    STEP_LENGTH,
    STEP_SOURCE_END,
    STEP_SOURCE_HIGH,
    LOCK,
    BACKOFF,
    PUT_LOAD_P,
    PUT_LOAD_Q,
    SEG_ROOM,
    SEG_LENGTH,
    SEG_ENDS,
    SEG_BEATS,
    SEG_COUNTS,
    SEG_FLUSH,
    PUT_LOAD_D,
    PUT_SOURCE_A,
    SOURCE_NEXT,
    PUT_SOURCE_B,
    PUT_FLUSH,
    DEST_NEXT,
    PUT_READ_P,
    PUT_READ_Q,
    STRIPE_NEXT
  } state_t;

  state_t state;

  // job constants
  logic [1:0]  channel;
  logic [2:0]  seq;
  logic [5:0]  volume;
  logic        raid6;
  logic [4:0]  disks;
  logic [4:0]  data_strips;
  logic [3:0]  strip_log2;
  logic [5:0]  stride_log2;
  logic [39:0] base;
  logic [12:0] strip_bytes;
  logic [15:0] stripe_bytes;
  logic [7:0]  strip_beats;

  // walk positions
  logic [31:0] remaining;
  logic [31:0] dst_stripe;
  logic [3:0]  dst_index;
  logic [11:0] dst_offset;
  logic [3:0]  dst_parity;
  logic [3:0]  dst_disk;
  logic [31:0] src_stripe;
  logic [3:0]  src_index;
  logic [11:0] src_offset;
  logic [3:0]  src_parity;
  logic [3:0]  src_disk;
  logic        job_start;
  logic        new_stripe;

  // addresses
  logic [39:0] stripe_shift;
  logic [39:0] disk_shift;
  logic [39:0] q_shift;
  logic [39:0] dst_stripe_base;
  logic [39:0] src_stripe_base;
  logic [30:0] dst_strip;
  logic [30:0] src_strip;
  logic [30:0] p_strip;
  logic [30:0] q_strip;

  // step
  logic [15:0] dst_span;
  logic [15:0] src_span;
  logic [15:0] step_room;
  logic [15:0] step_length;
  logic [16:0] src_span_end;
  logic [31:0] src_high;
  logic        full;
  lock_handle_t handle;
  logic [3:0]  backoff;

  // segment
  logic [12:0] seg_room;
  logic [12:0] seg_length;
  logic [11:0] dst_end;
  logic [13:0] src_end;
  logic        seg_last;
  logic        src_crosses;
  logic        src_advance;
  logic [6:0]  a_last;
  logic [6:0]  b_last;
  logic [6:0]  dst_left;
  logic [7:0]  count_a;
  logic [7:0]  count_b;
  logic        flush;
  logic        lead;

  logic [3:0]  q_disk;
  logic [3:0]  src_disk_next;
  logic [3:0]  dst_disk_next;
  logic [3:0]  last_index;
  logic        put;
  logic [2:0]  kind;
  logic [34:0] read_beat;
  logic [7:0]  count;

  // data disk of strip index under parity disk, one wrap at most
  function automatic logic [3:0] data_disk(input logic [3:0] parity, input logic [3:0] index,
                                           input logic second_parity, input logic [4:0] disk_count);
    logic [5:0] raw;
    raw = 6'(parity) + 6'(index) + (second_parity ? 6'd2 : 6'd1);
    if (raw >= 6'(disk_count)) begin
      raw = raw - 6'(disk_count);
    end
    return raw[3:0];
  endfunction

  assign q_disk = (5'(dst_parity) + 5'd1 == disks) ? 4'd0 : dst_parity + 4'd1;
  assign src_disk_next = data_disk(src_parity, src_index, raid6, disks);
  assign dst_disk_next = data_disk(dst_parity, dst_index, raid6, disks);
  assign last_index = 4'(data_strips - 5'd1);

  assign job_take = state == IDLE && job_valid;

  // lock request of the step
  assign lock_req_valid = state == LOCK;
  assign lock_req.seq = seq;
  assign lock_req.volume = volume;
  assign lock_req.dst_stripe = dst_stripe;
  assign lock_req.src_low = src_stripe;
  assign lock_req.src_high = src_high;

  // items
  assign put = state == PUT_LOAD_P || state == PUT_LOAD_Q || state == PUT_LOAD_D
            || state == PUT_SOURCE_A || state == PUT_SOURCE_B || state == PUT_FLUSH
            || state == PUT_READ_P || state == PUT_READ_Q;
  assign item_valid = put && item_room;

  always_comb begin
    kind = SLOT_DATA;
    read_beat = {src_strip, 4'd0} | 35'(src_offset[11:5]);
    count = count_a;
    case (state)
      PUT_LOAD_P: begin
        kind = SLOT_LOAD_P;
        read_beat = {p_strip, 4'd0};
        count = strip_beats;
      end
      PUT_LOAD_Q: begin
        kind = SLOT_LOAD_Q;
        read_beat = {q_strip, 4'd0};
        count = strip_beats;
      end
      PUT_LOAD_D: begin
        kind = SLOT_LOAD_D;
        read_beat = {dst_strip, 4'd0} | 35'(dst_offset[11:5]);
        count = 8'(dst_left) + 8'd1;
      end
      PUT_SOURCE_B: begin
        read_beat = {src_strip, 4'd0};
        count = count_b;
      end
      PUT_FLUSH: begin
        kind = SLOT_FLUSH;
        count = 8'd1;
      end
      PUT_READ_P: begin
        kind = SLOT_READ_P;
        count = strip_beats;
      end
      PUT_READ_Q: begin
        kind = SLOT_READ_Q;
        count = strip_beats;
      end
      default: begin
      end
    endcase
  end

  assign item_read.kind = kind;
  assign item_read.beat = read_beat;
  assign item_read.count = count;

  assign item_slot.kind = kind;
  assign item_slot.channel = channel;
  assign item_slot.rmw = !full;
  assign item_slot.first = full && dst_index == 4'd0;
  assign item_slot.raid6 = raid6;
  assign item_slot.coef = dst_index;
  assign item_slot.read_low = read_beat[3:0];
  assign item_slot.count = count;
  assign item_slot.seg_start = state == PUT_SOURCE_A;
  assign item_slot.prime = state == PUT_SOURCE_A && lead;
  assign item_slot.dst_beat = dst_offset[11:5];
  assign item_slot.dst_left = dst_left;
  assign item_slot.strb_lo = dst_offset[4:0];
  assign item_slot.strb_hi = dst_end[4:0];
  assign item_slot.write_strip = (state == PUT_READ_P) ? p_strip : (state == PUT_READ_Q) ? q_strip : dst_strip;
  assign item_slot.handle = handle;
  assign item_slot.last_read = (state == PUT_SOURCE_A && seg_last && !src_crosses) || (state == PUT_SOURCE_B && seg_last);
  assign item_slot.step_last = state == PUT_READ_Q || (state == PUT_READ_P && !raid6);
  assign item_slot.desc_last = item_slot.step_last && remaining == 32'd0;

  // walk
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (job_valid) begin
            state <= SOURCE_DISK;
          end
        end

        // strip addresses of the current positions
        SOURCE_DISK: state <= SOURCE_BASE;
        SOURCE_BASE: state <= SOURCE_STRIP;
        SOURCE_STRIP: begin
          if (job_start) begin
            state <= DEST_DISK;
          end else if (src_crosses) begin
            state <= PUT_SOURCE_B;
          end else if (flush) begin
            state <= PUT_FLUSH;
          end else begin
            state <= DEST_NEXT;
          end
        end
        DEST_DISK: state <= DEST_BASE;
        DEST_BASE: state <= DEST_STRIP;
        DEST_STRIP: begin
          if (new_stripe) begin
            state <= STEP_SPAN;
          end else begin
            state <= SEG_ROOM;
          end
        end

        // step span and its locks
        STEP_SPAN: state <= STEP_ROOM;
        STEP_ROOM: state <= STEP_LENGTH;
        STEP_LENGTH: state <= STEP_SOURCE_END;
        STEP_SOURCE_END: state <= STEP_SOURCE_HIGH;
        STEP_SOURCE_HIGH: state <= LOCK;
        LOCK: begin
          if (lock_req_done) begin
            if (!lock_req_granted) begin
              state <= BACKOFF;
            end else if (full) begin
              state <= SEG_ROOM;
            end else begin
              state <= PUT_LOAD_P;
            end
          end
        end
        BACKOFF: begin
          if (backoff == 4'd0) begin
            state <= LOCK;
          end
        end
        PUT_LOAD_P: begin
          if (item_room && raid6) begin
            state <= PUT_LOAD_Q;
          end else if (item_room) begin
            state <= SEG_ROOM;
          end
        end
        PUT_LOAD_Q: begin
          if (item_room) begin
            state <= SEG_ROOM;
          end
        end

        // one segment per destination strip
        SEG_ROOM: state <= SEG_LENGTH;
        SEG_LENGTH: state <= SEG_ENDS;
        SEG_ENDS: state <= SEG_BEATS;
        SEG_BEATS: state <= SEG_COUNTS;
        SEG_COUNTS: state <= SEG_FLUSH;
        SEG_FLUSH: begin
          if (full) begin
            state <= PUT_SOURCE_A;
          end else begin
            state <= PUT_LOAD_D;
          end
        end
        PUT_LOAD_D: begin
          if (item_room) begin
            state <= PUT_SOURCE_A;
          end
        end
        PUT_SOURCE_A: begin
          if (item_room) begin
            if (src_advance) begin
              state <= SOURCE_NEXT;
            end else if (flush) begin
              state <= PUT_FLUSH;
            end else begin
              state <= DEST_NEXT;
            end
          end
        end
        SOURCE_NEXT: state <= SOURCE_DISK;
        PUT_SOURCE_B: begin
          if (item_room && flush) begin
            state <= PUT_FLUSH;
          end else if (item_room) begin
            state <= DEST_NEXT;
          end
        end
        PUT_FLUSH: begin
          if (item_room) begin
            state <= DEST_NEXT;
          end
        end
        DEST_NEXT: begin
          if (seg_last) begin
            state <= PUT_READ_P;
          end else begin
            state <= DEST_DISK;
          end
        end

        // parity write-out
        PUT_READ_P: begin
          if (item_room && raid6) begin
            state <= PUT_READ_Q;
          end else if (item_room) begin
            state <= STRIPE_NEXT;
          end
        end
        PUT_READ_Q: begin
          if (item_room) begin
            state <= STRIPE_NEXT;
          end
        end
        STRIPE_NEXT: begin
          if (remaining == 32'd0) begin
            state <= IDLE;
          end else begin
            state <= DEST_DISK;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      job_start <= 1'b0;
      new_stripe <= 1'b0;
      backoff <= 4'd0;
    end else begin
      case (state)
        IDLE: begin
          job_start <= 1'b1;
          new_stripe <= 1'b1;
        end
        SOURCE_STRIP: job_start <= 1'b0;
        DEST_NEXT: new_stripe <= 1'b0;
        STRIPE_NEXT: new_stripe <= 1'b1;
        LOCK: backoff <= 4'd15;
        BACKOFF: backoff <= backoff - 4'd1;
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    case (state)
      IDLE: begin
        if (job_valid) begin
          channel <= job.channel;
          seq <= job.seq;
          volume <= job.volume;
          raid6 <= job.raid6;
          disks <= job.disks;
          data_strips <= job.data_strips;
          strip_log2 <= job.strip_log2;
          stride_log2 <= job.stride_log2;
          base <= {job.base_4k, 12'd0};
          strip_bytes <= 13'd1 << job.strip_log2;
          stripe_bytes <= 16'(job.data_strips) << job.strip_log2;
          strip_beats <= 8'd1 << (job.strip_log2 - 4'd5);
          remaining <= job.length;
          dst_stripe <= job.dst_stripe;
          dst_index <= job.dst_index;
          dst_offset <= job.dst_offset;
          dst_parity <= job.dst_parity_disk;
          src_stripe <= job.src_stripe;
          src_index <= job.src_index;
          src_offset <= job.src_offset;
          src_parity <= job.src_parity_disk;
        end
      end

      SOURCE_DISK: begin
        src_disk <= src_disk_next;
        stripe_shift <= 40'(src_stripe) << strip_log2;
      end
      SOURCE_BASE: begin
        src_stripe_base <= base + stripe_shift;
        disk_shift <= 40'(src_disk) << stride_log2;
      end
      SOURCE_STRIP: src_strip <= 31'((src_stripe_base + disk_shift) >> 9);
      DEST_DISK: begin
        dst_disk <= dst_disk_next;
        stripe_shift <= 40'(dst_stripe) << strip_log2;
      end
      DEST_BASE: begin
        dst_stripe_base <= base + stripe_shift;
        disk_shift <= 40'(dst_disk) << stride_log2;
      end
      DEST_STRIP: dst_strip <= 31'((dst_stripe_base + disk_shift) >> 9);

      // the step covers the rest of the stripe or of the length
      STEP_SPAN: begin
        dst_span <= (16'(dst_index) << strip_log2) | 16'(dst_offset);
        src_span <= (16'(src_index) << strip_log2) | 16'(src_offset);
        disk_shift <= 40'(dst_parity) << stride_log2;
        q_shift <= 40'(q_disk) << stride_log2;
        src_high <= src_stripe + 32'd1;
      end
      STEP_ROOM: begin
        step_room <= stripe_bytes - dst_span;
        full <= dst_span == 16'd0 && remaining >= 32'(stripe_bytes);
        p_strip <= 31'((dst_stripe_base + disk_shift) >> 9);
        q_strip <= 31'((dst_stripe_base + q_shift) >> 9);
      end
      STEP_LENGTH: step_length <= (remaining < 32'(step_room)) ? remaining[15:0] : step_room;
      STEP_SOURCE_END: src_span_end <= 17'(src_span) + 17'(step_length);
      STEP_SOURCE_HIGH: begin
        if (src_span_end <= 17'(stripe_bytes)) begin
          src_high <= src_stripe;
        end
      end
      LOCK: begin
        if (lock_req_done) begin
          handle <= lock_handle;
        end
      end

      // segment geometry
      SEG_ROOM: begin
        seg_room <= strip_bytes - 13'(dst_offset);
        lead <= src_offset[4:0] > dst_offset[4:0];
      end
      SEG_LENGTH: seg_length <= (remaining < 32'(seg_room)) ? remaining[12:0] : seg_room;
      SEG_ENDS: begin
        dst_end <= 12'(13'(dst_offset) + seg_length - 13'd1);
        src_end <= 14'(src_offset) + 14'(seg_length);
        seg_last <= remaining == 32'(seg_length) || (seg_length == seg_room && dst_index == last_index);
      end
      SEG_BEATS: begin
        src_crosses <= src_end > 14'(strip_bytes);
        src_advance <= src_end >= 14'(strip_bytes);
        a_last <= (src_end > 14'(strip_bytes)) ? 7'(strip_beats - 8'd1) : 7'((src_end - 14'd1) >> 5);
        b_last <= 7'((src_end - 14'(strip_bytes) - 14'd1) >> 5);
      end
      SEG_COUNTS: begin
        dst_left <= dst_end[11:5] - dst_offset[11:5];
        count_a <= 8'(a_last) - 8'(src_offset[11:5]) + 8'd1;
        count_b <= src_crosses ? 8'(b_last) + 8'd1 : 8'd0;
      end
      SEG_FLUSH: flush <= 8'(dst_left) + 8'd1 + 8'(lead) > count_a + count_b;
      PUT_SOURCE_A: begin
        if (item_room && !src_advance) begin
          src_offset <= src_end[11:0];
        end
      end

      // next source strip
      SOURCE_NEXT: begin
        src_offset <= 12'(src_end - 14'(strip_bytes));
        if (src_index == last_index) begin
          src_index <= 4'd0;
          src_stripe <= src_stripe + 32'd1;
          src_parity <= (src_parity == 4'd0) ? 4'(disks - 5'd1) : src_parity - 4'd1;
        end else begin
          src_index <= src_index + 4'd1;
        end
      end

      // next destination strip
      DEST_NEXT: begin
        remaining <= remaining - 32'(seg_length);
        if (!seg_last) begin
          dst_index <= dst_index + 4'd1;
          dst_offset <= 12'd0;
        end
      end
      STRIPE_NEXT: begin
        dst_stripe <= dst_stripe + 32'd1;
        dst_index <= 4'd0;
        dst_offset <= 12'd0;
        dst_parity <= (dst_parity == 4'd0) ? 4'(disks - 5'd1) : dst_parity - 4'd1;
      end
      default: begin
      end
    endcase
  end

endmodule
