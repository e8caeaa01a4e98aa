package tmu_pkg;

  // shared by the spine, the slice and the testbench, so no unit uses every constant
  /* verilator lint_off UNUSEDPARAM */

  // command opcodes
  localparam logic [3:0] OPC_POST = 4'd0;
  localparam logic [3:0] OPC_FLUSH = 4'd1;
  localparam logic [3:0] OPC_RESTORE = 4'd2;
  localparam logic [3:0] OPC_COUNTER_LOAD = 4'd3;
  localparam logic [3:0] OPC_RESUME = 4'd4;
  localparam logic [3:0] OPC_PROBE = 4'd5;

  // restore queue field
  localparam logic [1:0] QUEUE_POSTED = 2'd0;
  localparam logic [1:0] QUEUE_UNEXPECTED = 2'd1;
  localparam logic [1:0] QUEUE_WILDCARD = 2'd2;

  // referral kinds
  localparam logic [3:0] KIND_ARRIVAL = 4'd0;
  localparam logic [3:0] KIND_COMMAND = 4'd1;
  localparam logic [3:0] KIND_POSTED = 4'd2;
  localparam logic [3:0] KIND_UNEXPECTED = 4'd3;
  localparam logic [3:0] KIND_WILDCARD = 4'd4;
  localparam logic [3:0] KIND_FLUSH_DONE = 4'd5;

  // referral reasons
  localparam logic [3:0] REASON_FIRMWARE_MODE = 4'd0;
  localparam logic [3:0] REASON_BUCKET_FULL = 4'd1;
  localparam logic [3:0] REASON_WILDCARD_FULL = 4'd2;
  localparam logic [3:0] REASON_WILDCARD_UNEXPECTED = 4'd3;
  localparam logic [3:0] REASON_COUNTER_WINDOW = 4'd4;
  localparam logic [3:0] REASON_FLUSH_ENTRY = 4'd5;
  localparam logic [3:0] REASON_FLUSH_DONE = 4'd6;
  localparam logic [3:0] REASON_PROBE = 4'd7;
  localparam logic [3:0] REASON_RESUME_REFUSED = 4'd8;
  localparam logic [3:0] REASON_CONFIG_REFUSED = 4'd9;
  localparam logic [3:0] REASON_ILLEGAL = 4'd10;

  // header record
  localparam int HDR_HANDLE_LSB = 0;
  localparam int HDR_TAG_LSB = 14;
  localparam int HDR_SOURCE_LSB = 30;
  localparam int HDR_COMM_LSB = 46;

  // command record, also the slice operation word below bit 80
  localparam int CMD_OPCODE_LSB = 0;
  localparam int CMD_COMM_LSB = 4;
  localparam int CMD_HANDLE_LSB = 12;
  localparam int CMD_TAG_LSB = 26;
  localparam int CMD_SOURCE_LSB = 42;
  localparam int CMD_ANY_TAG_BIT = 58;
  localparam int CMD_ANY_SOURCE_BIT = 59;
  localparam int CMD_COUNTER_LSB = 60;
  localparam int CMD_QUEUE_LSB = 76;
  localparam int OP_ARRIVAL_BIT = 80;

  // slot
  localparam int SLOT_HANDLE_LSB = 0;
  localparam int SLOT_TAG_LSB = 14;
  localparam int SLOT_SOURCE_LSB = 30;
  localparam int SLOT_COUNTER_LSB = 46;
  localparam int SLOT_ANY_TAG_BIT = 62;
  localparam int SLOT_VALID_BIT = 63;

  // result record
  localparam int RES_RECEIVE_LSB = 0;
  localparam int RES_MESSAGE_LSB = 14;
  localparam int RES_COMM_LSB = 28;
  localparam int RES_ORIGIN_BIT = 36;

  // referral record
  localparam int REF_HANDLE_LSB = 0;
  localparam int REF_TAG_LSB = 14;
  localparam int REF_SOURCE_LSB = 30;
  localparam int REF_COUNTER_LSB = 46;
  localparam int REF_ANY_TAG_BIT = 62;
  localparam int REF_ANY_SOURCE_BIT = 63;
  localparam int REF_KIND_LSB = 64;
  localparam int REF_REASON_LSB = 68;
  localparam int REF_SEQUENCE_LSB = 72;
  localparam int REF_COMM_LSB = 80;
  localparam int REF_OPCODE_LSB = 88;
  localparam int REF_QUEUE_LSB = 92;

  // sizes
  localparam int OP_WIDTH = 81;
  localparam int RES_WIDTH = 48;
  localparam int REF_WIDTH = 96;
  localparam int INPUT_FIFO_DEPTH = 4;
  localparam int RESULT_CREDITS = 8;
  localparam int REFERRAL_CREDITS = 8;

  // resume hold
  localparam int HOLD_DEPTH = 40;
  localparam int HOLD_LIMIT = 36;
  localparam int HOLD_CYCLES = 1024;

  // per-communicator count widths, sized for four slots
  localparam int QUADRANT_COUNT_WIDTH = 5;
  localparam int WILDCARD_COUNT_WIDTH = 3;

  // bank organisation
  localparam int QUEUE_BANKS = 8;
  localparam int WILDCARD_BANKS = 4;
  localparam int BANK_ADDRESS_WIDTH = 7;
  localparam int WILDCARD_ADDRESS_WIDTH = 6;

  typedef struct packed {
    logic valid;
    logic any_tag;
    logic [15:0] counter;
    logic [15:0] source;
    logic [15:0] tag;
    logic [13:0] handle;
  } slot_t;

  // operation as carried through the slice pipeline
  typedef struct packed {
    logic arrival;
    logic post;
    logic wildcard_post;
    logic flush;
    logic restore;
    logic counter_load;
    logic resume;
    logic probe;
    logic illegal;
    logic pass;
    logic flush_done;
    logic replay;
    logic [1:0] queue_id;
    logic [1:0] bucket;
    logic [7:0] comm;
    logic [3:0] opcode;
    logic any_source;
    logic any_tag;
    logic [15:0] counter;
    logic [15:0] source;
    logic [15:0] tag;
    logic [13:0] handle;
  } slice_op_t;

  typedef logic [3:0][QUADRANT_COUNT_WIDTH-1:0] quadrant_counts_t;

  typedef struct packed {
    logic [15:0] posting_counter;
    logic [15:0] arrival_counter;
    quadrant_counts_t posted_quadrant;
    quadrant_counts_t arrival_quadrant;
    logic [WILDCARD_COUNT_WIDTH-1:0] wildcard_count;
    logic [7:0] sequence_number;
    logic firmware;
    logic flush_pending;
    logic probe_mark;
  } comm_state_t;

  // rows that an operation reads or writes
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic uses_bucket(slice_op_t op);
    return op.arrival | op.post | (op.restore & ~op.queue_id[1]) | (op.pass & ~op.queue_id[1]);
  endfunction

  function automatic logic uses_wildcard(slice_op_t op);
    return op.arrival | op.wildcard_post | ((op.restore | op.pass) & (op.queue_id == QUEUE_WILDCARD));
  endfunction

  function automatic logic adds_wildcard(slice_op_t op);
    return op.wildcard_post | (op.restore & (op.queue_id == QUEUE_WILDCARD));
  endfunction

  function automatic logic changes_wildcard(slice_op_t op);
    return adds_wildcard(op) | (op.pass & (op.queue_id == QUEUE_WILDCARD));
  endfunction

  function automatic logic reads_posted(slice_op_t op);
    return op.arrival | op.post | ((op.restore | op.pass) & (op.queue_id == QUEUE_POSTED));
  endfunction

  function automatic logic reads_unexpected(slice_op_t op);
    return op.arrival | op.post | ((op.restore | op.pass) & (op.queue_id == QUEUE_UNEXPECTED));
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  /* verilator lint_on UNUSEDPARAM */

endpackage
