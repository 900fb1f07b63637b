package engine_pkg;

  import rce_pkg::*;

  // read beats requested ahead of the launcher
  localparam int READ_AHEAD_BEATS = 128;

  // a run of reads starts launching this long after its first AR, to cover the DRAM read latency
  localparam int READ_WARM_CYCLES = 64;

  // launch to W skid (7) plus credit return (2) plus one
  localparam int W_SKID_DEPTH = 10;

  // a job bound to its channel, as the planner walks it
  typedef struct packed {
    logic [1:0]  channel;
    logic [2:0]  seq;
    logic [5:0]  volume;
    logic        raid6;
    logic [4:0]  disks;
    logic [4:0]  data_strips;
    logic [3:0]  strip_log2;
    logic [5:0]  stride_log2;
    logic [27:0] base_4k;
    logic [31:0] length;
    logic [31:0] src_stripe;
    logic [3:0]  src_index;
    logic [11:0] src_offset;
    logic [3:0]  src_parity_disk;
    logic [31:0] dst_stripe;
    logic [3:0]  dst_index;
    logic [11:0] dst_offset;
    logic [3:0]  dst_parity_disk;
  } plan_job_t;

  // one run of consecutive slots of one kind, as the read requests see it
  typedef struct packed {
    logic [2:0]   kind;
    logic [34:0]  beat;          // address bits [39:5] of the first read beat
    logic [7:0]   count;
  } read_run_t;

  // the same run, as the slot generator sees it
  typedef struct packed {
    logic [2:0]   kind;
    logic [1:0]   channel;
    logic         rmw;
    logic         first;
    logic         raid6;
    logic [3:0]   coef;
    logic [3:0]   read_low;      // position of the first read beat in its 512 bytes
    logic [7:0]   count;
    logic         seg_start;
    logic         prime;         // the first source slot only fills the realigner
    logic [6:0]   dst_beat;      // first destination beat of the segment
    logic [6:0]   dst_left;      // destination beats of the segment less one
    logic [4:0]   strb_lo;
    logic [4:0]   strb_hi;
    logic [30:0]  write_strip;   // address bits [39:9] of the written strip
    lock_handle_t handle;
    logic         last_read;
    logic         step_last;
    logic         desc_last;
  } slot_run_t;

  // one slot, labelled ahead of its launch
  typedef struct packed {
    logic [1:0]   channel;
    logic [2:0]   kind;
    logic [6:0]   beat;
    logic         emit;
    logic         seg_start;
    logic         first;
    logic         rmw;
    logic [3:0]   coef;
    logic [4:0]   strb_lo;
    logic [4:0]   strb_hi;
    logic         wlast;
    logic         desc_last;
    logic         read;          // takes the R skid head
    logic         read_last;     // the R beat must carry rlast
    logic         write;         // gives one W beat
    logic         burst_start;   // first W beat of a burst, pushes its AW
    logic [34:0]  burst_beat;
    logic [3:0]   burst_len;
    logic         step_last;
    logic         step_read_last;
    lock_handle_t handle;
    logic         parity_gap;    // READ_P or READ_Q of a read-modify-write step
    logic         half_rate;     // no slot to this channel in the next cycle
  } slot_label_t;

endpackage
