module tmu_issue
  import tmu_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic head_valid,
  input  logic [OP_WIDTH-1:0] head_data,
  output logic pop,
  input  logic pass_valid,
  input  logic [5:0] pass_comm,
  input  logic [1:0] pass_queue,
  input  logic [1:0] pass_bucket,
  input  logic pass_done,
  output logic pass_issued,
  input  logic replay_valid,
  input  slice_op_t replay_op,
  output logic replay_issued,
  input  logic [5:0] hold_owner,
  input  logic hold_owner_wait,
  input  logic credits_available,
  output logic issue,
  input  logic [63:0] wildcard_held,
  input  logic p1_valid,
  input  slice_op_t p1_op,
  input  logic p2_valid,
  input  slice_op_t p2_op,
  input  logic p3_valid,
  input  slice_op_t p3_op,
  output logic p0_valid,
  output slice_op_t p0_op
);

  slice_op_t head_op;
  slice_op_t pass_op;
  logic [3:0] opcode;
  logic command;
  logic [1:0] bucket;
  logic [1:0] slice_index;
  logic [5:0] p0_comm;
  logic older_adds_wildcard;
  logic older_holds_wildcard;
  logic head_hold;
  logic pass_hold;
  logic replay_hold;
  logic owner_hold;

  // head decode
  assign opcode = head_data[CMD_OPCODE_LSB +: 4];
  assign command = ~head_data[OP_ARRIVAL_BIT];

  tmu_bucket_index u_bucket_index (
    .comm(head_data[CMD_COMM_LSB +: 8]),
    .source(head_data[CMD_SOURCE_LSB +: 16]),
    .bucket(bucket)
  );

  always_comb begin
    head_op = '0;
    head_op.arrival = head_data[OP_ARRIVAL_BIT];
    head_op.post = command & (opcode == OPC_POST) & ~head_data[CMD_ANY_SOURCE_BIT];
    head_op.wildcard_post = command & (opcode == OPC_POST) & head_data[CMD_ANY_SOURCE_BIT];
    head_op.flush = command & (opcode == OPC_FLUSH);
    head_op.restore = command & (opcode == OPC_RESTORE);
    head_op.counter_load = command & (opcode == OPC_COUNTER_LOAD);
    head_op.resume = command & (opcode == OPC_RESUME);
    head_op.probe = command & (opcode == OPC_PROBE);
    head_op.illegal = command & (opcode > OPC_PROBE);
    head_op.queue_id = head_data[CMD_QUEUE_LSB +: 2];
    head_op.bucket = bucket;
    head_op.comm = head_data[CMD_COMM_LSB +: 8];
    head_op.opcode = opcode;
    head_op.any_source = head_data[CMD_ANY_SOURCE_BIT];
    head_op.any_tag = head_data[CMD_ANY_TAG_BIT];
    head_op.counter = head_data[CMD_COUNTER_LSB +: 16];
    head_op.source = head_data[CMD_SOURCE_LSB +: 16];
    head_op.tag = head_data[CMD_TAG_LSB +: 16];
    head_op.handle = head_data[CMD_HANDLE_LSB +: 14];
  end

  // slice number, for the communicator numbers of flush referrals
  always_ff @(posedge clk) begin
    if (pop)
      slice_index <= head_op.comm[7:6] ^ head_op.comm[5:4] ^ head_op.comm[3:2] ^ head_op.comm[1:0];
  end

  always_comb begin
    pass_op = '0;
    pass_op.pass = ~pass_done;
    pass_op.flush_done = pass_done;
    pass_op.queue_id = pass_queue;
    pass_op.bucket = pass_bucket;
    pass_op.comm = {pass_comm, slice_index ^ pass_comm[5:4] ^ pass_comm[3:2] ^ pass_comm[1:0]};
  end

  // interlock against the operation issued in the previous cycle
  assign p0_comm = p0_op.comm[7:2];
  assign older_adds_wildcard = (p1_valid & adds_wildcard(p1_op) & (p1_op.comm[7:2] == p0_comm))
                             | (p2_valid & adds_wildcard(p2_op) & (p2_op.comm[7:2] == p0_comm))
                             | (p3_valid & adds_wildcard(p3_op) & (p3_op.comm[7:2] == p0_comm));
  assign older_holds_wildcard = wildcard_held[p0_comm] | older_adds_wildcard;

  function automatic logic conflict(slice_op_t younger, slice_op_t older, logic older_may_remove);
    logic same_bucket;
    logic wildcard_conflict;
    same_bucket = uses_bucket(younger) & uses_bucket(older) & (younger.bucket == older.bucket);
    wildcard_conflict = uses_wildcard(younger) & (changes_wildcard(older) | (older.arrival & older_may_remove));
    return (younger.comm[7:2] == older.comm[7:2]) & (same_bucket | wildcard_conflict);
  endfunction

  assign head_hold = p0_valid & conflict(head_op, p0_op, older_holds_wildcard);
  assign pass_hold = p0_valid & conflict(pass_op, p0_op, older_holds_wildcard);
  assign replay_hold = p0_valid & conflict(replay_op, p0_op, older_holds_wildcard);

  // an operation of the resume hold's owner that the hold makes wait
  assign owner_hold = (head_op.comm[7:2] == hold_owner) & hold_owner_wait;

  // Flush passes first, then replays. The head waits while any replay is
  // left, even one held by the interlock, so that the communicator's new
  // operations cannot keep refilling the hold buffer.
  assign pass_issued = credits_available & pass_valid & ~pass_hold;
  assign replay_issued = credits_available & replay_valid & ~replay_hold & ~(pass_valid & ~pass_hold);
  assign pop = credits_available & head_valid & ~head_hold & ~owner_hold & ~(pass_valid & ~pass_hold) & ~replay_valid;
  assign issue = pass_issued | replay_issued | pop;

  always_ff @(posedge clk) begin
    if (reset)
      p0_valid <= 1'b0;
    else
      p0_valid <= issue;
  end

  always_ff @(posedge clk) begin
    if (pass_issued)
      p0_op <= pass_op;
    else if (replay_issued)
      p0_op <= replay_op;
    else if (pop)
      p0_op <= head_op;
  end

endmodule
