module tmu_resume_hold
  import tmu_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic p0_valid,
  // a held operation keeps only the fields that its replay needs, and P0 is
  // read only for its kind and communicator
  /* verilator lint_off UNUSEDSIGNAL */
  input  slice_op_t p0_op,
  input  logic p1_replay,
  input  logic p2_valid,
  input  slice_op_t p2_op,
  input  logic p3_valid,
  input  slice_op_t p3_op,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic firmware,
  input  logic flush_pending,
  input  logic referral_valid,
  output logic p3_hold,
  output logic replay_valid,
  output slice_op_t replay_op,
  input  logic replay_issued,
  output logic [5:0] owner_local,
  output logic owner_wait
);

  localparam int COUNT_WIDTH = $clog2(HOLD_DEPTH + 1);
  localparam int TIMER_WIDTH = $clog2(HOLD_CYCLES);

  typedef struct packed {
    logic arrival;
    logic [3:0] opcode;
    logic any_source;
    logic any_tag;
    logic [1:0] queue_id;
    logic [1:0] bucket;
    logic [15:0] counter;
    logic [15:0] source;
    logic [15:0] tag;
    logic [13:0] handle;
  } held_t;

  logic holding;
  logic [7:0] owner;
  logic [TIMER_WIDTH-1:0] timer;
  logic [COUNT_WIDTH-1:0] count;
  logic [HOLD_DEPTH-1:0] write_select;
  logic [HOLD_DEPTH-1:0] read_select;
  logic append;
  logic start;
  logic finish;
  logic timeout;
  logic p0_replay;

  assign p0_replay = p0_valid & p0_op.replay;
  assign timeout = timer == '1;

  // start, by a PROBE in firmware mode while the hold is idle
  logic idle;

  assign idle = ~holding & (count == '0) & ~p0_replay & ~p1_replay & ~(p2_valid & p2_op.replay);
  assign start = p3_valid & p3_op.probe & firmware & ~flush_pending & idle;

  // Decided in P2 and registered, so resolve sees only a flop. An operation is
  // also held while a replay issued after it is still in P0 or P1, because that
  // replay comes first in its communicator's order. One that reaches P2 behind
  // a packet of the owner that stops the hold (in P3), or as the hold times
  // out, is held only behind held operations.
  logic p2_data;
  logic p3_stopper;
  logic busy;
  logic hold_next;

  assign p2_data = p2_valid & (p2_op.arrival | p2_op.post | p2_op.wildcard_post) & ~p2_op.replay;
  assign p3_stopper = p3_valid & (p3_op.resume | p3_op.flush | p3_op.probe | p3_op.illegal) & ~p3_op.replay
                    & (p3_op.comm[7:2] == owner[7:2]);
  assign busy = (holding & ~p3_stopper & ~timeout) | (count != '0) | p0_replay | p1_replay | (p3_valid & p3_hold);
  assign hold_next = p2_data & (((p2_op.comm[7:2] == owner[7:2]) & busy) | (start & (p2_op.comm[7:2] == p3_op.comm[7:2])));

  logic p3_data_hold;

  always_ff @(posedge clk) begin
    if (reset)
      p3_data_hold <= 1'b0;
    else
      p3_data_hold <= hold_next;
  end

  // Once holding has stopped, every later operation of the owner waits for
  // the held ones, configuration packets too. Those are let through while the
  // hold holds, so that the restores and the RESUME reach resolve, and the
  // first one after the stop is caught here in P3.
  logic p3_command;
  logic draining;

  assign p3_command = ~(p3_op.arrival | p3_op.post | p3_op.wildcard_post | p3_op.pass | p3_op.flush_done | p3_op.replay);
  assign draining = ~holding & ((count != '0) | p0_replay | p1_replay | (p2_valid & p2_op.replay));
  assign p3_hold = p3_data_hold | (p3_valid & p3_command & draining & (p3_op.comm[7:2] == owner[7:2]));

  // end of holding
  logic owner_resolved;

  assign append = p3_valid & p3_hold;
  assign owner_resolved = p3_valid & ~p3_hold & (p3_op.comm[7:2] == owner[7:2]);
  assign finish = (owner_resolved & (p3_op.resume | p3_op.flush | referral_valid))
                | (append & (count == COUNT_WIDTH'(HOLD_LIMIT - 1)))
                | timeout;

  always_ff @(posedge clk) begin
    if (reset)
      holding <= 1'b0;
    else if (start)
      holding <= 1'b1;
    else if (finish)
      holding <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      owner <= '0;
      timer <= '0;
    end else if (start) begin
      owner <= p3_op.comm;
      timer <= '0;
    end else if (holding) begin
      timer <= timer + 1'b1;
    end
  end

  // Waits at the input FIFO (owner_wait), so that the hold keeps none of the
  // owner's operations that issue behind the event that stops it. While the
  // hold holds, the owner's operations wait while a RESUME, FLUSH, PROBE or
  // reserved opcode of the owner is in P0 to P3 and an operation is held or
  // issued to be held (kept, one flag a stage); with nothing held they go on
  // behind it and are not held. Once holding has stopped, they wait until the
  // held operations have issued again and no more can be appended
  // (settle_wait, one cycle late, which only waits longer).
  logic p0_stopper;
  logic [3:1] stopper;
  logic [3:0] kept;
  logic settle_wait;

  assign p0_stopper = p0_valid & (p0_op.resume | p0_op.flush | p0_op.probe | p0_op.illegal) & ~p0_op.replay
                    & (p0_op.comm[7:2] == owner[7:2]);
  assign kept[0] = p0_valid & (p0_op.arrival | p0_op.post | p0_op.wildcard_post) & ~p0_op.replay
                 & (p0_op.comm[7:2] == owner[7:2]) & holding & (stopper == '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      stopper <= '0;
      kept[3:1] <= '0;
      settle_wait <= 1'b0;
    end else begin
      stopper <= {stopper[2:1], p0_stopper};
      kept[3:1] <= kept[2:0];
      settle_wait <= (count != '0) | append | hold_next | p0_replay | p1_replay;
    end
  end

  assign owner_local = owner[7:2];
  assign owner_wait = holding ? ((p0_stopper | (stopper != '0)) & ((count != '0) | (kept != '0))) : settle_wait;

  // buffer, in the communicator's order
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      write_select <= HOLD_DEPTH'(1);
      read_select <= HOLD_DEPTH'(1);
    end else begin
      count <= count + COUNT_WIDTH'(append) - COUNT_WIDTH'(replay_issued);
      if (append)
        write_select <= {write_select[HOLD_DEPTH-2:0], write_select[HOLD_DEPTH-1]};
      if (replay_issued)
        read_select <= {read_select[HOLD_DEPTH-2:0], read_select[HOLD_DEPTH-1]};
    end
  end

  held_t held;
  held_t entry [HOLD_DEPTH];

  always_comb begin
    held.arrival = p3_op.arrival;
    held.opcode = p3_op.opcode;
    held.any_source = p3_op.any_source;
    held.any_tag = p3_op.any_tag;
    held.queue_id = p3_op.queue_id;
    held.bucket = p3_op.bucket;
    held.counter = p3_op.counter;
    held.source = p3_op.source;
    held.tag = p3_op.tag;
    held.handle = p3_op.handle;
  end

  for (genvar i = 0; i < HOLD_DEPTH; i++) begin : g_entry
    logic entry_clock;
    held_t data;

    tmu_clock_gate u_gate (
      .clk(clk),
      .enable(append & write_select[i]),
      .scan_en(scan_en),
      .gclk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= held;
    end

    assign entry[i] = data;
  end

  // replay, oldest first
  held_t head;

  always_comb begin
    head = '0;
    for (int i = 0; i < HOLD_DEPTH; i++)
      head = head | (entry[i] & {$bits(held_t){read_select[i]}});
  end

  assign replay_valid = ~holding & (count != '0);

  // decoded as at issue
  logic head_command;

  assign head_command = ~head.arrival;

  always_comb begin
    replay_op = '0;
    replay_op.arrival = head.arrival;
    replay_op.post = head_command & (head.opcode == OPC_POST) & ~head.any_source;
    replay_op.wildcard_post = head_command & (head.opcode == OPC_POST) & head.any_source;
    replay_op.flush = head_command & (head.opcode == OPC_FLUSH);
    replay_op.restore = head_command & (head.opcode == OPC_RESTORE);
    replay_op.counter_load = head_command & (head.opcode == OPC_COUNTER_LOAD);
    replay_op.resume = head_command & (head.opcode == OPC_RESUME);
    replay_op.probe = head_command & (head.opcode == OPC_PROBE);
    replay_op.illegal = head_command & (head.opcode > OPC_PROBE);
    replay_op.replay = 1'b1;
    replay_op.queue_id = head.queue_id;
    replay_op.bucket = head.bucket;
    replay_op.comm = owner;
    replay_op.opcode = head.opcode;
    replay_op.any_source = head.any_source;
    replay_op.any_tag = head.any_tag;
    replay_op.counter = head.counter;
    replay_op.source = head.source;
    replay_op.tag = head.tag;
    replay_op.handle = head.handle;
  end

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

  a_hold_overflow: assert property (@(posedge clk) disable iff (reset || !reset_seen) !(append && count == COUNT_WIDTH'(HOLD_DEPTH)));
`endif

endmodule
