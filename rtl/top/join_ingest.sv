// Error-feedback ingest

module join_ingest (
  input  logic        clk,
  input  logic        rst_n,

  // Error feedback
  input  logic        ef_valid,
  output logic        ef_ready,
  input  logic [63:0] ef_data,
  input  logic [3:0]  ef_line,
  input  logic [5:0]  ef_group,
  input  logic [7:0]  ef_pilot,
  input  logic        ef_last,

  // Sequencer
  input  logic        join_start,
  input  logic        estimating,
  input  logic [2:0]  pilot_code,
  output logic        all_accepted,

  // Staging write
  output logic [3:0]  stage_write_enable,
  output logic [7:0]  stage_write_address,
  output logic [63:0] stage_write_data,

  // Distributor
  input  logic        distribute_busy,
  input  logic        symbol_hold,
  output logic        symbol_accept,
  output logic [3:0]  symbol_phase,
  output logic        symbol_first,

  // Counters
  output logic [15:0] skip_incomplete,
  output logic [15:0] skip_range,
  output logic [15:0] skip_repeat,
  output logic [15:0] accepted_count
);

  localparam int DECIDE_STAGES = 3;

  logic                     transfer;
  logic                     beat_valid;
  logic [63:0]              beat_data;
  logic [3:0]               beat_line;
  logic [5:0]               beat_group;
  logic [7:0]               beat_pilot;
  logic                     beat_last;
  logic                     symbol_open;
  logic [7:0]               symbol_index;
  logic                     new_symbol;
  logic                     symbol_cut;
  logic                     map_clear;
  logic                     map_complete;
  logic [DECIDE_STAGES-1:0] decide_pipe;
  logic                     decide;
  logic                     in_range;
  logic                     already_seen;
  logic [255:0]             accumulated;
  logic [8:0]               pilot_length;
  logic                     accept;
  logic                     hold_ready;

  assign transfer = ef_valid & ef_ready;

  // Register the beat
  // Only beats taken during estimation are kept, the others are discarded.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= transfer & estimating & ~join_start;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      beat_data <= ef_data;
      beat_line <= ef_line;
      beat_group <= ef_group;
      beat_pilot <= ef_pilot;
      beat_last <= ef_last;
    end
  end

  // Detect a change of pilot index
  assign new_symbol = beat_valid & (~symbol_open | (beat_pilot != symbol_index));
  assign symbol_cut = beat_valid & symbol_open & (beat_pilot != symbol_index);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_open <= 1'b0;
      symbol_index <= '0;
    end else if (join_start || decide) begin
      symbol_open <= 1'b0;
    end else if (new_symbol) begin
      symbol_open <= 1'b1;
      symbol_index <= beat_pilot;
    end
  end

  // Write the beat into staging
  assign stage_write_enable = {4{beat_valid}} & (4'b0001 << beat_line[1:0]);
  assign stage_write_address = {beat_line[3:2], beat_group};
  assign stage_write_data = beat_data;

  // Keep the beat map
  assign map_clear = join_start | decide | new_symbol;

  join_beat_map u_beat_map (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (map_clear),
    .set      (beat_valid),
    .set_line (beat_line),
    .set_group(beat_group),
    .complete (map_complete)
  );

  // Wait for the map reduction after the last beat
  // An abort drops the symbols still in the pipeline, so none is accepted after it.
  always_ff @(posedge clk) begin
    if (!rst_n || symbol_hold) begin
      decide_pipe <= '0;
    end else begin
      decide_pipe <= {decide_pipe[DECIDE_STAGES-2:0], beat_valid & beat_last};
    end
  end

  assign decide = decide_pipe[DECIDE_STAGES-1];

  // Look up the pilot index
  assign pilot_length = 9'd16 << pilot_code;

  always_ff @(posedge clk) begin
    in_range <= ({1'b0, symbol_index} < pilot_length);
    already_seen <= accumulated[symbol_index];
  end

  // Decide the symbol
  assign accept = decide & map_complete & in_range & ~already_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulated <= '0;
      all_accepted <= 1'b0;
      symbol_accept <= 1'b0;
      symbol_phase <= '0;
      symbol_first <= 1'b0;
    end else if (join_start) begin
      accumulated <= '0;
      all_accepted <= 1'b0;
      symbol_accept <= 1'b0;
    end else begin
      symbol_accept <= accept;
      if (accept) begin
        accumulated[symbol_index] <= 1'b1;
        all_accepted <= ((accepted_count[8:0] + 9'd1) == pilot_length);
        symbol_phase <= symbol_index[3:0];
        symbol_first <= (accepted_count == '0);
      end
    end
  end

  // Count skipped and accepted symbols
  always_ff @(posedge clk) begin
    if (!rst_n || join_start) begin
      skip_incomplete <= '0;
      skip_range <= '0;
      skip_repeat <= '0;
      accepted_count <= '0;
    end else begin
      if ((symbol_cut || (decide && !map_complete)) && skip_incomplete != 16'hFFFF) begin
        skip_incomplete <= skip_incomplete + 16'd1;
      end
      if (decide && map_complete && !in_range && skip_range != 16'hFFFF) begin
        skip_range <= skip_range + 16'd1;
      end
      if (decide && map_complete && in_range && already_seen && skip_repeat != 16'hFFFF) begin
        skip_repeat <= skip_repeat + 16'd1;
      end
      if (accept) begin
        accepted_count <= accepted_count + 16'd1;
      end
    end
  end

  // Hold ready from a last beat until the symbol is decided and distributed
  assign hold_ready = (transfer & ef_last & estimating)
                    | (beat_valid & beat_last)
                    | (|decide_pipe)
                    | symbol_accept
                    | distribute_busy
                    | join_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ef_ready <= 1'b0;
    end else begin
      ef_ready <= ~hold_ready;
    end
  end

`ifndef SYNTHESIS
  // Check only after a reset of eight cycles or more has acted. Flops may start at any
  // value, and the reset pipeline may first pass short pulses that clear only part of them.
  logic [3:0] reset_cycles = 4'd0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n)
      reset_cycles <= 4'd0;
    else if (reset_cycles != 4'd15)
      reset_cycles <= reset_cycles + 4'd1;
    if (reset_cycles == 4'd8)
      reset_seen <= 1'b1;
  end

  // Check that no beat arrives while a symbol is decided
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!(beat_valid && (|decide_pipe || symbol_accept || distribute_busy)))
        else $error("join_ingest: beat taken while a symbol is decided or distributed");
    end
  end
`endif

endmodule
