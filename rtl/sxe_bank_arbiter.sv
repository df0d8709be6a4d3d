// Strip bank arbiter

module sxe_bank_arbiter
  import sxe_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      reset,
  input  logic                                      scan_en,

  input  logic                                      request_valid,
  input  logic                                      request_last,
  input  logic                                      issue_last,
  input  logic [LANES-1:0][1:0][BANKS-1:0]          request,
  input  logic [LANES-1:0][1:0][1:0][2:0]           request_row_high,
  input  logic [LANES-1:0][1:0][1:0][4:0]           request_word_high,
  input  logic [LANES-1:0][1:0][2:0]                issue_row_high,
  input  logic [LANES-1:0][1:0][4:0]                issue_word_high,
  input  logic [1:0]                                almost_full,

  output logic [1:0][BANKS-1:0]                     read_enable,
  output logic [1:0][BANKS-1:0][ADDR_BITS-1:0]      read_address,
  output logic [1:0][BANKS-1:0][LANES-1:0]          served,

  output logic                                      stall,
  output logic [LANES-1:0]                          stall_lane,
  output logic                                      stall_field,
  output logic                                      final_read,
  output logic                                      conflict,
  output logic                                      process_done
);

  // Stall copies
  // The arbiter and the item controls take a copy of their own, so that each lane copy drives only
  // the gates of its lane. Each copy is kept apart in synthesis, which would otherwise merge them.
  logic             stall_q;
  logic [LANES-1:0] stall_lane_q;
  logic             stall_field_q;

  logic [1:0][BANKS-1:0][LANES-1:0] pending_q;
  logic [1:0][BANKS-1:0][LANES-1:0] candidate;
  logic [1:0][BANKS-1:0][LANES-1:0] first;
  logic [1:0][BANKS-1:0][LANES-1:0] unserved;

  for (genvar s = 0; s < 2; s++) begin : g_strip
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      logic [LANES-1:0][ADDR_BITS-1:0] address;

      // Serve the pending requests while stalled, else the arbiter input
      for (genvar j = 0; j < LANES; j++) begin : g_source
        assign candidate[s][b][j] = stall_q ? pending_q[s][b][j] : request[j][s][b];
        assign address[j] = stall_q ? {issue_row_high[j][b / 2], issue_word_high[j][b % 2]} :
                                      {request_row_high[j][s][b / 2], request_word_high[j][s][b % 2]};
      end

      // Find the lowest requesting lane
      assign first[s][b][0] = candidate[s][b][0];

      for (genvar j = 1; j < LANES; j++) begin : g_first
        assign first[s][b][j] = candidate[s][b][j] & ~|candidate[s][b][j-1:0];
      end

      // Drive its address to the macro
      logic [LANES-1:0][ADDR_BITS-1:0] chosen;

      assign chosen[0] = {ADDR_BITS{first[s][b][0]}} & address[0];

      for (genvar j = 1; j < LANES; j++) begin : g_choose
        assign chosen[j] = chosen[j-1] | {ADDR_BITS{first[s][b][j]}} & address[j];
      end

      assign read_address[s][b] = chosen[LANES-1];

      assign read_enable[s][b] = |candidate[s][b];

      // Serve every lane on the same address with it
      for (genvar j = 0; j < LANES; j++) begin : g_serve
        logic [j:0] match;

        for (genvar i = 0; i < j; i++) begin : g_lower
          assign match[i] = first[s][b][i] & address[i] == address[j];
        end

        assign match[j] = first[s][b][j];
        assign served[s][b][j] = candidate[s][b][j] & |match;
      end

      assign unserved[s][b] = candidate[s][b] & ~served[s][b];
    end
  end

  // Keep the unserved requests
  logic pending_clk;

  sxe_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (stall_q | request_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (reset) begin
      pending_q <= '0;
    end else begin
      pending_q <= unserved;
    end
  end

  // Set the stall on the conflict edge and hold it until the pending register is empty
  logic stall_next;

  assign stall_next = |unserved | |almost_full;

  (* keep *) always_ff @(posedge clk) begin
    if (reset) begin
      stall_q <= 1'b0;
    end else begin
      stall_q <= stall_next;
    end
  end

  for (genvar j = 0; j < LANES; j++) begin : g_stall_lane
    (* keep *) always_ff @(posedge clk) begin
      if (reset) begin
        stall_lane_q[j] <= 1'b0;
      end else begin
        stall_lane_q[j] <= stall_next;
      end
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (reset) begin
      stall_field_q <= 1'b0;
    end else begin
      stall_field_q <= stall_next;
    end
  end

  // Mark the read cycle that completes an item
  logic issuing;
  logic done;
  logic final_read_q;
  logic conflict_q;
  logic process_done_q;

  assign issuing = stall_q ? |pending_q : request_valid;
  assign done = issuing & ~|unserved;

  always_ff @(posedge clk) begin
    if (reset) begin
      final_read_q <= 1'b0;
      conflict_q <= 1'b0;
      process_done_q <= 1'b0;
    end else begin
      final_read_q <= done;
      conflict_q <= ~stall_q & |unserved;
      process_done_q <= done & (stall_q ? issue_last : request_last);
    end
  end

  assign stall = stall_q;
  assign stall_lane = stall_lane_q;
  assign stall_field = stall_field_q;
  assign final_read = final_read_q;
  assign conflict = conflict_q;
  assign process_done = process_done_q;

endmodule
