package rce_pkg;

  // sizing
  localparam int Q_LANES = 32;
  localparam int BEAT_BYTES = 32;
  localparam int BEAT_BITS = 256;
  localparam int CHANNELS = 4;

  // slot kinds on the channel's rd_ port
  localparam logic [2:0] SLOT_LOAD_P = 3'd0;
  localparam logic [2:0] SLOT_LOAD_Q = 3'd1;
  localparam logic [2:0] SLOT_LOAD_D = 3'd2;
  localparam logic [2:0] SLOT_DATA = 3'd3;
  localparam logic [2:0] SLOT_FLUSH = 3'd4;
  localparam logic [2:0] SLOT_READ_P = 3'd5;
  localparam logic [2:0] SLOT_READ_Q = 3'd6;

  // completion status
  localparam logic [3:0] STATUS_OK = 4'd0;
  localparam logic [3:0] STATUS_BAD_OPCODE = 4'd1;
  localparam logic [3:0] STATUS_BAD_VOLUME = 4'd2;
  localparam logic [3:0] STATUS_RANGE = 4'd3;
  localparam logic [3:0] STATUS_OVERLAP = 4'd4;
  localparam logic [3:0] STATUS_READ_ERROR = 4'd5;
  localparam logic [3:0] STATUS_WRITE_ERROR = 4'd6;
  localparam logic [3:0] STATUS_PROTOCOL = 4'd7;

  localparam logic [3:0] OPCODE_COPY = 4'd1;

  // one descriptor handed from the front to the engine, after its checks and divisions
  typedef struct packed {
    logic [2:0]  seq;           // arrival order, modulo 8
    logic [5:0]  volume;
    logic        raid6;
    logic [4:0]  disks;         // n
    logic [4:0]  data_strips;   // k
    logic [3:0]  strip_log2;
    logic [5:0]  stride_log2;
    logic [27:0] base_4k;       // base address bits [39:12]
    logic        crc_enable;
    logic [31:0] length;
    logic [31:0] src_stripe;
    logic [3:0]  src_index;
    logic [11:0] src_offset;
    logic [3:0]  src_parity_disk;
    logic [31:0] dst_stripe;
    logic [3:0]  dst_index;
    logic [11:0] dst_offset;
    logic [3:0]  dst_parity_disk;
  } job_t;

  // one step's lock request: destination stripe exclusive, source stripes src_low..src_high shared
  typedef struct packed {
    logic [2:0]  seq;
    logic [5:0]  volume;
    logic [31:0] dst_stripe;
    logic [31:0] src_low;
    logic [31:0] src_high;      // equal to src_low when one source stripe feeds the step
  } lock_request_t;

  // entries held by one granted step
  typedef struct packed {
    logic [3:0]  dst_entry;
    logic        src0_valid;
    logic [3:0]  src0_entry;
    logic        src1_valid;
    logic [3:0]  src1_entry;
  } lock_handle_t;

endpackage
