// Drain control, entries still due and the egress_ready rule.
// A drain command first closes s_axis for a cycle, so that the beat counts
// are final when it is accepted between tiles only. It then waits until every
// earlier chunk has left, starts the lanes' drain and ends with the last
// drain beat. egress_ready stays high while the free records cover the rows
// on the ready loop or every entry still due from sent thresholds, whichever
// is fewer. A drain has no thresholds, so only the first rule holds then.
module gce_top_control
  import gce_pkg::*;
(
  input  logic        clk,
  input  logic        core_reset,

  input  logic        drain_request,
  output logic        drain_answer,
  output logic        drain_refused,
  output logic        drain_busy,

  input  logic        between_tiles,
  input  logic        settled,
  input  logic        lanes_idle,
  input  logic        headers_empty,
  input  logic        packer_idle,
  input  logic        drain_finished,
  output logic        open_next,
  output logic        drain_start,
  output logic        drain_run,

  input  logic [10:0] sent_count,
  input  logic [4:0]  record_count,
  input  logic [9:0]  record_space,
  input  logic        records_empty,
  output logic        egress_ready
);

  // Rows on the egress_ready loop: two relays out, the lane's input register
  // and pipeline, two relays back and the bank write
  localparam int EGRESS_ROWS = EGRESS_LATENCY + 6;

  // Drain command
  // The port is closed from the first cycle of the request, and the decision
  // waits one cycle for the beat that the port register may still hold.
  logic asked;
  logic decide;
  logic accept;
  logic drain_wait;
  logic run_next;
  logic [13:0] due;

  assign decide = asked && !drain_answer;
  assign accept = decide && between_tiles && !drain_busy;
  assign drain_busy = drain_wait || drain_run;
  assign drain_start = drain_wait && settled && lanes_idle && headers_empty && (due == 0)
                     && records_empty && packer_idle;
  assign run_next = drain_start || (drain_run && !drain_finished);
  assign open_next = !((drain_request && !drain_answer) || drain_wait || run_next);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      asked <= 1'b0;
      drain_answer <= 1'b0;
      drain_refused <= 1'b0;
      drain_wait <= 1'b0;
      drain_run <= 1'b0;
    end else begin
      asked <= drain_request;
      drain_answer <= asked;
      if (decide) begin
        drain_refused <= !accept;
      end
      drain_wait <= accept || (drain_wait && !drain_start);
      drain_run <= run_next;
    end
  end

  // Entries due from sent thresholds
  always_ff @(posedge clk) begin
    if (core_reset) begin
      due <= '0;
    end else begin
      due <= due + 14'(sent_count) - 14'(record_count);
    end
  end

  // egress_ready rule
  // With w records written at this edge, the rows still to arrive are those
  // on the loop, and the entries still to arrive are at most the due count
  // after this edge, which is due + sent - w. The first test compares
  // space - w with the rows, the second space - w with due + sent - w.
  logic loop_room;
  logic due_room;

  assign loop_room = record_space >= 10'(record_count) + 10'(16 * EGRESS_ROWS);
  assign due_room = 14'(record_space) >= due + 14'(sent_count);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      egress_ready <= 1'b0;
    end else begin
      egress_ready <= loop_room || (due_room && !run_next);
    end
  end

endmodule
