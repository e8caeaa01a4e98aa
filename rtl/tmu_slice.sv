module tmu_slice
  import tmu_pkg::*;
#(
  parameter int SLOTS = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic op_valid,
  input  logic [OP_WIDTH-1:0] op_data,
  output logic op_credit,
  output logic res_valid,
  output logic [RES_WIDTH-1:0] res_data,
  input  logic res_credit,
  output logic ref_valid,
  output logic [REF_WIDTH-1:0] ref_data,
  input  logic ref_credit,
  input  logic scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  // the chains are stitched at placement
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] unused_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign unused_scan_in = scan_in;
  assign scan_out = '0;

  // third reset register, after the two in the spine
  logic reset_n;
  logic reset;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  assign reset = ~reset_n;

  // input FIFO
  logic head_valid;
  logic [OP_WIDTH-1:0] head_data;
  logic pop;
  logic initial_credit;

  tmu_slice_fifo u_fifo (
    .clk(clk),
    .reset(reset),
    .op_valid(op_valid),
    .op_data(op_data),
    .op_credit(op_credit),
    .head_valid(head_valid),
    .head_data(head_data),
    .pop(pop),
    .initial_credit(initial_credit)
  );

  // flush passes
  logic [63:0] flush_pending;
  logic pass_valid;
  logic [5:0] pass_comm;
  logic [1:0] pass_queue;
  logic [1:0] pass_bucket;
  logic pass_done;
  logic pass_issued;
  logic done_resolved;

  tmu_flush_engine #(
    .SLOTS(SLOTS)
  ) u_flush_engine (
    .clk(clk),
    .reset(reset),
    .flush_pending(flush_pending),
    .pass_valid(pass_valid),
    .pass_comm(pass_comm),
    .pass_queue(pass_queue),
    .pass_bucket(pass_bucket),
    .pass_done(pass_done),
    .pass_issued(pass_issued),
    .done_resolved(done_resolved)
  );

  // P0 issue
  logic credits_available;
  logic issue;
  logic [63:0] wildcard_held;
  logic p0_valid;
  logic p1_valid;
  logic p2_valid;
  logic p3_valid;
  slice_op_t p0_op;
  slice_op_t p1_op;
  slice_op_t p2_op;
  slice_op_t p3_op;
  logic replay_valid;
  slice_op_t replay_op;
  logic replay_issued;
  logic [5:0] hold_owner;
  logic hold_owner_wait;

  tmu_issue u_issue (
    .clk(clk),
    .reset(reset),
    .head_valid(head_valid),
    .head_data(head_data),
    .pop(pop),
    .pass_valid(pass_valid),
    .pass_comm(pass_comm),
    .pass_queue(pass_queue),
    .pass_bucket(pass_bucket),
    .pass_done(pass_done),
    .pass_issued(pass_issued),
    .replay_valid(replay_valid),
    .replay_op(replay_op),
    .replay_issued(replay_issued),
    .hold_owner(hold_owner),
    .hold_owner_wait(hold_owner_wait),
    .credits_available(credits_available),
    .issue(issue),
    .wildcard_held(wildcard_held),
    .p1_valid(p1_valid),
    .p1_op(p1_op),
    .p2_valid(p2_valid),
    .p2_op(p2_op),
    .p3_valid(p3_valid),
    .p3_op(p3_op),
    .p0_valid(p0_valid),
    .p0_op(p0_op)
  );

  // operation registers of P1 to P3
  always_ff @(posedge clk) begin
    if (reset) begin
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
    end else begin
      p1_valid <= p0_valid;
      p2_valid <= p1_valid;
      p3_valid <= p2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (p0_valid)
      p1_op <= p0_op;
    if (p1_valid)
      p2_op <= p1_op;
    if (p2_valid)
      p3_op <= p2_op;
  end

  // P1 bank access and P4 write
  slot_t [SLOTS-1:0] posted_capture;
  slot_t [SLOTS-1:0] unexpected_capture;
  slot_t [SLOTS-1:0] wildcard_capture;
  logic write_valid;
  logic [1:0] write_queue;
  logic [5:0] write_comm;
  logic [1:0] write_bucket;
  logic [SLOTS-1:0] write_mask;
  slot_t [SLOTS-1:0] write_row;

  tmu_bank_set #(
    .SLOTS(SLOTS)
  ) u_bank_set (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .p0_valid(p0_valid),
    .p0_op(p0_op),
    .p1_valid(p1_valid),
    .p1_op(p1_op),
    .posted_capture(posted_capture),
    .unexpected_capture(unexpected_capture),
    .wildcard_capture(wildcard_capture),
    .write_valid(write_valid),
    .write_queue(write_queue),
    .write_comm(write_comm),
    .write_bucket(write_bucket),
    .write_mask(write_mask),
    .write_row(write_row),
    .initial_credit(initial_credit)
  );

  // P2 forwarding and match
  slot_t [SLOTS-1:0] posted_row;
  slot_t [SLOTS-1:0] unexpected_row;
  slot_t [SLOTS-1:0] wildcard_row;
  logic resolve_write;
  logic [1:0] resolve_queue;
  logic [SLOTS-1:0] resolve_mask;
  slot_t [SLOTS-1:0] resolve_row;

  tmu_forward #(
    .SLOTS(SLOTS)
  ) u_forward (
    .clk(clk),
    .reset(reset),
    .p1_comm(p1_op.comm[7:2]),
    .p1_bucket(p1_op.bucket),
    .p3_comm(p3_op.comm[7:2]),
    .p3_bucket(p3_op.bucket),
    .posted_capture(posted_capture),
    .unexpected_capture(unexpected_capture),
    .wildcard_capture(wildcard_capture),
    .posted_row(posted_row),
    .unexpected_row(unexpected_row),
    .wildcard_row(wildcard_row),
    .resolve_write(resolve_write),
    .resolve_queue(resolve_queue),
    .resolve_mask(resolve_mask),
    .resolve_row(resolve_row),
    .write_valid(write_valid),
    .write_queue(write_queue),
    .write_comm(write_comm),
    .write_bucket(write_bucket),
    .write_mask(write_mask),
    .write_row(write_row)
  );

  slot_t [SLOTS-1:0] p3_posted_row;
  slot_t [SLOTS-1:0] p3_unexpected_row;
  slot_t [SLOTS-1:0] p3_wildcard_row;
  logic [SLOTS-1:0] p3_posted_mask;
  logic [SLOTS-1:0] p3_unexpected_mask;
  logic [SLOTS-1:0] p3_wildcard_mask;
  logic [15:0] p3_posted_counter;
  logic [15:0] p3_wildcard_counter;
  logic [1:0] p3_unexpected_quadrant;
  logic [13:0] p3_posted_handle;
  logic [13:0] p3_wildcard_handle;
  logic [13:0] p3_unexpected_handle;

  tmu_match #(
    .SLOTS(SLOTS)
  ) u_match (
    .clk(clk),
    .p2_valid(p2_valid),
    .p2_arrival(p2_op.arrival),
    .p2_post(p2_op.post),
    .p2_any_tag(p2_op.any_tag),
    .p2_source(p2_op.source),
    .p2_tag(p2_op.tag),
    .posted_row(posted_row),
    .unexpected_row(unexpected_row),
    .wildcard_row(wildcard_row),
    .p3_posted_row(p3_posted_row),
    .p3_unexpected_row(p3_unexpected_row),
    .p3_wildcard_row(p3_wildcard_row),
    .p3_posted_mask(p3_posted_mask),
    .p3_unexpected_mask(p3_unexpected_mask),
    .p3_wildcard_mask(p3_wildcard_mask),
    .p3_posted_counter(p3_posted_counter),
    .p3_wildcard_counter(p3_wildcard_counter),
    .p3_unexpected_quadrant(p3_unexpected_quadrant),
    .p3_posted_handle(p3_posted_handle),
    .p3_wildcard_handle(p3_wildcard_handle),
    .p3_unexpected_handle(p3_unexpected_handle)
  );

  // per-communicator state, read in P2 and written in P3
  comm_state_t state;
  comm_state_t next_state;
  logic p3_hold;
  logic p3_resolved;

  // a held operation reaches P4 only to return its credits
  assign p3_resolved = p3_valid & ~p3_hold;

  tmu_comm_state u_comm_state (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .p2_valid(p2_valid),
    .p2_comm(p2_op.comm[7:2]),
    .p3_valid(p3_resolved),
    .p3_comm(p3_op.comm[7:2]),
    .next_state(next_state),
    .state(state),
    .wildcard_held(wildcard_held),
    .flush_pending(flush_pending)
  );

  // P3 resolve
  logic result_valid;
  logic referral_valid;
  logic [REF_WIDTH-3:0] record;

  tmu_resolve #(
    .SLOTS(SLOTS)
  ) u_resolve (
    .p3_valid(p3_resolved),
    .op(p3_op),
    .posted_row(p3_posted_row),
    .unexpected_row(p3_unexpected_row),
    .wildcard_row(p3_wildcard_row),
    .posted_mask(p3_posted_mask),
    .unexpected_mask(p3_unexpected_mask),
    .wildcard_mask(p3_wildcard_mask),
    .posted_counter(p3_posted_counter),
    .wildcard_counter(p3_wildcard_counter),
    .unexpected_quadrant(p3_unexpected_quadrant),
    .posted_handle(p3_posted_handle),
    .wildcard_handle(p3_wildcard_handle),
    .unexpected_handle(p3_unexpected_handle),
    .state(state),
    .next_state(next_state),
    .resolve_write(resolve_write),
    .resolve_queue(resolve_queue),
    .resolve_mask(resolve_mask),
    .resolve_row(resolve_row),
    .result_valid(result_valid),
    .referral_valid(referral_valid),
    .record(record)
  );

  assign done_resolved = p3_valid & p3_op.flush_done;

  // resume hold
  tmu_resume_hold u_resume_hold (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .p0_valid(p0_valid),
    .p0_op(p0_op),
    .p1_replay(p1_valid & p1_op.replay),
    .p2_valid(p2_valid),
    .p2_op(p2_op),
    .p3_valid(p3_valid),
    .p3_op(p3_op),
    .firmware(state.firmware),
    .flush_pending(state.flush_pending),
    .referral_valid(referral_valid),
    .p3_hold(p3_hold),
    .replay_valid(replay_valid),
    .replay_op(replay_op),
    .replay_issued(replay_issued),
    .owner_local(hold_owner),
    .owner_wait(hold_owner_wait)
  );

  // P4 record and output registers
  tmu_slice_output u_output (
    .clk(clk),
    .reset(reset),
    .p3_valid(p3_valid),
    .result_valid(result_valid),
    .referral_valid(referral_valid),
    .record(record),
    .issue(issue),
    .credits_available(credits_available),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_credit(res_credit),
    .ref_valid(ref_valid),
    .ref_data(ref_data),
    .ref_credit(ref_credit)
  );

  // a row written in P3 is never read by the operation in P2
  logic p2_reads_written_row;

  assign p2_reads_written_row = p2_valid & resolve_write & (p2_op.comm[7:2] == p3_op.comm[7:2])
    & ((resolve_queue == QUEUE_WILDCARD) ? uses_wildcard(p2_op) : (uses_bucket(p2_op) & (p2_op.bucket == p3_op.bucket)));

`ifndef SYNTHESIS
  // Checked from a reset held for two edges on. The state before it is
  // arbitrary, and a single reset edge may come from that state alone.
  logic reset_held = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_held <= reset;
    if ((reset) && reset_held)
      reset_seen <= 1'b1;
  end

  a_interlock: assert property (@(posedge clk) disable iff (reset || !reset_seen) !p2_reads_written_row);
  a_held_record: assert property (@(posedge clk) disable iff (reset || !reset_seen) !(p3_valid && p3_hold && (result_valid || referral_valid || resolve_write)));
`endif

endmodule
